# Netlists of the final database, with and without the physical-only cells

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Physical-only cells
# Fill, decap, tap and antenna cells hold no logic. The antenna diode has a signal pin, so these cells
# are found by their LEF class, and by having no signal pin for kits that class a decap as CORE.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master getType] in $physical_types || (!$signal_pins && ![$master isBlock])} {
      lappend physical_only [$master getName]
    }
  }
}

# Count by master
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical_only} {
    dict incr counts $name
  }
}
set left_out 0
dict for {name count} $counts {
  puts [format "%-24s %8d physical-only" $name $count]
  incr left_out $count
}

write_verilog $::env(VIEW_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)
puts "[llength [$block getInsts]] instances in $::env(VIEW_PHYSICAL_NETLIST),\
  [expr {[llength [$block getInsts]] - $left_out}] in $::env(VIEW_NETLIST)"
