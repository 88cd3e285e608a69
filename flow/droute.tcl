# Fill cells, detailed route and the routed database

source flow/libraries.tcl
read_db build/flow/groute.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# Fill
# Decap cells stay out of the fill because they break Metal1 rules beside the routed wires.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed route
file mkdir build/flow/reports
detailed_route -output_drc build/flow/reports/droute_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# Antennas left by the detailed route
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc build/flow/reports/droute_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file build/flow/reports/droute_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db build/flow/routed.odb
