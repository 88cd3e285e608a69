# Registers that launch into each SRAM, by unit, and how many macros each register launches into
# Run with LAUNCH_ODB set to a database. Structural only: the registers whose outputs reach a signal
# input of the macro (A_CLK and A_BIST_CLK left out) through logic, found as scripts/clock_report.tcl
# finds them. Prints one line per macro and a count of registers by the number of macros they reach.

source flow/libraries.tcl
read_db $::env(LAUNCH_ODB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 7} {
  error "[llength $macros] macros found, not 7"
}
set reach {}
foreach macro [lsort $macros] {
  set inputs [lmap pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} continue
    set pin
  }]
  set units {}
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$start instance]]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $reach $name] && $macro in [dict get $reach $name]} {
      continue
    }
    dict lappend reach $name $macro
    regexp {^([^.]+)} $name -> unit
    dict incr units $unit
    incr count
  }
  if {$count == 0} {
    error "no launching registers found for $macro"
  }
  puts [format "%-18s %4d launching registers: %s" $macro $count [join [lmap {unit n} $units {format "%s %d" $unit $n}] ", "]]
}
set spread {}
set unit_spread {}
dict for {name list} $reach {
  dict incr spread [llength $list]
  regexp {^([^.]+)} $name -> unit
  dict lappend unit_spread $unit [llength $list]
}
foreach n [lsort -integer [dict keys $spread]] {
  puts [format "registers launching into %d macro(s): %d" $n [dict get $spread $n]]
}
dict for {unit counts} $unit_spread {
  puts [format "%-20s %4d registers, into %d to %d macros" $unit [llength $counts] [tcl::mathfunc::min {*}$counts] \
    [tcl::mathfunc::max {*}$counts]]
}
