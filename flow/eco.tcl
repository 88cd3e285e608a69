# Closing ECO on the routed database: timing on extracted parasitics, repair of what misses, incremental route

source flow/libraries.tcl
read_db build/flow/routed.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir build/flow/eco
  write_spef build/flow/eco/extracted.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner build/flow/eco/extracted.spef
  }
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Pins and places of a net's cells, to find the nets that the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

extract
report_corners "Routed"
set setup_slack [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack -corner $corner -max}]]
set hold_slack [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack -corner $corner -min}]]

# Repair round
# Only new and resized cells may move: every other cell is locked during legalization.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_signature $net]
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.02
  }
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "ECO: $touched nets to route again"
  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    error "the ECO route breaks antenna rules"
  }
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }
  extract
  report_corners "ECO"
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area

# SRAM read paths, from each macro's clock to its capture registers
foreach memory {h0 h1 l0 l1 p0 p1 w} {
  report_checks -path_delay max -corner slow -from [get_pins u_mem_$memory.u_sram/A_CLK] -format end
}

write_db build/flow/final.odb
gui::set_display_controls "Nets/*" visible false
save_image -width 1600 build/flow/final.png
