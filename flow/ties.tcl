# Tie cells shared by at most TIE_MAX_FANOUT pins
# repair_tie_fanout ignores its -max_fanout and gives every pin a tie of its own, so the loads are dealt
# out here: in netlist order before placement, and by location after it, each tie then moving to its group.

proc share_ties {master_name port_name by_location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set group_size $::env(TIE_MAX_FANOUT)

  # Loads of every tie of this kind
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    lappend ties $inst
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }

  # Serpentine order in bands of two rows
  if {$by_location} {
    set band [expr {round(7.56 * $dbu)}]
    set keyed {}
    foreach load $loads {
      if {[$load getObjectType] eq "dbITerm"} {
        lassign [[$load getInst] getLocation] x y
      } else {
        set box [$load getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $load]
    }
    set loads {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend loads [lindex $entry 2]
    }
  }

  # One tie for each group, reusing the existing ones
  set count [expr {([llength $loads] + $group_size - 1) / $group_size}]
  while {[llength $ties] < $count} {
    lappend ties [odb::dbInst_create $block $master "tie_[string range $master_name 7 end]_[llength $ties]"]
  }
  foreach tie [lrange $ties $count end] {
    set net [[$tie findITerm $port_name] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set ties [lrange $ties 0 [expr {$count - 1}]]

  for {set group 0} {$group < $count} {incr group} {
    set tie [lindex $ties $group]
    set output [$tie findITerm $port_name]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      $output connect $net
    }
    set members [lrange $loads [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      if {[$load getObjectType] eq "dbITerm"} {
        $load disconnect
        $load connect $net
        lassign [[$load getInst] getLocation] x y
      } else {
        $load connect $net
        set box [$load getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$by_location} {
      $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $tie setPlacementStatus PLACED
    }
  }

  # Nets left without a driver or loads
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "$master_name: [llength $loads] pins on $count ties"
}
