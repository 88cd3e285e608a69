# Buffers for nets across the middle macro row

proc middle_row {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_mem_(l1|w)\.u_sram$} [$inst getName] -> memory]} {
      set box($memory) [$inst getBBox]
    }
  }
  if {![info exists box(l1)] || ![info exists box(w)]} {
    error "macros L1 and W not found"
  }
  set core [$block getCoreArea]
  set gaps [list [list [$box(l1) xMax] [$box(w) xMin]] [list [$box(w) xMax] [$core xMax]]]
  return [list [$box(w) yMin] [$box(w) yMax] $gaps]
}

# Extra wire for a route from x_from to x_to through a gap, and the gap's crossing point
proc gap_detour {x_from x_to gap margin} {
  lassign $gap left right
  set low [expr {$left + $margin}]
  set high [expr {$right - $margin}]
  set middle [expr {($x_from + $x_to) / 2}]
  set cross [expr {min(max($middle, $low), $high)}]
  set detour [expr {abs($x_from - $cross) + abs($x_to - $cross) - abs($x_from - $x_to)}]
  return [list $detour $cross]
}

proc buffer_crossings {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [middle_row] row_bottom row_top gaps
  set row_middle [expr {($row_bottom + $row_top) / 2}]
  set margin [expr {15 * $units}]
  set tolerance [expr {20 * $units}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
          set clocked 1
        }
      }
    }
    if {$driver eq "NULL" || $clocked || ![llength $loads]} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    if {$driver_y < $row_bottom} {
      set far_side north
    } elseif {$driver_y > $row_top} {
      set far_side south
    } else {
      continue
    }

    # Loads beyond the row
    set far {}
    set sum_x 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      if {($far_side eq "north" && $y > $row_top) || ($far_side eq "south" && $y < $row_bottom)} {
        lappend far $iterm
        incr sum_x $x
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_x [expr {$sum_x / [llength $far]}]

    # Cheapest gap
    set best {}
    foreach gap $gaps {
      set option [gap_detour $driver_x $far_x $gap $margin]
      if {![llength $best] || [lindex $option 0] < [lindex $best 0]} {
        set best $option
      }
    }
    lassign $best detour cross
    if {$detour < $tolerance} {
      continue
    }
    set pins [lmap iterm $far {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    if {"NULL" in $pins} {
      error "a load pin of [$net getName] is not found by name"
    }
    incr added
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [expr {double($cross) / $units}] [expr {double($row_middle) / $units}]] \
      -buffer_name crossing_buffer_$added -net_name crossing_net_$added
  }
  return $added
}
