# Repair and detailed placement, timed at the slow and fast corners

source flow/libraries.tcl
read_db build/flow/global.odb
source flow/constraints.tcl
estimate_parasitics -placement

# Port buffers
# scan_en and test_mode are free in the flow constraints, so every input gets its buffer here.
buffer_ports

# Slew, capacitance, fanout and long wires
repair_design
detailed_placement

# Setup
# Hold is repaired once the clock tree exists.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement

# Supplies of the new cells
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid does not reach every cell"
  }
}

# Timing at both corners
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "the placed design has unconstrained or unclocked timing"
}
foreach corner $::env(CORNERS) {
  puts [format "Corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area

write_db build/flow/placed.odb
save_image -width 1600 build/flow/placed.png
