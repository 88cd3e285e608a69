# Clock tree for clk, a branch for each group of SRAMs, then setup and hold repair

source flow/libraries.tcl
source flow/branches.tcl
read_db build/flow/placed.odb
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Branch groups, read while the gates and registers still hang on the port's net
set branches [branch_groups]
foreach group $branches {
  lassign $group name memories gates registers
  puts "$name: [join $memories {, }], [llength $gates] clock gates, [llength $registers] ungated registers"
}

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers. Their clock pins are taken off here
# and joined to their branch at a point that is earlier by the planned advance.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    dict set srams $inst [$pin getNet]
    $pin disconnect
  }
}

# Tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks. The tree's
# nets get no wider spacing rule, because the incremental global route during repair stops on them
# with an edge usage underflow (GRT-0229).
# buf_16 among the tree's buffers and a buffer every 200 um take the insertion delay towards the planned
# 3 ns: on run r19's placement the registers' arrivals after the tree fell from 3.140 to 3.807 ns to
# 2.460 to 2.874 ns, with 32 padded leaves in place of 515.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Clock nets over the fanout limit
# The tree builder leaves some small gated trees with one buffer for 16 registers. Their loads are
# split by position into groups of at most eight, each behind a buffer at the group's centre.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getITermCount] <= 9} {
    continue
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "NULL" || ![sta::is_clock $pin]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$net getName]_split_$group"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_buffer"]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  incr split
}
global_connect
detailed_placement
puts "Clock nets split under the fanout limit: $split"
estimate_parasitics -placement

# Latest arrival at a pin, named exactly, at the slow corner, in ns
proc arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at $name"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Mean arrival at the read-data capture registers of one SRAM wrapper
proc capture_arrival {wrapper} {
  set total 0.0
  set count 0
  set pattern "^[string map {. \\.} $wrapper]"
  append pattern {\.read_data\\?\[}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set total [expr {$total + [arrival "[$inst getName]/CLK"]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no capture registers found for $wrapper"
  }
  return [expr {$total / $count}]
}

# Whether a buffer's input comes from the clock port through buffers only
proc ungated {inst} {
  while {1} {
    set driver {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [expr {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0}]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Tap points: outputs of the tree's buffers ahead of every clock gate, with room for one more load
# under the fanout limit of 8
set taps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![sta::is_clock [sta::find_pin "[$inst getName]/X"]]
      || ![ungated $inst]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] > 8} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend taps [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
}
puts "Clock tree: [llength $taps] buffered nets"

# Branches
# The gates and ungated registers of each group move from the built tree to a branch of their own, at
# the arrivals that the tree gave them. Capture and functional launching registers then share every
# clock buffer down to the branch, and only the memory test's registers, which launch into two to
# seven macros, stay on the main tree.
set branch_nets {}
foreach group $branches {
  set fed [build_branch $group $taps]
  set taps [lsearch -all -inline -not -index 0 $taps $fed]
  foreach memory [lindex $group 1] {
    dict set branch_nets $memory [lindex $group 0]
  }
}
detailed_placement
estimate_parasitics -placement

# Wide leaf nets
# Below the clock gates the tree builder leaves leaf nets whose registers spread far wider than the
# cluster diameter, and after routing the clock pins of those that reach across a macro row need slew
# buffers (20 in runs r14 to r19, on u_input's weight and configuration gates and on the ungated tree).
# After run r19's tree 249 register leaf nets spread over 150 um (x + y), 172 of them in the register
# file, and 10 of them overlap an SRAM. Each leaf net that spreads over 150 um and overlaps an SRAM is
# cut in two by position along its wider side. A net that runs through a channel between SRAMs without
# overlapping one (clknet_6_30_0_clk_regs, 393 um, between L1 and W) is not cut: with every net over
# 300 um cut as well, copies for the register file's bank gates found no free site near their
# registers and stood up to 292 um from them. The far half gets a copy of the driving buffer on the
# same input net, so that no level is added; where that input net already carries eight loads, each
# half gets a buf_8 of its own below the driver, and the skew pads below balance the level.

# legalize_only NAMES: detailed placement that moves only the named cells. Every other placed cell is
# locked around it. Run r20 cut all 249 wide leaf nets and legalized the 400 or so new buffers among
# the rest: register-file logic moved up to 138 um, and 19 read-port nets came out over 250 um after
# routing.
proc legalize_only {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Whether a box (database units) overlaps an SRAM's outline
proc crosses_macro {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        return 1
      }
    }
  }
  return 0
}
proc leaf_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc leaf_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return {0 0}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}
proc wide_leaves {limit} {
  set wide {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    lassign [leaf_spread $net] dx dy
    if {$registers > 0 && $dx + $dy > $limit && [crosses_macro {*}[leaf_box $net]]} {
      lappend wide $net
    }
  }
  return $wide
}
set wide_limit 150
set leaf_buffers {}
set wide_split 0
set wide_kept 0
for {set round 1} {$round <= 3} {incr round} {
  set wide [wide_leaves $wide_limit]
  puts "Wide leaf nets, round $round: [llength $wide] over $wide_limit um across an SRAM"
  set cut 0
  foreach net $wide {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      error "wide leaf net [$net getName]: driver [$driver getName] has no input net"
    }
    set fanout 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
      }
    }
    lassign [leaf_spread $net] dx dy
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set name [$net getName]
    if {$fanout < 8} {
      # A copy of the driver on its own input net drives the far half
      incr wide_split
      set copy [odb::dbInst_create [ord::get_db_block] [$driver getMaster] "${name}_w${round}_far_buffer"]
      set output [odb::dbNet_create [ord::get_db_block] "${name}_w${round}_far"]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      if {$copy eq "NULL" || $output eq "NULL"} {
        error "wide leaf net $name: name of its copy already taken"
      }
      set halves [list [lrange $loads 0 [expr {$half - 1}]] $driver {} [lrange $loads $half end] $copy $output]
    } else {
      # The driver's input net is full: a buf_8 for each half, one level more
      incr wide_kept
      set halves {}
      foreach side {near far} members [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] "${name}_w${round}_${side}_buffer"]
        set output [odb::dbNet_create [ord::get_db_block] "${name}_w${round}_${side}"]
        if {$buffer eq "NULL" || $output eq "NULL"} {
          error "wide leaf net $name: name of its $side buffer already taken"
        }
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lappend halves $members $buffer $output
      }
    }
    foreach {members inst output} $halves {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        if {$output ne {}} {
          $iterm disconnect
          $iterm connect $output
        }
        incr sum_x $x
        incr sum_y $y
      }
      # At the load nearest the half's centre, which lies in a row and not inside a macro
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      set nearest {}
      foreach member $members {
        lassign $member x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $x $y]
        }
      }
      $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
      $inst setPlacementStatus PLACED
      dict set leaf_buffers [$inst getName] 1
    }
    incr cut
  }
  puts "Wide leaf nets, round $round: $cut cut in two, $wide_split by a copy of the driver and $wide_kept by a level of buf_8 so far"
  if {$cut == 0} {
    break
  }
  global_connect
  legalize_only $leaf_buffers
}
puts "Wide leaf nets: $wide_split cut by a copy of the driver, $wide_kept by a level of buf_8, [llength [wide_leaves $wide_limit]] remain"

# Far leaf drivers
# Some leaf buffers stand far from their registers, across an SRAM (up to 459 um after run r19's tree,
# 15 such nets, most below u_input's weight and configuration gates). Where the farthest register is
# more than 150 um from its driver and the net overlaps an SRAM, the driver moves to the load nearest
# the loads' centre, so that the long wire lies ahead of the buffer and not at the clock pins.
proc far_leaves {limit} {
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set registers 0
    set reach 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y]
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set reach [expr {double($reach) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$registers > 0 && $reach > $limit && [crosses_macro {*}[leaf_box $net]]} {
      lappend far [list [$driver getInst] $loads]
    }
  }
  return $far
}
set moved 0
for {set round 1} {$round <= 2} {incr round} {
  set far [far_leaves $wide_limit]
  puts "Far leaf drivers, round $round: [llength $far] over $wide_limit um from a register across an SRAM"
  foreach entry $far {
    lassign $entry driver loads
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set nearest {}
    foreach load $loads {
      lassign $load x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    $driver setLocation [lindex $nearest 1] [lindex $nearest 2]
    $driver setPlacementStatus PLACED
    dict set leaf_buffers [$driver getName] 1
    incr moved
  }
  if {[llength $far] == 0} {
    break
  }
  legalize_only $leaf_buffers
}
estimate_parasitics -placement
puts "Far leaf drivers: $moved moves, [llength [far_leaves $wide_limit]] remain"

# Clock pin slew
# Sign-off allows 150 ps of clock slew at the typical corner, about 0.19 ns at the slow one. A tree
# buffer whose sinks see more than 0.17 ns here is made one size larger, up to buf_16.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  return $pins
}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin [clock_pins] {
    if {[get_property $pin slew_max] > 0.17} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set resized 0
  dict for {name driver} $drivers {
    set master [get_property $driver ref_name]
    if {[dict exists $larger $master]} {
      replace_cell $driver [dict get $larger $master]
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "Clock slew, round $round: [dict size $drivers] drivers of slow clock pins, $resized made larger"
  if {$resized == 0} {
    break
  }
}

# Register skew
# Leaf nets whose registers see the clock more than 0.38 ns ahead of the latest register get a buf_8
# after their driver, about 0.1 ns, in up to three rounds. The skew over every register, gated or not,
# must stay within 0.5 ns on the extracted parasitics.
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrives at [$inst getName]/CLK"
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [expr {[$path arrival] * 1e9}]
  }
  return $leaves
}
proc skew_range {leaves} {
  set arrivals [concat {*}[dict values $leaves]]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set leaves [leaf_arrivals]
lassign [skew_range $leaves] earliest latest
puts [format "Register skew after the tree: %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
set skew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set padded 0
  dict for {net_name arrivals} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$latest - $mean <= 0.38} {
      continue
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    lassign [$driver getAvgXY] found x y
    incr skew_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_skew_buffer_$skew_buffers -net_name clock_skew_buffer_${skew_buffers}_net
    incr padded
  }
  if {$padded == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  lassign [skew_range $leaves] earliest latest
  puts [format "Register skew with %d leaf nets one buffer later: %.3f to %.3f ns, skew %.3f ns" $padded \
    $earliest $latest [expr {$latest - $earliest}]]
}

# SRAM clock buffers
# Each macro gets a buffer beside its clock pin, fed from its branch with buf_8 cells in front of it
# until the macro runs 0.45 ns ahead of its capture registers at the slow corner, the middle of the
# planned 0.3 to 0.6 ns. The delay of one buf_8 is first taken as 0.1 ns and then measured.
set advance_target 0.45
set advance_window {0.35 0.55}
dict for {sram old_net} $srams {
  set name [$sram getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${wrapper}_clock_buffer"]
  set buffer_net [odb::dbNet_create $block "${wrapper}_clock"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  $pin connect $buffer_net
  set outline [$sram getBBox]
  set side [expr {$pin_y * $dbu < ([$outline yMin] + [$outline yMax]) / 2 ? -12 : 4}]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y + $side) * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet "[dict get $branch_nets $wrapper]_net"]
  global_connect
  estimate_parasitics -placement

  set step 0.1
  set delays 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set advance [expr {[capture_arrival $wrapper] - [arrival "$name/A_CLK"]}]
    puts [format "%s: %d buf_8 after %s, advance %.3f ns" $name $delays [dict get $branch_nets $wrapper] $advance]
    if {$advance <= [lindex $advance_window 1]} {
      break
    }
    set count [expr {max(1, int(round(($advance - $advance_target) / $step)))}]
    delay_load [sta::find_pin "${wrapper}_clock_buffer/A"] $count ${wrapper}_clock
    incr delays $count
    estimate_parasitics -placement
    set step [expr {max(0.05, ($advance - ([capture_arrival $wrapper] - [arrival "$name/A_CLK"])) / $count)}]
  }
  if {$advance < [lindex $advance_window 0] || $advance > [lindex $advance_window 1]} {
    error [format "%s: advance %.3f ns outside %.2f to %.2f ns" $name $advance {*}$advance_window]
  }
}
detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_corners "Clock tree"
report_clock_latency

# Setup, then hold at both corners
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement
check_placement
estimate_parasitics -placement
report_corners "Repaired"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_design_area

global_connect
write_db build/flow/cts.odb
