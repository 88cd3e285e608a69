# Cells placed before global placement: SRAM capture registers, the memory-test crossing register,
# and the register-file region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free slots in the rows
# Each row keeps a list of taken intervals in database units. A cell goes to the free site nearest
# its target point, searched over the rows given, and is fixed there.
set ::taken {}
proc row_free {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $::taken $row]} {
    foreach interval [dict get $::taken $row] {
      lassign $interval low high
      if {$x < $high && $low < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

proc place_near {inst rows target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
    set row_y [expr {[$box yMin] + $height / 2}]
    set distance_y [expr {abs($row_y - $target_y)}]
    if {$best ne {} && $distance_y >= [lindex $best 0]} {
      continue
    }
    for {set step 0} {$step < 400} {incr step} {
      set found {}
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {[row_free $row $x $width]} {
          set found $x
          break
        }
      }
      if {$found ne {}} {
        set cost [expr {abs($found + $width / 2 - $target_x) + $distance_y}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $row $found]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site near ([expr {$target_x / $::dbu}], [expr {$target_y / $::dbu}]) for [$inst getName]"
  }
  lassign $best cost row x
  dict lappend ::taken $row [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [expr {double($cost) / $::dbu}]
}

# Rows facing an edge: the N nearest rows below (side -1) or above (side 1) a y that cover at least half
# of x low to high
proc facing_rows {edge_y side count low high} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {min([$box xMax], $high) - max([$box xMin], $low) < ($high - $low) / 2} {
      continue
    }
    if {$side < 0 && [$box yMax] <= $edge_y} {
      lappend rows [list [expr {$edge_y - [$box yMax]}] $row]
    } elseif {$side > 0 && [$box yMin] >= $edge_y} {
      lappend rows [list [expr {[$box yMin] - $edge_y}] $row]
    }
  }
  set distances [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]]
  set nearest [lrange $distances 0 [expr {$count - 1}]]
  set chosen {}
  foreach entry $rows {
    if {[lindex $entry 0] in $nearest} {
      lappend chosen [lindex $entry 1]
    }
  }
  return $chosen
}

# SRAM capture registers
# Each macro's capture clock gate goes beside its middle read-data pin, and each capture register beside
# the read-data pin that it samples, in the rows along the macro's pin edge. The read-data pins then drive a few tens
# of microns, and the registers drive the long wires through repair buffers.
set capture_distance 0.0
foreach memory {h0 h1 l0 l1 p0 p1 w} {
  set macro [$block findInst "u_mem_$memory.u_sram"]
  if {$macro eq "NULL"} {
    error "no macro u_mem_$memory.u_sram"
  }
  set outline [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$macro getName]/[[$iterm getMTerm] getName] is not connected"
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
          lappend pins [list $x $y $inst]
        }
      }
    }
  }
  set width [expr {$memory in {l0 l1} ? 32 : 64}]
  if {[llength $pins] != $width} {
    error "[$macro getName]: [llength $pins] capture registers on its read-data pins, expected $width"
  }
  set edge_y [expr {[lindex $pins 0 1] < ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMin] : [$outline yMax]}]
  set side [expr {$edge_y == [$outline yMin] ? -1 : 1}]
  set rows [facing_rows $edge_y $side 6 [expr {[$outline xMin] - 40 * $dbu}] [expr {[$outline xMax] + 40 * $dbu}]]
  set pins [lsort -integer -index 0 $pins]
  set gate [$block findInst "u_mem_$memory.u_capture_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no capture clock gate u_mem_$memory.u_capture_gate.u_cell"
  }
  lassign [lindex $pins [expr {$width / 2}]] x y
  set capture_distance [expr {max($capture_distance, [place_near $gate $rows $x $y])}]
  foreach pin $pins {
    lassign $pin x y inst
    set capture_distance [expr {max($capture_distance, [place_near $inst $rows $x $y])}]
  }
}
puts [format "Capture registers and gates placed, at most %.1f um from their read-data pins" $capture_distance]

# Memory-test crossing register
# The northern macros' read data is selected in the north band and registered at the north mouth of
# the east gap, so its 64 nets cross the middle row on a straight route.
set wide [$block findInst u_mem_w.u_sram]
set gap_left [[$wide getBBox] xMax]
set gap_right [[$block getCoreArea] xMax]
set gap_top [[$wide getBBox] yMax]
set crossing {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bist\.north_crossing\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    lappend crossing [list $bit $inst]
  }
}
if {[llength $crossing] != 64} {
  error "expected 64 registers u_bist.north_crossing, found [llength $crossing]"
}
set rows [facing_rows $gap_top 1 8 $gap_left $gap_right]
set crossing_distance 0.0
foreach entry [lsort -integer -index 0 $crossing] {
  set distance [place_near [lindex $entry 1] $rows [expr {($gap_left + $gap_right) / 2}] $gap_top]
  set crossing_distance [expr {max($crossing_distance, $distance)}]
}
puts [format "Crossing register placed, at most %.1f um from the middle of the gap's north mouth" $crossing_distance]

# Register-file region
# With RF_REGION set, the register file, the four columns, the weight register and the logic between
# them are placed in one region of the south band under W during global placement, and the region is
# taken away after it. Run r11 tried it: the placed wire grew by 22% and the global route overflowed
# (8,078 edges, mostly along the middle macro row), so it is off.
set region NULL
if {!$::env(RF_REGION)} {
  return
}
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_register_file\.|gen_column\\?\[\d\\?\]\.|u_scheduler\.(weight\\?\[|u_weight_gate\.))} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match {sg13g2_slgcp*} [$master getName]]
    && ![string match {sg13g2_tie*} [$master getName]]}]
}

# Read logic, forward from the register file's outputs to the next registers
set frontier {}
dict for {name inst} $members {
  set output [$inst findITerm Q]
  if {[string match u_register_file.* $name] && $output ne "NULL"} {
    lappend frontier [$output getNet]
  }
}
set visited {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![combinational $inst] || [dict exists $members [$inst getName]]} {
      continue
    }
    dict set members [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Column logic, backward from the columns' register inputs to the previous registers
set frontier {}
dict for {name inst} $members {
  if {[string match gen_column* $name] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
set visited {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![combinational $inst] || [dict exists $members [$inst getName]]} {
    continue
  }
  dict set members [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      lappend frontier [$iterm getNet]
    }
  }
}

set member_area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set south [$block findInst u_mem_p0.u_sram]
set region_box [list [expr {[[$wide getBBox] xMin] - round($::env(RF_REGION_WEST) * $dbu)}] \
  [expr {[[$south getBBox] yMax] + $keepout + round($::env(RF_REGION_SOUTH_GAP) * $dbu)}] \
  [expr {[[$wide getBBox] xMax] + round($::env(RF_REGION_EAST) * $dbu)}] \
  [expr {[[$wide getBBox] yMin] - $keepout}]]
lassign $region_box low_x low_y high_x high_y
set region_area [expr {double($high_x - $low_x) * ($high_y - $low_y) / $dbu / $dbu}]
puts [format "Register-file region %.1f %.1f %.1f %.1f um: %d cells, %.0f um2 of %.0f um2 (%.1f%%)" \
  [expr {$low_x / double($dbu)}] [expr {$low_y / double($dbu)}] [expr {$high_x / double($dbu)}] \
  [expr {$high_y / double($dbu)}] [dict size $members] $member_area $region_area [expr {100 * $member_area / $region_area}]]
set region [odb::dbRegion_create $block register_file]
odb::dbBox_create $region {*}$region_box
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region register_file]
dict for {name inst} $members {
  $group addInst $inst
}
