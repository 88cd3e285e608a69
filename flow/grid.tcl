# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 straps over the SRAMs

source flow/libraries.tcl
read_db build/flow/scan.odb
source flow/constraints.tcl

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The TopMetal1 straps run north and south at 75.6 um, two to each 150 um pitch of the chip's TopMetal2
# straps above, and the rails join them through via stacks. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(GRID_TOP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(GRID_TOP_LAYER) -width 2.2 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers [list Metal1 $::env(GRID_TOP_LAYER)]

# SRAMs
# Their supply pins run north and south on Metal4, VDD! only along the 39 um next to the signal pins.
# Metal5 straps at a 10 um pitch cross each pin at least three times and join the TopMetal1 straps.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $::env(GRID_TOP_LAYER)]

pdngen

# Every supply pin on its net, and every net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "the $net grid is not connected"
  }
}

write_db build/flow/grid.odb
