# Closing ECO on the routed database: repair on its extraction, then a detailed route of the nets
# that the repair changed

source flow/libraries.tcl
read_db build/flow/routed.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/extraction.tcl
source flow/rebuffer.tcl

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set slacks [list [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    dict set ::slacks $stage $corner $slacks
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner {*}$slacks]
  }
}

# Slew, capacitance and fanout against the kit's and the SDC's limits, as sign-off judges them
proc report_limits {stage file} {
  set output [open $file w]
  set total 0
  foreach corner $::env(CORNERS) {
    set text [with_output_to_variable report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]
    set count 0
    foreach line [split $text "\n"] {
      if {[string match *VIOLATED* $line]} {
        incr count
      }
    }
    puts $output "corner $corner: $count pins over a limit"
    puts $output $text
    puts "$stage, corner $corner: $count pins over a slew, capacitance or fanout limit"
    incr total $count
  }
  close $output
  return $total
}

# Placed state
# Only cells that the repair adds or resizes may move, and only their nets are routed again. The
# capture and crossing registers, fixed since placement, are held like every other unchanged cell.
proc record_placement {} {
  remove_fillers
  set ::placed {}
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::locked $inst [[$inst getMaster] getName]
      dict set ::placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  global_route -start_incremental
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -clock Metal3-Metal5
record_placement

# Parasitics
# The incremental global route starts first: started after the parasitics are read, it stops with an
# inconsistent parasitics state (EST-0104). The routed design's extraction comes from a session of
# its own (flow/extract.tcl): extraction rewrites the stored wires, and the router then misreads them
# (DRT-1010). Wires that the router lays in this session it takes up again. The placement estimate
# lies underneath, so that every net that repair changes has an estimate. Without one, repair takes
# wire-load models (EST-0027), which see no wire at all.
proc load_parasitics {folder} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $folder/$corner.spef
  }
}
load_parasitics build/flow/extract
file mkdir build/flow/reports
report_corners "Routed"
report_limits "Routed" build/flow/reports/routed_limits.rpt

# Port buffers
# Placement gives every switching port a buffer. A port that meets another cell here gets one beside it.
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
set port_buffer 0
foreach bterm $unbuffered {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  incr port_buffer
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffer -net_name port_net_$port_buffer
}
puts "ECO: $port_buffer ports met another cell than a buffer"

# Register skew
# The tree is balanced on estimates, and the extraction spreads the registers wider (run r12: 0.647 ns
# against 0.463 ns). Early subtrees get buffers until every register lies within 0.45 ns of the
# latest, and the SRAM clocks follow their capture registers.
source flow/clock_balance.tcl
lassign [register_skew] earliest latest
puts [format "Routed: register skew %.3f ns, %.3f to %.3f ns" [expr {$latest - $earliest}] $earliest $latest]
if {$latest - $earliest > 0.47} {
  set padded 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    incr padded [pad_early_subtrees 0.45 0.11]
  }
  incr padded [restore_sram_advance 0.58 0.45 0.11]
  lassign [register_skew] earliest latest
  puts [format "ECO: %d clock buffers, register skew %.3f ns on estimates, %.3f to %.3f ns" $padded \
    [expr {$latest - $earliest}] $earliest $latest]
}

# Register-file read-port nets
# The specification limits each to 250 um of routed wire. Repair after placement can still leave a
# net longer than that once routed (run r12: 275 um), so every one over 235 um on the routed database
# gets a buffer for its far loads.
source flow/split_net.tcl
set read_split 0
foreach net [long_read_nets build/flow/routed.odb build/flow/reports/rf_net_length_routed.txt 235] {
  incr read_split
  split_net $net 235 eco_read_split_$read_split
}
puts "ECO: $read_split read-port nets over 235 um routed, each split"

# Pins that repair_design leaves over a limit
# It sizes its buffering by the Steiner length, so a net that detours round a macro, or a long wire
# into a small SRAM pin, can stay over. A gate driving such a net gets a buffer beside it, a buffer
# the next size up, and loads over the limit get a buffer of their own beside them.
# Clock pins are left to the tree, and ports already have their buffers.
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


# Repair round: design limits, own limit repair, setup and hold, then legalization and a detailed
# route of the changed cells' nets
proc repair_round {round} {
  # Slew and capacitance
  # Repair aims at 85% of the limits, a margin for the typical corner, which the flow does not load,
  # and for the reroute.
  repair_design -slew_margin 15 -cap_margin 15
  repair_limits

  # Setup and hold
  # Buffer removal is left out: its slew estimate crashes on a routed database (segfault in
  # Resizer::stitchTrees under UnbufferMove, OpenROAD 26Q2, seen in run r07).
  # Setup repair sizes and swaps only. Its buffering strings rebuffer cells in chains, and taking
  # them out again on a routed database stops the incremental global route (GRT-0703).
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_buffering
  puts "ECO, round $round: [llength [rebuffer_chains]] cells in chains of four or more rebuffer cells"
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -skip_buffer_removal
  report_corners "Repaired, round $round"

  # Legalization
  # Cells that kept their master stay where they are.
  foreach {inst master} $::locked {
    if {![catch {$inst getName}] && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Wires of the changed cells' nets
  set changed 0
  set cleared {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name] && [dict get $::placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $cleared [$net getName]]} {
        dict set cleared [$net getName] [expr {[$net getWire] ne "NULL"}]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set stored [llength [lsearch -all [dict values $cleared] 1]]
  puts "ECO, round $round: $changed cells added, resized or moved; [dict size $cleared] nets to route again, $stored of them with wires cleared here"
  global_route -end_incremental

  # Fill, detailed route and antennas
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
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

  # The database is written ahead of extraction, which rewrites the wires.
  write_db build/flow/final.odb
  extract_corners build/flow/eco/nominal.spef [list slow build/flow/eco/slow.spef fast build/flow/eco/fast.spef]
  report_corners "Routed, round $round"
}

# Rounds
# Up to two more rounds repair what the route of the last left, on this session's extraction.
proc met {stage} {
  foreach corner $::env(CORNERS) {
    lassign [dict get $::slacks $stage $corner] setup - hold -
    if {$setup < 0 || $hold < 0} {
      return 0
    }
  }
  return 1
}
repair_round 1
set rounds 1
while {$rounds < 3 && (![met "Routed, round $rounds"]
    || [report_limits "Routed, round $rounds" build/flow/reports/eco_round${rounds}_limits.rpt] > 0)} {
  record_placement
  load_parasitics build/flow/eco
  incr rounds
  repair_round $rounds
}

# Slack against the repair's own estimate
foreach corner $::env(CORNERS) {
  lassign [dict get $::slacks "Repaired, round $rounds" $corner] setup - hold -
  lassign [dict get $::slacks "Routed, round $rounds" $corner] routed_setup - routed_hold -
  puts [format "ECO, corner %s: setup %+.3f ns and hold %+.3f ns against the repair's estimate" $corner \
    [expr {$routed_setup - $setup}] [expr {$routed_hold - $hold}]]
}

# Last report of the limits, on the final extraction
set over [report_limits "ECO" build/flow/reports/eco_limits.rpt]
puts "ECO: $over pins over a slew, capacitance or fanout limit on the final extraction (build/flow/reports/eco_limits.rpt)"

report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area

# SRAM read paths, from each macro's clock to its capture registers
foreach memory {h0 h1 l0 l1 p0 p1 w} {
  report_checks -path_delay max -corner slow -from [get_pins u_mem_$memory.u_sram/A_CLK] -format end
}

gui::set_display_controls "Nets/*" visible false
save_image -width 1600 build/flow/final.png
