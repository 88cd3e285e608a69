# Global placement, then scan chains and tie cells by location

source flow/libraries.tcl
read_db build/flow/grid.odb
source flow/constraints.tcl

# Bands
# The middle macro row blocks Metal1 to Metal4, so a net between cells on both sides of it is routed
# around the row, through the channel or the east gap. Each cell therefore gets a band: the front end
# north of the middle row, the register file, columns and partial sums south of it. Synthesis leaves
# only the registers with their unit's name, so every other cell joins the band of the nearest
# registers through its nets, and the few that reach none go south.
set block [ord::get_db_block]
set bands {
  north {u_reset_sync u_input u_rescaler u_level_output u_gradient u_cell_accumulator u_ring_port
         u_normalizer u_mem_l0 u_mem_l1 u_mem_h0 u_mem_h1}
  south {u_bist u_register_file gen_column u_scheduler u_partial_sums u_record_fifo u_detection_output
         u_mem_w u_mem_p0 u_mem_p1}
}
set band_of {}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] {.[\\}] 0]
  dict for {band units} $bands {
    if {$unit in $units} {
      dict set band_of [$inst getName] $band
      lappend queue $inst
    }
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set band [dict get $band_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $band_of [$neighbour getName]] && ![[$neighbour getMaster] isBlock]} {
        dict set band_of [$neighbour getName] $band
        lappend queue $neighbour
      }
    }
  }
}

# Placement
# The router's estimate inflates crowded cells during placement, with a third of each layer held back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Cells on the wrong side of the middle row
# The placer counts a net across the middle row at its straight length. Cells that it left beside the
# row's macros on the far side from their band are mirrored across the row, so their distance to the
# row is kept, and legalized later with the rest. Cells in the channel and the east gap stay.
set low [[$block findInst u_mem_l0.u_sram] getBBox]
set spans [list [list [$low xMin] [[[$block findInst u_mem_l1.u_sram] getBBox] xMax]] \
  [list [[[$block findInst u_mem_w.u_sram] getBBox] xMin] [[[$block findInst u_mem_w.u_sram] getBBox] xMax]]]
set core [$block getCoreArea]
set moved {north 0 south 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set band [expr {[dict exists $band_of [$inst getName]] ? [dict get $band_of [$inst getName]] : "south"}]
  lassign [$inst getLocation] x y
  set center [expr {$x + [$master getWidth] / 2}]
  set beside 0
  foreach span $spans {
    if {$center >= [lindex $span 0] && $center <= [lindex $span 1]} {
      set beside 1
    }
  }
  if {!$beside} {
    continue
  }
  if {$band eq "north" && $y + [$master getHeight] <= [$low yMin]} {
    set y [expr {min([$low yMax] + [$low yMin] - $y - [$master getHeight], [$core yMax] - [$master getHeight])}]
  } elseif {$band eq "south" && $y >= [$low yMax]} {
    set y [expr {max([$low yMin] - ($y - [$low yMax]) - [$master getHeight], [$core yMin])}]
  } else {
    continue
  }
  $inst setLocation $x $y
  dict incr moved $band
}
puts "Moved across the middle row: [dict get $moved north] cells north, [dict get $moved south] cells south"

# Scan chain elements
# The reset synchronizer's two stages stay together, so that the first stage feeds only the second
# and no chain ends on it.
set synchronizer_inputs [[[$block findBTerm rst_n] getNet] getITerms]
set first_stages {}
foreach iterm $synchronizer_inputs {
  if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    lappend first_stages [$iterm getInst]
  }
}
set second_stages {}
foreach first $first_stages {
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      dict set second_stages $first [$iterm getInst]
    }
  }
}
if {[llength $first_stages] == 0 || [dict size $second_stages] != [llength $first_stages]} {
  error "the reset synchronizer was not found from rst_n"
}
set elements {}
foreach flop [$block getInsts] {
  if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || $flop in [dict values $second_stages]} {
    continue
  }
  lassign [$flop getLocation] x y
  set members [list $flop]
  if {[dict exists $second_stages $flop]} {
    lappend members [dict get $second_stages $flop]
  }
  lappend elements [list $x $y $members]
}

# Chains by location
# The flip-flops are dealt into equal vertical strips, one chain each. A chain runs north through the
# west half of its strip and back south through the east half, so both of its ends lie near the south
# edge with the scan pins.
set chains $::env(SCAN_CHAINS)
set elements [lsort -integer -index 0 $elements]
set per_chain [expr {double([llength $elements]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $elements [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  set flops {}
  foreach element $order {
    lappend flops {*}[lindex $element 2]
  }
  if {[llength $flops] > $::env(SCAN_CHAIN_MAX_LENGTH)} {
    error "scan chain $chain holds [llength $flops] flip-flops"
  }

  # scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set shift_input [$flop findITerm SCD]
    $shift_input disconnect
    $shift_input connect $net
    set net [[$flop findITerm Q] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
  puts "Scan chain $chain: [llength $flops] flip-flops"
}

# Tie cells regrouped by location
source flow/ties.tcl
share_ties {*}$::env(TIEHI_CELL_AND_PORT) 1
share_ties {*}$::env(TIELO_CELL_AND_PORT) 1

write_db build/flow/global.odb
