# DEF and netlist of the final database, ahead of the GDS stream

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Blockages and routing obstructions stay in the database alone. The stream has no layer for
# placement blockages and warns about each.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(STREAM_DEF)

# Netlist
# Fill and decap cells have no signal pin, so they are left out of the netlist for simulation and
# timing. Antenna diodes and tie cells stay because they load or drive signal nets.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend supply_only [$master getName]
    }
  }
}
write_verilog -remove_cells $supply_only $::env(STREAM_NETLIST)
puts "[llength [$block getInsts]] instances; the netlist leaves out [join $supply_only { }]"
