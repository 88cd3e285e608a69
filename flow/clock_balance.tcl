# Register skew on the routed design's extraction

# Late clock arrival at a pin, in ns
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]
}

# Earliest and latest register below a clock net, through buffers and clock gates
proc clock_span {net} {
  if {[dict exists $::clock_spans [$net getName]]} {
    return [dict get $::clock_spans [$net getName]]
  }
  set earliest {}
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set span {}
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [late_arrival [sta::find_pin "[$inst getName]/CLK"]]
      set span [list $arrival $arrival]
    } elseif {[is_clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set span [clock_span [$output getNet]]
      }
    }
    if {[llength $span]} {
      lassign $span low high
      set earliest [expr {$earliest eq {} ? $low : min($earliest, $low)}]
      set latest [expr {$latest eq {} ? $high : max($latest, $high)}]
    }
  }
  set span [expr {$earliest eq {} ? {} : [list $earliest $latest]}]
  dict set ::clock_spans [$net getName] $span
  return $span
}

# Register skew over every register, gated or not
proc register_skew {} {
  set ::clock_spans {}
  sta::worst_slack_cmd max
  set earliest {}
  set latest {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst]} {
      set arrival [late_arrival [sta::find_pin "[$inst getName]/CLK"]]
      set earliest [expr {$earliest eq {} ? $arrival : min($earliest, $arrival)}]
      set latest [expr {$latest eq {} ? $arrival : max($latest, $arrival)}]
    }
  }
  return [list $earliest $latest]
}

# Early subtrees
# From the clock port down, the first net whose registers all lie ahead of the window below the
# latest register, and whose spread fits the window, gets buffers after its driver until its earliest
# register is inside the window. One buffer at a clock gate's input or high in the tree delays every
# register below it, so far fewer buffers are needed than at the leaves. Late registers cannot be
# made earlier here, so the latest sets the target.
proc pad_early_subtrees {window step} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [register_skew] earliest latest
  set target [expr {$latest - $window}]
  set padded 0
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set span [clock_span $net]
    if {![llength $span]} {
      continue
    }
    lassign $span low high
    if {$low >= $target} {
      continue
    }
    set room [expr {$latest - $high}]
    set need [expr {$target - $low}]
    set count [expr {int(ceil($need / $step))}]
    if {$count * $step <= $room + 0.02 && [$net getFirstOutput] ne "NULL"} {
      lassign [[$net getFirstOutput] getAvgXY] - x y
      for {set buffer 0} {$buffer < min($count, 4)} {incr buffer} {
        incr ::clock_pad
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name clock_pad_$::clock_pad -net_name clock_pad_net_$::clock_pad
        incr padded
      }
      continue
    }

    # Too wide to pad as a whole: its children are tried
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $padded
}
set clock_pad 0

# Registers below a clock cell, through buffers and clock gates: {name arrival ...}
proc registers_below {inst} {
  set found {}
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $found
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_register $load] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set found [$load getName] [late_arrival [sta::find_pin "[$load getName]/CLK"]]
    } elseif {[is_clock_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
      set found [dict merge $found [registers_below $load]]
    }
  }
  return $found
}

# SRAM advance
# Each macro's clock leads its capture registers by LOW to HIGH, and the registers that launch into
# the macro by about as much. Padding can move the capture registers later than the macro's clock
# pin, and the macro's clock later than its capture registers, whose clock gate sits on another
# branch (run r14: L1 0.138 ns on the final extraction, its clock behind clkbuf_leaf_7_clk 0.511 ns
# later than on the routed database, its capture gate behind clkbuf_leaf_5_clk 0.291 ns later).
# The launching registers cannot share one branch with each macro: the memory test's registers
# launch into all seven macros, and 172 registers launch into more than one (run r15's final
# database). So a macro whose advance over either set lies outside LOW to HIGH first has its clock
# buffer fed from another ungated tree net, one whose arrival puts the macro's clock inside the band
# against both sets (run r15: L1 0.529 ns against its capture registers, whose gate had 4 buffers in
# front of it, and 0.283 ns against its launching registers). Where no such net lies near, a macro
# that leads by more than HIGH gets buffers in front of its clock pin, and one that leads by less
# than LOW gets buffers in front of its capture gate, while the registers below that gate stay ahead
# of the latest register. Buffers go in one at a time, each measured, until the advance is within
# 0.03 ns of MIDDLE: stacked at one pin a buf_8 gave 0.065 ns where a padded subtree gives about
# 0.11 ns (r14's final database, on estimates). Returns the number of buffers.
proc capture_mean {memory} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach register [$block getInsts] {
    if {[is_register $register] && [string match "$memory.read_data*" [$register getName]]} {
      lappend arrivals [late_arrival [sta::find_pin "[$register getName]/CLK"]]
    }
  }
  if {![llength $arrivals]} {
    error "no capture registers found for $memory"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc sram_advance {memory} {
  set capture [capture_mean $memory]
  return [expr {$capture - [late_arrival [sta::find_pin "$memory.u_sram/A_CLK"]]}]
}

# Registers whose outputs reach a signal input of the macro (A_CLK and A_BIST_CLK left out), found
# as scripts/clock_report.tcl finds them. The set is structural, so it is kept for the session.
set launching {}
proc launching_registers {memory} {
  if {[dict exists $::launching $memory]} {
    return [dict get $::launching $memory]
  }
  set inputs [lmap pin [get_pins -of_objects [get_cells $memory.u_sram] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} continue
    set pin
  }]
  set names {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$start is_top_level_port] || ![sta::is_clock $start]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$start instance]]
    if {[is_register $inst]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no launching registers found for $memory"
  }
  dict set ::launching $memory [lsort -unique $names]
  return [dict get $::launching $memory]
}
proc launch_mean {memory} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set arrivals [lmap name [launching_registers $memory] {
    late_arrival [sta::find_pin "$name/CLK"]
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Whether a buffer's input comes from the clock port through buffers only, none of them an SRAM's
# clock buffer
proc ungated_buffer {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[string match u_mem_*_clock_buffer [$inst getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# Ungated tree nets that can take one more load: driven by a buf_8 or buf_16, with at most seven
# loads, none of them a macro's clock pin or an SRAM clock buffer's input. {net x y driver_pin}
proc tap_nets {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set loads 0
    set usable 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [string match u_mem_*_clock_buffer [$load getName]]} {
        set usable 0
      }
    }
    set pin [sta::find_pin "[$inst getName]/X"]
    if {!$usable || $loads > 7 || $pin eq "NULL" || ![sta::is_clock $pin] || ![ungated_buffer $inst]} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    lappend taps [list [$net getName] [expr {double($x) / $units}] [expr {double($y) / $units}] $pin]
  }
  return $taps
}

# Feeds MEMORY's clock buffer from another net of its own branch whose arrival puts the macro's clock
# LOW to HIGH ahead of both its capture and its launching registers, the nearest first. The wire to the buffer
# is estimated at 0.6 ps/um at first and then corrected from each measurement. Returns the new net's
# name, or {} with the old feed restored.
# An odb connection change made after the SPEF was read, before the resizer has inserted any
# buffer, stops the resizer's next command with an inconsistent parasitics state (EST-0104, run r25's
# second ECO round, where L0's buffer was the round's first change). Reading the SPEF again after
# the change did not clear it. The buffer is therefore moved only once the session holds more cells
# than when the SPEF was read, and otherwise the macro gets buffers as when no tree net serves.
proc retap_sram_clock {memory low high} {
  if {[llength [[ord::get_db_block] getInsts]] <= $::cells_at_load} {
    puts "Clock balance: ${memory}_clock_buffer stays, since no buffer was inserted after the SPEF was read"
    return {}
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffer [$block findInst ${memory}_clock_buffer]
  if {$buffer eq "NULL"} {
    error "no clock buffer ${memory}_clock_buffer"
  }
  set branch [branch_above $buffer]
  set input [$buffer findITerm A]
  set old_net [[$input getNet] getName]
  lassign [$input getAvgXY] - bx by
  set bx [expr {double($bx) / $units}]
  set by [expr {double($by) / $units}]
  set capture [capture_mean $memory]
  set launch [launch_mean $memory]
  sta::worst_slack_cmd max
  set clock [late_arrival [sta::find_pin "$memory.u_sram/A_CLK"]]
  set behind [expr {$clock - [late_arrival [sta::find_pin "${memory}_clock_buffer/A"]]}]
  set earliest [expr {max($capture, $launch) - $high}]
  set latest [expr {min($capture, $launch) - $low}]
  if {$earliest > $latest} {
    puts [format "Clock balance: %s capture registers %.3f ns and launching registers %.3f ns too far apart for one clock" \
      $memory $capture $launch]
    return {}
  }
  set target [expr {($earliest + $latest) / 2}]
  set per_um 0.0006
  set tried {}
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set best {}
    foreach tap $::taps {
      lassign $tap net x y pin
      if {$net eq $old_net || $net in $tried || [branch_above [[sta::sta_to_db_pin $pin] getInst]] ne $branch} {
        continue
      }
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance > 300} {
        continue
      }
      set predicted [expr {[late_arrival $pin] + $distance * $per_um + $behind}]
      if {abs($predicted - $target) > ($latest - $earliest) / 2} {
        continue
      }
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance $pin]
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best net distance pin
    lappend tried $net
    $input disconnect
    $input connect [$block findNet $net]
    est::estimate_parasitic_net [get_nets $old_net]
    est::estimate_parasitic_net [get_nets $net]
    sta::worst_slack_cmd max
    set clock [late_arrival [sta::find_pin "$memory.u_sram/A_CLK"]]
    set capture [capture_mean $memory]
    set launch [launch_mean $memory]
    puts [format "Clock balance: %s clock buffer fed from %s at %.0f um, clock %.3f ns, %.3f ns ahead of its capture and %.3f ns of its launching registers" \
      $memory $net $distance $clock [expr {$capture - $clock}] [expr {$launch - $clock}]]
    if {$capture - $clock >= $low && $capture - $clock <= $high && $launch - $clock >= $low && $launch - $clock <= $high} {
      lappend ::retapped_nets $old_net $net
      return $net
    }
    set per_um [expr {max(0.0, ($clock - $behind - [late_arrival $pin]) / max($distance, 1.0))}]
    $input disconnect
    $input connect [$block findNet $old_net]
    est::estimate_parasitic_net [get_nets $net]
    est::estimate_parasitic_net [get_nets $old_net]
  }
  puts "Clock balance: no tree net near ${memory}_clock_buffer puts its clock in the band against both sets"
  return {}
}
set retapped_nets {}

# Buffers in front of MEMORY's capture gate, one at a time, until its capture registers arrive at
# GOAL or later, as long as the registers below the gate stay ahead of LATEST. Returns the number.
proc pad_capture_gate {memory goal latest} {
  set block [ord::get_db_block]
  set gate [$block findInst "$memory.u_capture_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no capture clock gate found for $memory"
  }
  set below [registers_below $gate]
  foreach register [$block getInsts] {
    if {[is_register $register] && [string match "$memory.read_data*" [$register getName]]
        && ![dict exists $below [$register getName]]} {
      error "capture register [$register getName] is not below [$gate getName]"
    }
  }
  set pin [sta::find_pin "[$gate getName]/CLK"]
  lassign [pin_location $pin] x y
  set capture [capture_mean $memory]
  set step 0
  set count 0
  while {$count < 8 && $capture < $goal - 0.03} {
    if {[tcl::mathfunc::max {*}[dict values [registers_below $gate]]] + $step > $latest + 0.02} {
      puts [format "Clock balance: no room below the latest register (%.3f ns) for another buffer at %s" $latest \
        [$gate getName]]
      break
    }
    incr ::clock_pad
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list $x $y] \
      -buffer_name clock_pad_$::clock_pad -net_name clock_pad_net_$::clock_pad
    incr count
    set next [capture_mean $memory]
    set step [expr {$next - $capture}]
    set capture $next
  }
  return $count
}

proc restore_sram_advance {low high middle} {
  set block [ord::get_db_block]
  lassign [register_skew] earliest latest
  set ::taps [tap_nets]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(u_mem_\w+)\.u_sram$} [$inst getName] -> memory]} {
      continue
    }
    set clock_pin [sta::find_pin "[$inst getName]/A_CLK"]
    sta::worst_slack_cmd max
    set capture [capture_mean $memory]
    set launch [launch_mean $memory]
    set clock [late_arrival $clock_pin]
    set before [expr {$capture - $clock}]
    set launched [expr {$launch - $clock}]
    if {$before >= $low && $before <= $high && $launched >= $low && $launched <= $high} {
      continue
    }

    # Capture registers too early for one clock to lead both sets inside the band: their gate is
    # delayed towards the launching registers first
    set count 0
    if {$launch - $capture > $high - $low} {
      set count [pad_capture_gate $memory $launch $latest]
      incr added $count
      set capture [capture_mean $memory]
      puts [format "Clock balance: %s capture registers %.3f ns after %d buffers in front of their gate, launching registers %.3f ns" \
        $memory $capture $count $launch]
    }
    if {[retap_sram_clock $memory $low $high] ne {}} {
      continue
    }

    # No tree net serves: the advance over the capture registers alone is restored
    set advance [sram_advance $memory]
    if {$advance > $high} {
      lassign [pin_location $clock_pin] x y
      while {$count < 8 && $advance > $middle + 0.03} {
        incr ::clock_pad
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $clock_pin] -location [list $x $y] \
          -buffer_name clock_pad_$::clock_pad -net_name clock_pad_net_$::clock_pad
        incr count
        incr added
        set advance [sram_advance $memory]
      }
      set where "its clock"
    } elseif {$advance < $low} {
      set padded [pad_capture_gate $memory [expr {[late_arrival $clock_pin] + $middle}] $latest]
      incr count $padded
      incr added $padded
      set advance [sram_advance $memory]
      set where "its capture gate"
    } else {
      set where "its capture gate"
    }
    puts [format "Clock balance: %s %.3f ns ahead of its capture registers, %d buffers in front of %s, %.3f ns on estimates" \
      [$inst getName] $before $count $where $advance]
  }
  return $added
}

# SRAM advances outside LOW to HIGH, on the loaded parasitics
proc sram_advance_outside {low high} {
  set outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(u_mem_\w+)\.u_sram$} [$inst getName] -> memory]} {
      continue
    }
    set advance [sram_advance $memory]
    if {$advance < $low || $advance > $high} {
      puts [format "Clock balance: %s %.3f ns ahead of its capture registers, outside %.2f to %.2f ns" \
        [$inst getName] $advance $low $high]
      incr outside
    }
  }
  return $outside
}

# Clock pins over a slew
# The tree's leaf nets can span the middle macro row (run r12: u_input's configuration registers on
# both sides of it, 0.408 ns at the slow corner and 316 ps at the typical corner, against sign-off's
# 150 ps there). Register clock pins over THRESHOLD at the slow corner get a buf_8 of their own,
# shared by the pins of one net within 60 um of each other, so that only a short wire reaches them.
# The typical corner's slews ran 0.64 to 0.78 of the slow corner's in run r12, so 0.16 ns here keeps
# them under 125 ps. Balancing follows, and takes up the delay of these buffers.
proc split_slow_clock_loads {threshold} {
  sta::worst_slack_cmd max
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $threshold} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set added 0
  dict for {net pins} $nets {
    foreach group [pin_groups $pins 60] {
      set worst [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin slew_max}]]
      lassign [group_centre $group] x y
      incr ::clock_pad
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [list $x $y] \
        -buffer_name clock_slew_buffer_$::clock_pad -net_name clock_slew_net_$::clock_pad
      puts [format "Clock slew: %d clock pins of %s behind a buf_8 at (%.1f, %.1f), worst %.3f ns" [llength $group] $net \
        $x $y $worst]
      incr added
    }
  }
  return $added
}
