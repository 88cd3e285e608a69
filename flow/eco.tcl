# Closing ECO on the routed database: repair on its extraction, then a detailed route of the nets
# that the repair changed

source flow/libraries.tcl

# The first round starts from the routed database, and each later round, in a session of its own,
# from the database that the round before it wrote.
set start_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db [expr {$start_round == 1 ? "build/flow/routed.odb" : "build/flow/final.odb"}]
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/extraction.tcl
source flow/rebuffer.tcl
source flow/macro_diodes.tcl

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set slacks [list [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    dict set ::slacks $stage $corner $slacks
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner {*}$slacks]
  }
}

# Output of a report command as text. An error in the command stops the ECO. OpenROAD's
# with_output_to_variable takes a variable and a script, and catches the script's error: called as
# with_output_to_variable report_check_types -max_slew ..., it returned the text of the error
# 'invalid command name "-max_slew"', so the limit reports of runs r10 to r12 counted no pin at all.
proc report_text {args} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $args} message options]} {
    sta::redirect_string_end
    return -options $options $message
  }
  return [sta::redirect_string_end]
}

# Pins over the slew, capacitance and fanout limits at one corner, as a dict from limit to pins.
# Every line that reads VIOLATED must lie in a section of the report and name a pin.
proc limit_violators {corner} {
  set text [report_text report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]
  set found [dict create slew {} capacitance {} fanout {}]
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      if {$section eq "" || ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+\s+)?\(VIOLATED\)$} $line -> name]} {
        error "unparsed line in the limit report at corner $corner: $line"
      }
      dict lappend found $section $name
    }
  }
  return [list $found $text]
}

# Slew, capacitance and fanout against the kit's and the SDC's limits, as sign-off judges them.
# Returns the number of pins over a slew or capacitance limit. Fanout is reported but not counted:
# sign-off counts a pin's fanout in its own way (run r12: 4 where the report here gives 15) and
# finds no pin over it. The report's pins are compared with the timer's own violation counts, so
# that a report that lists nothing while the timer counts pins over stops the ECO.
proc report_limits {stage file} {
  set output [open $file w]
  set total 0
  set all [dict create slew {} capacitance {} fanout {}]
  foreach corner $::env(CORNERS) {
    lassign [limit_violators $corner] found text
    set count [expr {[llength [dict get $found slew]] + [llength [dict get $found capacitance]]}]
    foreach limit {slew capacitance fanout} {
      dict set all $limit [lsort -unique [concat [dict get $all $limit] [dict get $found $limit]]]
    }
    puts $output "corner $corner: $count pins over a slew or capacitance limit, [llength [dict get $found fanout]] over a fanout limit"
    puts $output $text
    puts [format "%s, corner %s: %d pins over a slew or capacitance limit (%d slew, %d capacitance), %d over a fanout limit" \
      $stage $corner $count [llength [dict get $found slew]] [llength [dict get $found capacitance]] [llength [dict get $found fanout]]]
    incr total $count
  }
  foreach {limit counted} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [sta::max_fanout_violation_count]] {
    set listed [llength [dict get $all $limit]]
    if {($listed == 0) != ($counted == 0)} {
      error "$stage: the limit report lists $listed pins over the $limit limit where the timer counts $counted"
    }
  }

  # Pins just over a limit
  # The timer's violator list leaves out a pin within a femtofarad or a picosecond of its limit, which
  # sign-off counts (run r17: place13120/X at 300.3 fF against 300 fF). The worst pin of each corner
  # is therefore read from the verbose report as well and counted when its slack is below zero.
  foreach corner $::env(CORNERS) {
    foreach limit {slew capacitance} {
      set text [report_text report_check_types -max_$limit -verbose -corner $corner]
      set pin {}
      set slack {}
      regexp {Pin (\S+) [\^v]} $text -> pin
      regexp {Slack\s+(-?[0-9.]+)} $text -> slack
      if {$pin eq {} && [string match *Pin* $text]} {
        error "$stage: unparsed worst $limit pin at corner $corner"
      }
      if {$pin ne {} && [string match *VIOLATED* $text] && $pin ni [dict get $all $limit]} {
        dict lappend all $limit $pin
        puts $output "corner $corner: $pin just over its $limit limit (slack $slack)"
        puts [format "%s, corner %s: %s just over its %s limit" $stage $corner $pin $limit]
        incr total
      }
    }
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
  set ::cells_at_load [llength [$::block getInsts]]
}
load_parasitics [expr {$start_round == 1 ? "build/flow/extract" : "build/flow/eco"}]
file mkdir build/flow/reports
if {$start_round == 1} {
  report_corners "Routed"
  report_limits "Routed" build/flow/reports/routed_limits.rpt
}

# Centre of a pin's shapes in microns, so that a buffer for an SRAM pin goes to the macro's edge
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Load pins in groups that share a buffer: an SRAM pin has one of its own at the macro's edge, and
# other pins join the first group within DISTANCE um of its first pin. A buffer at the centre of
# pins on three macros lay far from each (run r12: A_BIST_ADDR[2] of P0, P1 and W, behind three
# stacked buffers and still over the slew limit).
proc pin_groups {pins distance} {
  set groups {}
  foreach pin $pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend groups [list $pin]
      continue
    }
    lassign [pin_location $pin] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set first [lindex $groups $index 0]
      if {[[[[sta::sta_to_db_pin $first] getInst] getMaster] isBlock]} {
        continue
      }
      lassign [pin_location $first] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $distance} {
        lset groups $index [concat [lindex $groups $index] [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $pin]
    }
  }
  return $groups
}

proc group_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Port buffers
# Placement gives every switching port a buffer. A port that meets another cell here gets one beside it.
set unbuffered {}
foreach bterm [expr {$start_round == 1 ? [$block getBTerms] : {}}] {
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
# latest, and each SRAM clock is kept ahead of its capture and launching registers within its branch.
source flow/branches.tcl
source flow/clock_balance.tcl
if {$start_round == 1} {
  puts "ECO: [split_slow_clock_loads 0.16] clock buffers for register clock pins over 0.16 ns at the slow corner"
}

# balance_register_skew STAGE: early subtrees get buffers when the register skew is over 0.47 ns, and
# the SRAM clocks follow their capture and launching registers (into 0.34 to 0.58 ns, inside the
# specification's 0.3 to 0.6 ns). Returns the number of buffers.
# The buffers for slow clock pins above make their registers later, by more than their placement
# estimate shows: their input wire runs round a macro (run r13: 3.931 ns against 3.694 ns before,
# register skew 0.683 ns on the first round's extraction). So each later round balances again, on
# the extraction of the round before. The SRAM advance is restored in every round, whatever the
# skew: in run r14 the padding delayed L1's macro clock by 0.511 ns and its capture gate, on another
# branch, by 0.291 ns (routed database against final, slow corner), which left 0.138 ns.
proc balance_register_skew {stage} {
  lassign [register_skew] earliest latest
  puts [format "%s: register skew %.3f ns, %.3f to %.3f ns" $stage [expr {$latest - $earliest}] $earliest $latest]
  set padded 0
  if {$latest - $earliest > 0.47} {
    for {set pass 1} {$pass <= 2} {incr pass} {
      incr padded [pad_early_subtrees 0.45 0.11]
    }
  }
  incr padded [restore_sram_advance 0.34 0.58 0.45]
  lassign [register_skew] earliest latest
  puts [format "ECO: %d clock buffers, register skew %.3f ns on estimates, %.3f to %.3f ns" $padded \
    [expr {$latest - $earliest}] $earliest $latest]
  return $padded
}
proc skew_over {limit} {
  lassign [register_skew] earliest latest
  return [expr {$latest - $earliest > $limit}]
}
if {$start_round == 1} {
  balance_register_skew "Routed"
}

# Register-file read-port nets
# The specification limits each to 250 um of routed wire. Repair after placement can still leave a
# net longer than that once routed (run r12: 275 um), and a net that the ECO routes again can come
# out longer (run r12: 251.46 um after the first round). So each round splits every one over 225 um
# on the database that it starts from.
source flow/split_net.tcl
set read_split 0
proc split_read_nets {round odb} {
  set count 0
  foreach net [long_read_nets $odb build/flow/reports/rf_net_length_round$round.txt 225] {
    incr ::read_split
    incr count
    split_net $net 225 eco_read_split_$::read_split
  }
  puts "ECO, round $round: $count read-port nets over 225 um on $odb, each split"
}

# Pins that repair_design leaves over a limit
# It sizes its buffering by the Steiner length, so a net that detours round a macro, or a long wire
# into a small SRAM pin, can stay over. A gate driving such a net gets a buffer beside it, a buffer
# the next size up, and loads over the limit get a buffer of their own beside them.
# Clock pins are left to the tree, and ports already have their buffers.
proc electrical_violators {corner} {
  lassign [limit_violators $corner] found
  set pins {}
  foreach name [concat [dict get $found slew] [dict get $found capacitance]] {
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
      foreach group [pin_groups $pins 50] {
        lassign [group_centre $group] x y
        incr ::electrical_buffer
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group -location [list $x $y] \
          -buffer_name electrical_buffer_$::electrical_buffer -net_name electrical_net_$::electrical_buffer
        puts [format "ECO: %d loads of %s behind a buf_4 at (%.1f, %.1f)" [llength $group] $net_name $x $y]
      }
    }
  }
}

# Long wires on near-critical paths
# The extraction shows wires that a small driver cannot carry (run r12: a mux2_2 into 0.41 pF of
# wire to its crossing buffer, -0.419 ns). Sizing repair times a resized driver's net on its
# placement estimate, which leaves out the route's detour: in run r12 it estimated +0.121 ns where
# the route gave -0.419 ns. So these nets are buffered here, on their extraction and ahead of
# repair: a buffer driver becomes a buf_8, any other driver gets a buf_8 beside it.
set long_wire_buffer 0
proc buffer_long_wires {round slack_limit wire_limit} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $slack_limit -group_path_count 2000 -endpoint_path_count 1]
  set seen {}
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set text [report_text report_net -corner slow $name]
      if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
        error "no wire capacitance in the report of net $name"
      }
      if {$wire < $wire_limit} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
        replace_cell $cell sg13g2_buf_8
        puts [format "ECO, round %d: %s from %s to sg13g2_buf_8 for %.3f pF of wire" $round [get_full_name $cell] $master $wire]
        incr changed
        continue
      }
      if {[regexp {^sg13g2_buf_(8|16)$|^RM_} $master]} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength [get_ports -quiet -of_objects $net]] || ![llength $loads]} {
        continue
      }
      lassign [pin_location $pin] x y
      incr ::long_wire_buffer
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
        -buffer_name long_wire_buffer_$::long_wire_buffer -net_name long_wire_net_$::long_wire_buffer
      puts [format "ECO, round %d: %s (%s) drives %.3f pF of wire through a buf_8 beside it" $round \
        [get_full_name $pin] $master $wire]
      incr changed
    }
  }
  return $changed
}

# Antenna violations that the diode passes of the last round left: each pin over gets a buffer
# beside it, so that only a short wire reaches its gate (run r12: W's A_BIST_DIN[28], 421.91
# against 200 on Metal4 after three passes). The report is check_antennas' own.
proc antenna_pins {report} {
  if {![file exists $report]} {
    error "no antenna report $report"
  }
  set file [open $report]
  set pins {}
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "antenna violation before any pin in $report: $line"
      }
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}
set antenna_buffer 0
proc buffer_antenna_pins {round report} {
  set names [antenna_pins $report]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name from $report"
    }
    lassign [pin_location $pin] x y
    incr ::antenna_buffer
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location [list $x $y] \
      -buffer_name antenna_buffer_$::antenna_buffer -net_name antenna_net_$::antenna_buffer
    puts "ECO, round $round: $name over an antenna ratio after the last round, behind a buf_2 beside it"
  }
  return [llength $names]
}

# Repair round: design limits, own limit repair, setup and hold, then legalization and a detailed
# route of the changed cells' nets
proc repair_round {round odb} {
  split_read_nets $round $odb
  if {$round > 1} {
    buffer_antenna_pins $round build/flow/reports/eco_antennas.rpt
    balance_register_skew "Routed, round [expr {$round - 1}]"
  }

  # Slew and capacitance
  # Repair aims at 85% of the limits, a margin for the typical corner, which the flow does not load,
  # and for the reroute. The long wires are buffered after repair_design: a resize ahead of the
  # round's first inserted buffer stops the resizer's next command with an inconsistent parasitics
  # state (EST-0104), as in run r25's second round, whose first changes were four such resizes.
  repair_design -slew_margin 15 -cap_margin 15
  puts "ECO, round $round: [buffer_long_wires $round 0.15 0.12] drivers of long wires on paths within 0.15 ns of failing"
  repair_limits

  # Setup and hold
  # Buffer removal is left out: its slew estimate crashes on a routed database (segfault in
  # Resizer::stitchTrees under UnbufferMove, OpenROAD 26Q2, seen in run r07).
  # Setup repair sizes and swaps only. Its buffering strings rebuffer cells in chains, and taking
  # them out again on a routed database stops the incremental global route (GRT-0703).
  repair_timing -setup -setup_margin 0.2 -skip_buffer_removal -skip_buffering
  puts "ECO, round $round: [llength [rebuffer_chains]] cells in chains of four or more rebuffer cells"
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -skip_buffer_removal
  report_corners "Repaired, round $round"
  route_changes "round $round"
}

# Legalization of the added and resized cells, a detailed route of their nets, antenna repair
# and extraction
proc route_changes {stage} {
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
  # Nets that an SRAM clock buffer was moved between keep their cells, so they are named here
  foreach name $::retapped_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![dict exists $cleared $name]} {
      dict set cleared $name [expr {[$net getWire] ne "NULL"}]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set ::retapped_nets {}
  set stored [llength [lsearch -all [dict values $cleared] 1]]
  puts "ECO, $stage: $changed cells added, resized or moved; [dict size $cleared] nets to route again, $stored of them with wires cleared here"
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
  set ::antenna_left [check_antennas -report_file build/flow/reports/eco_antennas.rpt]
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  # The database is written ahead of extraction, which rewrites the wires.
  write_db build/flow/final.odb
  extract_corners build/flow/eco/nominal.spef [list slow build/flow/eco/slow.spef fast build/flow/eco/fast.spef]
  report_corners "Routed, $stage"
}

# Rounds
# Up to two more rounds repair what the route of the last left, on that route's extraction.
proc met {stage} {
  foreach corner $::env(CORNERS) {
    lassign [dict get $::slacks $stage $corner] setup - hold -
    if {$setup < 0 || $hold < 0} {
      return 0
    }
  }
  return 1
}

# Numbering of the ECO's own cells goes on from the database that an earlier round wrote
proc continue_numbering {} {
  set patterns {port_buffer {^port_buffer_([0-9]+)$} read_split {^eco_read_split_([0-9]+)$}
    electrical_buffer {^electrical_buffer_([0-9]+)$} long_wire_buffer {^long_wire_buffer_([0-9]+)$}
    antenna_buffer {^antenna_buffer_([0-9]+)$} clock_pad {^clock_(?:pad|slew_buffer)_([0-9]+)$}
    branch_delay {_delay_([0-9]+)$}}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach {counter pattern} $patterns {
      if {[regexp $pattern $name -> number] && $number > [set ::$counter]} {
        set ::$counter $number
      }
    }
  }
}
if {$start_round > 1} {
  continue_numbering
}
repair_round $start_round [expr {$start_round == 1 ? "build/flow/routed.odb" : "build/flow/final.odb"}]
set rounds $start_round
# A read-port net that a round's route leaves over the specification's 250 um also calls for another
# round, whose split starts from that route: run r21's last round rerouted net13727 to 319.60 um after
# splitting it at 287.61 um, and nothing looked at it again before the project check failed.
proc read_nets_over {round limit} {
  return [llength [long_read_nets build/flow/final.odb build/flow/reports/rf_net_length_after_round$round.txt $limit]]
}
# A later round runs in a new session, which make starts when this one has written its number.
file delete build/flow/eco/next_round
if {$rounds < 3 && ([report_limits "Routed, round $rounds" build/flow/reports/eco_round${rounds}_limits.rpt] > 0
    || ![met "Routed, round $rounds"] || $::antenna_left > 0 || [skew_over 0.47]
    || [sram_advance_outside 0.3 0.6] > 0 || [read_nets_over $rounds 250] > 0)} {
  set file [open build/flow/eco/next_round w]
  puts $file [expr {$rounds + 1}]
  close $file
  puts "ECO: round [expr {$rounds + 1}] follows in a session of its own"
  exit
}

# SRAM pin diodes
# Buffers that repair put on an SRAM's nets leave its pins or their loads without a diode. They are
# added once the rounds are over, with reaches wider than the reroute's, which left some diodes
# beyond its own. Added inside a round, through odb after the resizer's commands, they stopped the
# next round's first resizer command with an inconsistent parasitics state (EST-0104).
record_placement
if {[protect_macro_pins 150 60] > 0} {
  route_changes "diodes"
} else {
  global_route -end_incremental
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
puts "ECO: $over pins over a slew or capacitance limit on the final extraction (build/flow/reports/eco_limits.rpt)"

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
