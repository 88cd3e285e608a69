# Repair and detailed placement, timed at the slow and fast corners

source flow/libraries.tcl
read_db build/flow/global.odb
source flow/constraints.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer between it and the logic. buffer_ports passes over inputs under
# case analysis in some mode, so those get theirs by insert_buffer, at the core's edge beside the pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($units)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($units)}]
  incr port_buffer
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffer -net_name port_net_$port_buffer
}
puts "Port buffers placed by insert_buffer: $port_buffer"

# Register-file read-port nets
# The specification limits each net from a storage or read-address register to the operand registers
# to 250 um of routed wire. These nets are found by tracing forward through the read logic, and are
# buffered first at a tighter length while every other net is held.
source flow/read_nets.tcl
set read_nets [read_port_nets]
puts "Register-file read-port nets: [dict size $read_nets]"
set held {}
foreach net [$block getNets] {
  if {![dict exists $read_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -max_wire_length 120
puts "Read-port net buffers for their whole length: [split_read_nets 125]"
foreach net $held {
  $net setDoNotTouch 0
}

# Nets across the middle macro row
# Wires pass the row only through the channel between L1 and W and through the east gap, while the
# placement estimate runs straight over the macros. Loads on the far side of the row from their
# driver get a buffer in the gap that adds the least detour, so that the estimates from here on
# follow the route. A net that already runs through a gap is left alone.
source flow/crossings.tcl
puts "Crossing buffers in the gaps of the middle row: [buffer_crossings]"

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
