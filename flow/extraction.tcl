# Parasitics at the slow and fast corners, from the kit's nominal extraction rules

# setRC.tcl stores the platform's via resistances in the database at a tenth of the technology LEF's
# values, and extraction would take those. The LEF's values are put back first.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The rules hold one nominal corner. The slow corner takes 1.12 times its capacitance and the fast
# corner 0.88 times, through the SPEF's capacitance unit.
set capacitance_scale {slow 1.12 fast 0.88}

# extract_corners NOMINAL {CORNER SPEF ...}: extracts into NOMINAL, writes and reads each corner's SPEF
proc extract_corners {nominal corner_files} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir [file dirname $nominal]
  write_spef $nominal

  foreach {corner spef} $corner_files {
    set scale [dict get $::capacitance_scale $corner]
    set input [open $nominal]
    set output [open $spef w]
    set found 0
    while {[gets $input line] >= 0} {
      if {!$found && $line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$found} {
      error "$nominal has no '*C_UNIT 1 PF' line to scale"
    }
    read_spef -corner $corner $spef
  }
}
