# Insertion delay and skew of clk over every sink, registers, clock gates and SRAMs, at one corner
# Run with CORNERS set to the one corner, CLOCK_ODB to the database and CLOCK_SPEF to its parasitics
# (or "estimate" before routing), CLOCK_REPORT to the report file.

source flow/libraries.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner at a time, not '$corner'"
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
source flow/constraints.tcl
if {$::env(CLOCK_SPEF) eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}
set block [ord::get_db_block]

# Rising-edge arrival at a pin, early or late, in ns
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e9}]
}

# Arrivals and requireds everywhere
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Sinks
# Register clock pins (gated ones included), clock-gate clock pins and SRAM clock pins.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set sinks [$inst getName] [list sram A_CLK]
  } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
    dict set sinks [$inst getName] [list gate CLK]
  } elseif {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
    dict set sinks [$inst getName] [list register CLK]
  }
}

set failures {}
set groups {}
set late_by_instance {}
dict for {name sink} $sinks {
  lassign $sink kind pin_name
  set pin [sta::find_pin "$name/$pin_name"]
  if {$pin eq "NULL"} {
    lappend failures "no pin $name/$pin_name"
    continue
  }
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq {} || $late eq {}} {
    lappend failures "no clock arrives at $name/$pin_name"
    continue
  }
  dict lappend groups $kind [list $early $late $name]
  dict set late_by_instance $name $late
}

# Insertion delay and skew by kind of sink
set report [open $::env(CLOCK_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "Clock clk at corner $corner, parasitics $::env(CLOCK_SPEF)"
# Insertion delays are late arrivals; the last column is the earliest early arrival, derates included.
line [format "%-9s %6s %9s %9s %9s %9s %9s" sink count "min ns" "mean ns" "max ns" "skew ns" "early ns"]
foreach kind {register gate sram} {
  if {![dict exists $groups $kind]} {
    lappend failures "no $kind sinks"
    continue
  }
  set entries [dict get $groups $kind]
  set lates [lmap entry $entries {lindex $entry 1}]
  set earlies [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set lowest [tcl::mathfunc::min {*}$lates]
  set highest [tcl::mathfunc::max {*}$lates]
  line [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $kind [llength $entries] $lowest $mean $highest \
    [expr {$highest - $lowest}] [tcl::mathfunc::min {*}$earlies]]
  dict set summary $kind [list $lowest $mean $highest]
}
if {[dict exists $summary register]} {
  set registers [lsort -real -index 1 [dict get $groups register]]
  line [format "Earliest register %s at %.3f ns, latest %s at %.3f ns" \
    [lindex $registers 0 2] [lindex $registers 0 1] [lindex $registers end 2] [lindex $registers end 1]]
}

# SRAM clock advance over the read-data capture registers
# The plan asks for 0.3 to 0.6 ns at the slow corner; the fast corner is reported only.
line [format "%-26s %9s %9s %9s" macro "clock ns" "capture" "advance"]
foreach entry [lsort -index 2 [dict get $groups sram]] {
  lassign $entry early late name
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set captures {}
  set pattern "^[string map {. \\.} $wrapper]"
  append pattern {\.read_data\\?\[}
  dict for {instance time} $late_by_instance {
    if {[regexp $pattern $instance]} {
      lappend captures $time
    }
  }
  if {[llength $captures] == 0} {
    lappend failures "no capture registers for $name"
    continue
  }
  set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set advance [expr {$capture - $late}]
  line [format "%-26s %9.3f %9.3f %9.3f" $name $late $capture $advance]
  if {$corner eq "slow" && ($advance < 0.3 || $advance > 0.6)} {
    lappend failures [format "%s advance %.3f ns outside 0.3 to 0.6 ns" $name $advance]
  }
}

# Fanout of the clock nets
set widest 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set pin_name {}
  } else {
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    set loads [expr {[$net getITermCount] - 1}]
    if {$loads > $widest} {
      set widest $loads
    }
    if {$loads > 8} {
      lappend failures "clock net [$net getName] drives $loads pins"
    }
  }
}
line "Widest clock net drives $widest pins"

foreach failure $failures {
  line "FAIL $failure"
}
line [format "clock_report %s: %s, %d failures" $corner [expr {[llength $failures] ? "FAIL" : "PASS"}] [llength $failures]]
close $report
if {[llength $failures]} {
  exit 1
}
