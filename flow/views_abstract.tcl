# LEF abstract of the block

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The clock input is written as USE CLOCK, from the net that the clock tree step marked.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
set lef [open $::env(VIEW_LEF)]
set text [read $lef]
close $lef

# Obstructions
# The bloated obstructions end at the outermost shape, which leaves a strip along the north edge open.
# Every layer up to the grid's top layer is blocked over the whole outline instead. TopMetal2 stays free
# for the chip.
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set top [[[ord::get_db_tech] findLayer $::env(GRID_TOP_LAYER)] getRoutingLevel]
set obstructions "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
    append obstructions "    LAYER [$layer getName] ;\n      RECT  $outline ;\n"
  }
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
  error "$::env(VIEW_LEF) has no OBS section"
}
set lef [open $::env(VIEW_LEF) w]
puts -nonewline $lef $text
close $lef

# The chip feeds the block over its TopMetal1 straps, so both supplies must be pins there.
foreach net {VDD VSS} {
  if {![regexp "\n *PIN $net\n.*?\n *END $net\n" $text pin]} {
    error "$::env(VIEW_LEF) has no pin $net"
  }
  set straps [regexp -all {RECT} [lindex [regexp -inline {LAYER TopMetal1 ;[^L]*} $pin] 0]]
  if {!$straps} {
    error "$::env(VIEW_LEF) has no TopMetal1 shape on $net"
  }
  puts "$net: $straps TopMetal1 straps in the abstract"
}
