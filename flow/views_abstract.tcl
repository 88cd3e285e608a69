# LEF abstract of the block

read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The chip feeds the block over its TopMetal1 straps, so both supplies must be pins there.
set lef [open $::env(VIEW_LEF)]
set text [read $lef]
close $lef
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
