# Placed and routed block of rf_net_length_long.v, written as placed.odb and routed.odb in $RF_CASE_DIR

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(RF_CASE_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog [file join [file dirname [info script]] rf_net_length_long.v]
link_design hog_engine

# Operand registers, 4 columns x 32 bits, on one scan chain ahead of the register file
set block [ord::get_db_block]
set flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set clock [$block findNet clk]
set high [$block findNet high]
set scan_enable [$block findNet scan_en]
set read [$block findNet read_data_buffered]
set shift [$block findNet scan_in]
set operands {}
for {set column 0} {$column < 4} {incr column} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set inst [odb::dbInst_create $block $flop "gen_column\\\[$column\\\].u_column.operand\\\[$bit\\\]\$_DFF_P_"]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm D] connect $read
    [$inst findITerm SCD] connect $shift
    set shift [odb::dbNet_create $block "operand_q_${column}_$bit"]
    [$inst findITerm Q] connect $shift
    lappend operands $inst
  }
}
[[lindex $operands end] findITerm Q] connect [$block findNet shift_in]
odb::dbNet_destroy $shift

# Floorplan
initialize_floorplan -die_area {0 0 520 80} -core_area {5 5 515 75} -site CoreSite
source $platform/make_tracks.tcl
foreach {name y} {clk 20 scan_en 24 write_data 28 read_select 32 scan_out 36} {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.6 0.3} -force_to_die_boundary
}
place_pin -pin_name scan_in -layer Metal2 -location {340 0} -pin_size {0.3 0.6} -force_to_die_boundary

# Register file at the west edge, operand registers in eight columns from x = 340 um
proc put {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
set index 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $operands $inst] < 0} {
    put $inst [expr {10 + 20 * ($index % 3)}] [expr {20 + 3.78 * ($index / 3)}]
    incr index
  }
}
set index 0
foreach inst $operands {
  put $inst [expr {340 + 20 * ($index / 16)}] [expr {10 + 3.78 * ($index % 16)}]
  incr index
}
detailed_placement
check_placement
write_db $out/placed.odb

# Routing
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -verbose 0
write_db $out/routed.odb
