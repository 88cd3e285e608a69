# Chains of rebuffer cells
# Setup repair can string dozens of single-load rebuffer cells in a row on a side path, which then
# becomes the worst path after routing (26 buf_1 in a row in run r11's second round). Every chain of
# four or more is taken out again.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set output [lindex [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
      if {$output eq "" || $output eq "NULL"} {
        break
      }
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] != 1 || [llength [$output getBTerms]] || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain $current
    }
    if {[llength $chain] >= 4} {
      foreach member $chain {
        dict set chains [$member getName] 1
      }
    }
  }
  if {[info exists chains]} {
    set chained [dict keys $chains]
  }
  return $chained
}

# remove_rebuffer_chains: takes the chains out and repairs setup again by sizing alone
proc remove_rebuffer_chains {stage margin} {
  set chained [rebuffer_chains]
  puts "$stage: [llength $chained] buffers in chains of rebuffer cells removed"
  if {![llength $chained]} {
    return
  }
  if {[llength [get_cells $chained]] != [llength $chained]} {
    error "the chained rebuffer cells are not all found by name"
  }
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_buffering
}
