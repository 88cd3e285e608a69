# Closing ECO on the routed database: repair on extracted parasitics, then a new detailed route

source flow/libraries.tcl
read_db build/flow/routed.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]

source flow/extraction.tcl

proc extract {} {
  set files {}
  foreach corner $::env(CORNERS) {
    lappend files $corner build/flow/eco/$corner.spef
  }
  extract_corners build/flow/eco/nominal.spef $files
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Cells clocked from a driver pin, through the clock buffers below it
proc gated_cells {driver} {
  set cells {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend cells {*}[gated_cells [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend cells $cell
    }
  }
  return $cells
}

extract
report_corners "Routed"

# Repair round
# Only new and resized cells may move: every other cell is locked during legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Port buffers
# Every port that switches needs a buffer between it and the logic. buffer_ports passes over inputs
# that already drive a single cell, such as a hold delay cell, so those get their buffer here.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set units [$block getDbUnitsPerMicron]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
      break
    }
  }
}
set left {}
set port_buffer 0
foreach bterm $unbuffered {
  if {[$bterm getIoType] ne "INPUT"} {
    lappend left [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  incr port_buffer
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffer -net_name port_net_$port_buffer
}
puts "ECO: [llength $unbuffered] ports met other cells than a buffer; outputs left without one: $left"

# Slew and capacitance
# Margins cover the typical corner, which the flow does not load.
repair_design -slew_margin 15 -cap_margin 15

# Clock pin slew
# Some tree nets high in the tree also drive registers across the die. Sign-off allows 150 ps at the
# typical corner, about 0.19 ns at the slow one. A buf_8 driver becomes a buf_16, and registers whose
# clock is still slow get a buf_8 of their own at their centre.
set clock_slew_limit 0.17
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}
foreach pin [slow_clock_pins $clock_slew_limit] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[get_property $driver ref_name] eq "sg13g2_buf_8"} {
    replace_cell $driver sg13g2_buf_16
    puts "ECO: [get_full_name $driver] to sg13g2_buf_16"
  }
}
set late {}
foreach pin [slow_clock_pins $clock_slew_limit] {
  dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_buffer 0
dict for {net pins} $late {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$location xMin] + [$location xMax]) / 2.0}]
    set y [expr {$y + ([$location yMin] + [$location yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $pins] / $units}]
  set y [expr {$y / [llength $pins] / $units}]
  incr clock_buffer
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew_buffer_$clock_buffer -net_name clock_slew_net_$clock_buffer
  puts [format "ECO: %d registers on %s behind a buf_8 at (%.1f, %.1f)" [llength $pins] $net $x $y]
}

# Setup
# Buffer removal is left out: its slew estimate crashes on this routed database (segfault in
# Resizer::stitchTrees under UnbufferMove, OpenROAD 26Q2, seen in run r07).
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal

# Useful skew for clock gates whose enable still misses
# A gate's clock comes from high in the tree, well ahead of the registers that launch its
# enable, so each such gate gets its clock up to four buffers later. The registers behind the
# gate launch later by as much, so it is done only while their own paths keep 0.3 ns.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  set enable [get_pins $name/GATE]
  set launched [get_pins -of_objects [gated_cells [get_pins $name/GCLK]] -filter "direction == output"]
  for {set step 1} {$step <= 4 && [get_property $enable slack_max] < 0.05} {incr step} {
    set gated_slack [tcl::mathfunc::min 1e9 {*}[lmap pin $launched {get_property $pin slack_max}]]
    if {$gated_slack < 0.3} {
      break
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name/CLK] \
      -buffer_name ${name}_skew_$step -net_name ${name}_skew_$step
    puts [format "ECO: clock of %s one buffer later, enable slack %.3f ns" $name [get_property $enable slack_max]]
  }
}

# Hold
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal
report_corners "Repaired"

# Legalization
foreach {inst master} $locked {
  if {![catch {$inst getName}] && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# Every signal net is routed again from its guides. The router cannot take up the stored
# wires: it misreads extended points as non-orthogonal segments (DRT-1010), and with those
# nets cleared it laid new wires over the old ones (155,000 markers in its first pass).
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared nets cleared"

# Fill and detailed route
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file build/flow/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# The database is written ahead of extraction, which drops the router's patches.
write_db build/flow/final.odb
extract
report_corners "ECO"

report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area

# SRAM read paths, from each macro's clock to its capture registers
foreach memory {h0 h1 l0 l1 p0 p1 w} {
  report_checks -path_delay max -corner slow -from [get_pins u_mem_$memory.u_sram/A_CLK] -format end
}

gui::set_display_controls "Nets/*" visible false
save_image -width 1600 build/flow/final.png
