# Global route of the placed design, for the overflow map of the crossings between the bands

source flow/libraries.tcl
read_db build/flow/placed.odb
source flow/constraints.tcl

# Routing resources
# Metal2 keeps room for pin access, the upper layers a small margin for the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file mkdir build/flow/reports
global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file build/flow/reports/congestion.rpt

# Timing with global-route parasitics
proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}
estimate_parasitics -global_routing
report_corners "Global route"

# Repair on routed parasitics
# Placement estimates miss the detours of the nets between the bands, so slew, load and
# setup are repaired again here and the changed nets routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners "Repaired"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3

write_db build/flow/congestion.odb

# Congestion map
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1600 build/flow/congestion.png
