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
# Each macro's clock leads its capture registers by LOW to HIGH. Padding can move the capture
# registers later than the macro's clock pin: a macro that leads by more than HIGH gets buffers in
# front of its clock pin. Padding can also move the macro's clock later than its capture registers,
# whose clock gate sits on another branch (run r14: L1 0.138 ns on the final extraction, its clock
# behind clkbuf_leaf_7_clk 0.511 ns later than on the routed database, its capture gate behind
# clkbuf_leaf_5_clk 0.291 ns later): a macro that leads by
# less than LOW gets buffers in front of its capture gate, while the registers below that gate stay
# ahead of the latest register. Buffers go in one at a time, each measured, until the advance is
# within 0.03 ns of MIDDLE: stacked at one pin a buf_8 gave 0.065 ns where a padded subtree gives
# about 0.11 ns (r14's final database, on estimates). Returns the number of buffers.
proc sram_advance {memory} {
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
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$capture - [late_arrival [sta::find_pin "$memory.u_sram/A_CLK"]]}]
}

proc restore_sram_advance {low high middle} {
  set block [ord::get_db_block]
  lassign [register_skew] earliest latest
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(u_mem_\w+)\.u_sram$} [$inst getName] -> memory]} {
      continue
    }
    set advance [sram_advance $memory]
    set before $advance
    set count 0
    if {$advance > $high} {
      set pins [list [sta::find_pin "[$inst getName]/A_CLK"]]
      set where "its clock"
      set limit {}
    } elseif {$advance < $low} {
      set gate [$block findInst "$memory.u_capture_gate.u_cell"]
      if {$gate eq "NULL"} {
        error "no capture clock gate found for [$inst getName]"
      }
      set below [registers_below $gate]
      foreach register [$block getInsts] {
        if {[is_register $register] && [string match "$memory.read_data*" [$register getName]]
            && ![dict exists $below [$register getName]]} {
          error "capture register [$register getName] is not below [$gate getName]"
        }
      }
      set pins [list [sta::find_pin "[$gate getName]/CLK"]]
      set where "its capture gate"
      set limit $latest
    } else {
      continue
    }
    lassign [pin_location [lindex $pins 0]] x y
    set step 0
    while {$count < 8 && abs($advance - $middle) > 0.03} {
      if {$limit ne {} && [tcl::mathfunc::max {*}[dict values [registers_below $gate]]] + $step > $limit + 0.02} {
        puts [format "Clock balance: no room below the latest register (%.3f ns) for another buffer at %s" $limit \
          [$gate getName]]
        break
      }
      incr ::clock_pad
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_pad_$::clock_pad -net_name clock_pad_net_$::clock_pad
      incr count
      incr added
      set next [sram_advance $memory]
      set step [expr {abs($next - $advance)}]
      set advance $next
      if {($where eq "its clock" && $advance < $middle) || ($where ne "its clock" && $advance > $middle)} {
        break
      }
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
