# Repair and detailed placement, timed at the slow and fast corners

source flow/libraries.tcl
read_db build/flow/global.odb
source flow/constraints.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Register-file read-port nets
# The specification limits each net from a storage or read-address register to the operand registers
# to 250 um of routed wire. These nets are found by tracing forward through the read logic, and are
# buffered first at a tighter length while every other net is held.
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^u_register_file\.(gen_slice.*stored|entry_select|quad_select)} [$inst getName]]} {
    lappend frontier [[$inst findITerm Q] getNet]
  }
}
set read_nets {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $read_nets [$net getName]]} {
    continue
  }
  dict set read_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "Register-file read-port nets: [dict size $read_nets]"
set held {}
foreach net [$block getNets] {
  if {![dict exists $read_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -max_wire_length 120
foreach net $held {
  $net setDoNotTouch 0
}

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
