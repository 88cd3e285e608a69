# Long register-file read-port nets on the routed database

# split_net NET LIMIT: the loads of NET are cut in two along the longer side, and the half away from
# the driver gets a buf_2 at its centre, or half way to it when that lies far from the driver. A
# single load gets its buffer half way.
proc split_net {net limit name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driver"
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]
  set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
  if {[llength $loads] == 1} {
    # A single load has no first half to compare (run r20 stopped here on one)
    set far $loads
  } else {
    set far [expr {abs([lindex $first 0 $axis] - $driver_position) > abs([lindex $second end $axis] - $driver_position) ? $first : $second}]
  }
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load x y iterm
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $pin
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $far]}]
  set y [expr {double($sum_y) / [llength $far]}]
  if {[llength $loads] == 1 || abs($x - $driver_x) + abs($y - $driver_y) > $limit * $units / 2} {
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
    -buffer_name $name -net_name ${name}_net
}

# Routed lengths from scripts/rf_net_length.py, which fails when a net is over the limit, so its exit
# status is not taken. Its report must list every read-port net.
proc long_read_nets {odb report limit} {
  file delete $report
  catch {exec openroad -python -no_init -threads 1 scripts/rf_net_length.py --odb $odb --report $report}
  if {![file exists $report]} {
    error "scripts/rf_net_length.py wrote no report"
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
  }
  set file [open $report]
  gets $file header
  if {$header ne "length_um\tnet\tdriver"} {
    error "unexpected header in $report: $header"
  }
  set long {}
  set count 0
  while {[gets $file line] >= 0} {
    if {![regexp {^([0-9.]+)\t(\S+)\t\S+$} $line -> length name]} {
      error "unparsed line in $report: $line"
    }
    if {![dict exists $nets $name]} {
      error "net $name from $report not found"
    }
    incr count
    if {$length > $limit} {
      lappend long [dict get $nets $name]
    }
  }
  close $file
  if {!$count} {
    error "$report lists no read-port net"
  }
  return $long
}
