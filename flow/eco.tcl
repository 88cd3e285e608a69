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

# Signal wires
# The router cannot take up the stored wires: it misreads extended points as non-orthogonal segments
# (DRT-1010), and with those nets cleared it laid new wires over the old ones (155,000 markers in its
# first pass). Every signal net is therefore routed again, and its wires go before the global route.
remove_fillers
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared nets cleared"

# Repair round
# Only new and resized cells may move: every other cell is locked during legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst [[$inst getMaster] getName]
  }
}
# Port buffers
# They go in ahead of the global route: with its estimates loaded, each new buffer is legalized at
# once, and the legalizer fails on a point outside the core (SIGFPE in Opendp::pointOffMacro).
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

# Global route
# It gives the detailed route its guides, since every wire is routed again.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -clock Metal3-Metal5
global_route -verbose -congestion_iterations 30 -congestion_report_file build/flow/reports/eco_congestion.rpt

# Parasitics
# Repair needs an estimate for every net that it changes. Without one it takes wire-load models
# (EST-0027), which see no wire at all: in run r09 that hid slews of 4 ns and the reroute lost
# 0.3 ns of setup. Changed nets take the placement estimate, and the extracted parasitics stand for
# the rest. With the global route's estimate instead, each hold buffer was legalized and rerouted
# on insertion, and hold repair had not ended after 20 minutes.
estimate_parasitics -placement
report_corners "Placement estimate"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/flow/eco/$corner.spef
}
report_corners "Extracted"

global_route -start_incremental

# Slew and capacitance
# The design limits below are 85% of the kit's, a margin for the typical corner, which the flow does
# not load, and for the reroute.
set_max_transition 2.13 [current_design]
set_max_capacitance 0.255 [current_design]
repair_design

# Pins that repair_design leaves over a limit
# It sizes its buffering by the Steiner length, so a net that detours round a macro, or a long wire
# into a small SRAM pin, can stay over. A gate driving such a net gets a buffer beside it, a buffer
# the next size up, and loads over the limit get a buffer of their own beside them.
# Clock pins are left to the step after, and ports already have their buffers.
proc electrical_violators {corner} {
  set text [with_output_to_variable report_check_types -max_slew -max_capacitance -violators -corner $corner]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      if {[string first / $name] < 0} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no pin $name from the limit report"
      }
      if {![sta::is_clock $pin]} {
        dict set pins $name 1
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line in the limit report: $line"
    }
  }
  return [dict keys $pins]
}

# SRAM inputs over 0.5 ns at the slow corner count too: their limit is 0.595 ns there, 0.476 ns at
# the typical corner.
proc sram_input_violators {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "A_CLK"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
      if {$pin ne "NULL" && [$iterm getNet] ne "NULL" && [get_property $pin slew_max] > 0.5} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# Centre of a pin's shapes in microns, so that a buffer for an SRAM pin goes to the macro's edge
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set electrical_buffer 0
proc repair_limits {} {
  for {set round 1} {$round <= 3} {incr round} {
    set violators [lsort -unique [concat [electrical_violators slow] [electrical_violators fast] [sram_input_violators]]]
    puts "ECO: round $round of limit repair, [llength $violators] pins over"
    if {![llength $violators]} {
      break
    }
    set drivers {}
    set loads {}
    foreach name $violators {
      set pin [sta::find_pin $name]
      set net [get_nets -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $net] $pin
      } else {
        dict lappend loads [get_full_name $net] $pin
      }
    }
    dict for {net_name pin} $drivers {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $::next_size $master]} {
        replace_cell $cell [dict get $::next_size $master]
        puts "ECO: [get_full_name $cell] from $master to [dict get $::next_size $master]"
        continue
      }
      lassign [pin_location $pin] x y
      set buffer [expr {[string match RM_* $master] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      incr ::electrical_buffer
      insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -location [list $x $y] \
        -buffer_name electrical_buffer_$::electrical_buffer -net_name electrical_net_$::electrical_buffer
      puts [format "ECO: %s driven through a %s beside %s (%s)" $net_name $buffer [get_full_name $pin] $master]
    }
    dict for {net_name pins} $loads {
      if {[dict exists $drivers $net_name]} {
        continue
      }
      set x 0
      set y 0
      foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {$y / [llength $pins]}]
      incr ::electrical_buffer
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name electrical_buffer_$::electrical_buffer -net_name electrical_net_$::electrical_buffer
      puts [format "ECO: %d loads of %s behind a buf_4 at (%.1f, %.1f)" [llength $pins] $net_name $x $y]
    }
  }
}
repair_limits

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

# SRAM clock advance
# Each macro's clock must lead the mean clock of its read-data capture registers by 0.3 to 0.6 ns at
# the slow corner. A macro further ahead than 0.55 ns gets a buf_2 in front of its clock pin, up to
# three times.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}
set captures {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_mem_[a-z0-9]+)\.read_data\\?\[} [$inst getName] -> memory]} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL"} {
      error "no clock pin on [$inst getName]"
    }
    dict lappend captures $memory $pin
  }
}
if {[dict size $captures] != 7} {
  error "read-data capture registers found for [dict size $captures] macros, not 7"
}
set sram_clock_delay 0
dict for {memory pins} $captures {
  set clock_pin [sta::find_pin $memory.u_sram/A_CLK]
  for {set step 0} {1} {incr step} {
    sta::worst_slack_cmd max
    set capture [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
    set advance [expr {$capture - [late_arrival $clock_pin]}]
    puts [format "ECO: %s clock %.3f ns ahead of %d capture registers" $memory $advance [llength $pins]]
    if {$advance <= 0.55 || $step == 3} {
      break
    }
    lassign [pin_location $clock_pin] x y
    incr sram_clock_delay
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location [list $x $y] \
      -buffer_name sram_clock_delay_$sram_clock_delay -net_name sram_clock_delay_net_$sram_clock_delay
  }
}

# Setup
# Buffer removal is left out: its slew estimate crashes on this routed database (segfault in
# Resizer::stitchTrees under UnbufferMove, OpenROAD 26Q2, seen in run r07).
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal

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
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -skip_buffer_removal
report_corners "Repaired"

# Legalization
# Cells that kept their master stay where they are.
proc legalize {locked} {
  foreach {inst master} $locked {
    if {![catch {$inst getName}] && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize $locked
global_route -end_incremental

# Fill, detailed route and antennas
proc route {} {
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
}
route

# Second repair round
# The full route moves the wires of nets that cross the middle macro row by hundreds of microns
# (in run r10 a two-pin net of 543 um half perimeter took 1,702 um), so slack moves by tenths of a
# nanosecond against the repair's estimates. The second round repairs on the routed design's own
# extraction and routes again only the nets of cells that it adds, resizes or moves. The router
# takes up wires that it laid in this session.
extract
report_corners "Routed in the ECO"
remove_fillers
set placed {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst [[$inst getMaster] getName]
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
global_route -start_incremental
repair_design
repair_limits
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -skip_buffer_removal
report_corners "Repaired again"
legalize $locked
global_route -end_incremental

set changed 0
set cleared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "ECO: $changed cells added, resized or moved in the second round, wires of $cleared nets cleared"
route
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
