# Floorplan: outline from the scan-inserted area, macros in three rows, keep-outs and pins

source flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog build/flow/synth.v
link_design $::env(DESIGN_NAME)

# Synthesis buffers
# ABC's buffers are removed here, and placement repair buffers the nets again where they need it.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Tie cells, at most eight pins each, grouped in netlist order until placement
source flow/ties.tcl
share_ties {*}$::env(TIEHI_CELL_AND_PORT) 0
share_ties {*}$::env(TIELO_CELL_AND_PORT) 0

# Area with scan flip-flops in
# Every flip-flop becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1) in the next stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_dfrb* [$master getName]]} {
    set twin [$db findMaster [string map {_dfrb _sdfrb} [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
puts [format "Cells %.0f um2, scan penalty %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# Outline
# The core was sized at RTL freeze for the starting utilization in the CORE_UTILIZATION sense, at 1.4:1,
# on the row grid, and is kept at that size (CORE_WIDTH, CORE_HEIGHT). The memory-test crossing
# registers added since take it from 56.0% to 56.2% (floorplan log of run r15).
foreach library [$db getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "the core of $core_width x $core_height um is off the row grid"
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "Core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks
# One grid for Metal1 to Metal5 that matches the cells' 0.48 um sites and 3.78 um rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/constraints.tcl
if {![check_setup -verbose]} {
  error "the netlist has unconstrained or unclocked timing"
}

# Macros by name
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_mem_(\w+)\.u_sram$} [$inst getName] -> memory]} {
    dict set macros $memory $inst
  }
}
if {[lsort [dict keys $macros]] ne {h0 h1 l0 l1 p0 p1 w}} {
  error "expected the macros h0 h1 l0 l1 p0 p1 w, found [lsort [dict keys $macros]]"
}
proc macro_size {macro} {
  set master [$macro getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size [dict get $macros w]] wide_width macro_height
lassign [macro_size [dict get $macros l0]] narrow_width

# Macro rows
# The band heights follow the cell areas of the units in each band. The front end, with the
# normalizer's multipliers and the cell accumulator's adders, came out larger than planned, so the
# south band is about 0.9 times the north band (BAND_RATIO).
set band_space [expr {$core_height - 3 * $macro_height}]
set ratio $::env(BAND_RATIO)
set south_band [expr {round($band_space * $ratio / (1 + $ratio) / $row_height) * $row_height}]
set south_row $core_bottom
set middle_row [expr {$core_bottom + $macro_height + $south_band}]
set north_row [expr {$core_top - $macro_height}]
set gap $::env(MACRO_GAP)

# North row: H0 and H1 east-aligned, pins south to the front end and the normalizer
set placements [dict create]
dict set placements h1 [list [expr {$core_right - $wide_width}] $north_row R0]
dict set placements h0 [list [expr {$core_right - 2 * $wide_width - $gap}] $north_row R0]

# Middle row: L0 and L1 pins north, the configuration channel, then W pins south to the columns
dict set placements l0 [list $core_left $middle_row MX]
dict set placements l1 [list [expr {$core_left + $narrow_width + $gap}] $middle_row MX]
set channel_left [expr {$core_left + 2 * $narrow_width + $gap}]
set channel_right [expr {$channel_left + $::env(MACRO_CHANNEL)}]
dict set placements w [list $channel_right $middle_row R0]
set east_gap [expr {$core_right - $channel_right - $wide_width}]
if {$east_gap < 200} {
  error [format "the east gap of the middle row is %.1f um, too narrow for the crossing buses" $east_gap]
}

# South row: P0 and P1 east-aligned, pins north to the partial-sum unit
dict set placements p1 [list [expr {$core_right - $wide_width}] $south_row MX]
dict set placements p0 [list [expr {$core_right - 2 * $wide_width - $gap}] $south_row MX]

dict for {memory placement} $placements {
  lassign $placement x y orientation
  set macro [dict get $macros $memory]
  $macro setOrient $orientation
  $macro setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $macro setPlacementStatus FIRM
  puts [format "Macro %-16s %s at %.2f %.2f" [$macro getName] $orientation $x $y]
}
puts [format "Bands: south %.2f um, north %.2f um; east gap %.2f um" $south_band \
  [expr {$north_row - $middle_row - $macro_height}] $east_gap]

# Macro legality
set core [$block getCoreArea]
set boxes {}
dict for {memory macro} $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MX}} {
    error "[$macro getName] has orientation [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$macro getName] lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$macro getName] overlaps another macro"
    }
  }
  lappend boxes $box
}

# Keep-outs
# Rows within the keep-out of a macro are removed, so no cell abuts a macro and the pins stay reachable.
set keepout $::env(MACRO_KEEPOUT)
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# Narrow gaps between the paired macros take no cells
proc block_gap {left right} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west [$left getBBox]
  set east [$right getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  puts [format "Blockage %.2f um between [$left getName] and [$right getName]" \
    [expr {double([$east xMin] - [$west xMax]) / $dbu}]]
  return $blockage
}
block_gap [dict get $macros h0] [dict get $macros h1]
block_gap [dict get $macros l0] [dict get $macros l1]
block_gap [dict get $macros p0] [dict get $macros p1]

# The configuration channel between L1 and W is kept free for its buses
# A soft blockage keeps global placement out of it while repair can still buffer there.
set channel [block_gap [dict get $macros l1] [dict get $macros w]]
$channel setSoft

# Pins
# West: clock, reset and the pixel input, beside the front end above the middle row.
# East: the level output beside the north band, the detection output beside the south band.
# South: memory test and scan, west of the partial-sum macros.
set middle_top [expr {$middle_row + $macro_height + $keepout}]
set north_bottom [expr {$north_row - $keepout}]
set south_top [expr {$south_row + $macro_height + $keepout}]
set middle_bottom [expr {$middle_row - $keepout}]
set south_east [expr {[lindex [dict get $placements p0] 0] - $keepout}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $middle_top [expr {$core_top - $keepout}]] \
  -pin_names [get_ports {clk rst_n pix_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $middle_top $north_bottom] -pin_names [get_ports lvl_*]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $south_top $middle_bottom] -pin_names [get_ports det_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$core_left + $keepout}] $south_east] \
  -pin_names [get_ports {bist_* scan_* test_mode}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Every port placed
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] is not placed"
  }
}

write_db build/flow/floorplan.odb
