# Liberty view and parasitics of one corner
# Each corner has a session of its own. With several corners loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output times.

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Parasitics
if {$::env(VIEW_PARASITICS) eq "extracted"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    error "$::env(VIEW_ODB) has no routed signal net to extract"
  }
  source flow/extraction.tcl
  set nominal [file rootname $::env(VIEW_SPEF)]_nominal.spef
  extract_corners $nominal [list $corner $::env(VIEW_SPEF)]
  file delete $nominal
  set ::clock_tree_built 1
} elseif {$::env(VIEW_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
} else {
  error "VIEW_PARASITICS is $::env(VIEW_PARASITICS), not extracted or placement"
}

# Constraints without the input drivers and output loads
# write_timing_model counts the clock port's driving cell into every arc, and the board's output load
# into every clock-to-output time on top of its load axis, so set_driving_cell and set_load are ignored
# while the SDC is read. The chip brings its own drivers and loads.
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_PARASITICS) eq "extracted"} {
  set_propagated_clock [all_clocks]
}

# Timing model
# The model stays in the session under a name of its own, so that the file read back below is a
# library apart from it.
set library $::env(DESIGN_NAME)_$corner
write_timing_model -library_name ${library}_model -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)
set file [open $::env(VIEW_LIBERTY)]
set text [read $file]
close $file
if {![regsub "^library \\(${library}_model\\)" $text "library ($library)" text]} {
  error "$::env(VIEW_LIBERTY) does not start with its library"
}

# Area
# write_timing_model gives the sum of the cell areas without the closing semicolon. The outline's area
# is what the chip's floorplan reserves.
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
if {![regsub {\n    area : [0-9.]+ *;?\n} $text [format "\n    area : %.3f;\n" $area] text]} {
  error "$::env(VIEW_LIBERTY) has no cell area"
}

# Supply pins
# write_timing_model lists VDD and VSS as plain inputs. They become pg_pins, as in the SRAMs' Liberty.
if {![regexp {\n  nom_voltage *: *([0-9.]+);\n} $text -> voltage]} {
  error "$::env(VIEW_LIBERTY) gives no nom_voltage"
}
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set plain "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "    pg_pin($net) {\n      pg_type : $type;\n      voltage_name : $net;\n    }\n"
  if {[string first $plain $text] < 0} {
    error "$::env(VIEW_LIBERTY) has no plain pin $net"
  }
  set text [string map [list $plain $supply] $text]
  regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map($net, $level);\n" text
}
set file [open $::env(VIEW_LIBERTY) w]
puts -nonewline $file $text
close $file

# Every signal port in the view
read_liberty $::env(VIEW_LIBERTY)
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {![llength [get_lib_pins -quiet $library/$::env(DESIGN_NAME)/[$bterm getName]]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "$::env(VIEW_LIBERTY) lacks [llength $missing] ports: [lrange $missing 0 9]"
}
puts "$::env(VIEW_LIBERTY): all $ports signal ports"

# Summary
report_clock_properties
report_checks -path_delay min_max -format end -group_path_count 5
