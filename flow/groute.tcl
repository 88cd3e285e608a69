# Global route, repair on its parasitics, antenna repair

source flow/libraries.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/rebuffer.tcl

# Routing resources
# Metal2 keeps room for pin access and the upper layers a small margin for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -clock Metal3-Metal5

file mkdir build/flow/reports
global_route -verbose -congestion_iterations 30 -congestion_report_file build/flow/reports/groute_congestion.rpt

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
estimate_parasitics -global_routing
report_corners "Global route"

# Repair on routed parasitics
# Setup only: hold was met after the tree, and the few hold misses that routing adds are repaired
# on extracted parasitics in the closing ECO. The repaired cells are legalized and the design routed
# again in a session of its own, because in this session the router follows every cell that
# legalization moves, and that had not ended after 15 minutes.
repair_design
repair_timing -setup -setup_margin 0.1
remove_rebuffer_chains "Global route" 0.1

# Hold
# Hold buffers go in ahead of the detailed route, so that the closing ECO has few cells to add.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
write_db build/flow/grepair.odb
