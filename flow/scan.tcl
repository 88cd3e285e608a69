# Scan flip-flops: each flip-flop becomes its scan twin before the grid is built
# scan_replace crashes on this kit once the grid exists and leaves the scan pins open, so the swap is made
# in the database. SCD holds the flip-flop's own Q until the chains are stitched after global placement.

source flow/libraries.tcl
read_db build/flow/floorplan.odb
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![string match sg13g2_dfrb* $master_name]} {
    continue
  }
  set name [$flop getName]
  set scan [odb::dbInst_create $block [$db findMaster [string map {_dfrb _sdfrb} $master_name]] "${name}_scan"]
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_q"]
  }
  [$scan findITerm SCD] connect [$output getNet]
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan rename $name
  incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops"

# No register without scan, macros aside
set plain 0
foreach register [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $register] getMaster] isBlock] && ![string match sg13g2_sdf* [get_property $register ref_name]]} {
    puts "Not a scan flip-flop: [get_full_name $register] ([get_property $register ref_name])"
    incr plain
  }
}
if {$plain} {
  error "$plain registers are not scan flip-flops"
}

write_db build/flow/scan.odb
