# Global placement, then scan chains and tie cells by location

source flow/libraries.tcl
read_db build/flow/grid.odb
source flow/constraints.tcl

source flow/preplace.tcl

# Placement
# The router's estimate inflates crowded cells during placement, with a third of each layer held back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Register-file region taken away
if {$region ne "NULL"} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Scan chain elements
# The reset synchronizer's two stages stay together, so that the first stage feeds only the second
# and no chain ends on it.
set block [ord::get_db_block]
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
