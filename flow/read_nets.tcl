# Register-file read-port nets: from a storage or read-address register up to the operand registers

proc read_port_nets {} {
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_register_file\.(gen_slice.*stored|entry_select|quad_select)} [$inst getName]]} {
      lappend frontier [[$inst findITerm Q] getNet]
    }
  }
  set nets {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Half perimeter of a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

# Long read-port nets split
# repair_design's wire-length limit holds each wire from the driver to a load, while the specification
# limits a net's whole routed wire. A read-port net whose pins span more than the limit has its loads
# cut in two along the longer side, and the half away from the driver gets a buffer at its centre, or
# half way to it when it lies far from the driver. A two-pin net gets one half way over 1.6 times the
# limit.
proc split_read_nets {limit} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set long {}
    dict for {name net} [read_port_nets] {
      set span [net_span $net]
      if {($span > $limit && [$net getITermCount] > 2) || $span > 1.6 * $limit} {
        lappend long $net
      }
    }
    puts [format "Read-port nets spanning over %.0f um, round %d: %d" $limit $round [llength $long]]
    if {![llength $long]} {
      break
    }
    foreach net $long {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $iterm]
        }
      }
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set first [lrange $loads 0 [expr {$half - 1}]]
      set second [lrange $loads $half end]
      set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
      set far [expr {abs([lindex $first 0 $axis] - $driver_position) > abs([lindex $second end $axis] - $driver_position) ? $first : $second}]
      if {[llength $loads] == 1} {
        set far $loads
      }
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $far {
        lassign $load x y iterm
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} {
          error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {double($sum_x) / [llength $far]}]
      set y [expr {double($sum_y) / [llength $far]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit * $units / 2} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      incr added
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name read_split_$added -net_name read_split_net_$added
    }
  }
  return $added
}
