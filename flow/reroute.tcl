# Legalization and global route of the repaired design, and antenna repair

source flow/libraries.tcl
read_db build/flow/grepair.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# SRAM pin diodes and legalization of the repair's cells
# The SRAM pins stand 0.5 um apart in places, with capture registers and memory-test muxes in front
# of them, so legalization spreads their diodes up to about 140 um along the edge. A pin whose diode
# lands over 100 um away, or a gate whose diode lands over 30 um away, gets another.
source flow/macro_diodes.tcl
for {set pass 1} {$pass <= 3} {incr pass} {
  set added [protect_macro_pins 100 30]
  detailed_placement
  if {!$added} {
    break
  }
}
check_placement
global_connect

# Routing resources, as in the first route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -clock Metal3-Metal5

file mkdir build/flow/reports
global_route -verbose -congestion_iterations 30 -congestion_report_file build/flow/reports/groute_repair_congestion.rpt

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
estimate_parasitics -global_routing
report_corners "Repaired"

# Antennas
# Diodes go in where the router's estimate breaks a ratio, with a margin for the detailed route's detours.
repair_antennas -iterations 5 -ratio_margin 20
check_placement
global_connect
estimate_parasitics -global_routing
report_corners "Antennas"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area

write_db build/flow/groute.odb

# Congestion map
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1600 build/flow/groute_congestion.png
