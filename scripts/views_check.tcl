# Tool sessions of the views check; scripts/views_check.py runs one step a session and judges the facts

set step $::env(VIEWS_CHECK_STEP)
set views $::env(VIEWS_CHECK_VIEWS)
set design $::env(VIEWS_CHECK_DESIGN)
set facts [open $::env(VIEWS_CHECK_FACTS) w]

proc fact {args} {
  puts $::facts [join $args " "]
}

proc microns {value} {
  return [format "%.3f" [expr {double($value) / $::units}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Port figures, in seconds: the setup and hold requirement of each input at the clock pin, and the
# earliest and latest clock-to-output time of each output, as write_timing_model defines them
proc port_figures {tag} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach min_max {max min} kind {setup hold} {
        set value none
        foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1] {
          if {[$end is_path_delay]} {
            set value exception
            break
          }
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$kind eq "setup"} {
            set figure [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set figure [expr {[$end target_clk_delay] + [$end margin] - $delay}]
          }
          if {$value eq "none" || $figure > $value} {
            set value $figure
          }
        }
        fact figure $tag $name $kind $value
      }
    } else {
      foreach min_max {max min} {
        set value none
        foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 1] {
          if {[$end is_path_delay]} {
            set value exception
            break
          }
          set arrival [$end data_arrival_time]
          if {$value eq "none" || ($min_max eq "max" ? $arrival > $value : $arrival < $value)} {
            set value $arrival
          }
        }
        fact figure $tag $name clock_to_output_$min_max $value
      }
    }
  }
}

switch $step {
  layout {
    # Abstract against the DEF that the GDS was streamed from
    foreach lef $::env(VIEWS_CHECK_LEFS) {
      read_lef $lef
    }
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        fact kit_master [$master getName] [$master getType] $signal_pins
      }
    }
    read_lef $views/$design.lef
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$views/$design.lef has no macro $design"
    }
    fact master [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          fact pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layer {*}[box_microns $box]
        }
      }
    }
    foreach box [$master getObstructions] {
      fact obstruction [[$box getTechLayer] getName] {*}[box_microns $box]
    }

    read_def $::env(VIEWS_CHECK_DEF)
    set block [ord::get_db_block]
    fact die {*}[box_microns [$block getDieArea]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          fact def_pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer {*}[box_microns $box]
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            fact def_strap [$net getName] [[$box getTechLayer] getName] {*}[box_microns $box]
          }
        }
      }
    }
  }

  chip {
    # The abstract placed in a chip whose TopMetal2 grid joins the supply straps, as the IR-drop analysis assumes
    foreach lef $::env(VIEWS_CHECK_LEFS) {
      read_lef $lef
    }
    read_lef $views/$design.lef
    read_verilog $::env(VIEWS_CHECK_CHIP)
    link_design views_chip
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design]
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
          set site $candidate
        }
      }
    }
    set site_width [microns [$site getWidth]]
    set site_height [microns [$site getHeight]]

    # The block sits 50 rows above and 200 sites east of the core's corner.
    set core_x [expr {20 * $site_width}]
    set core_y [expr {5 * $site_height}]
    set block_x [expr {$core_x + 200 * $site_width}]
    set block_y [expr {$core_y + 50 * $site_height}]
    set die_x [expr {$block_x + [microns [$master getWidth]] + $block_x}]
    set die_y [expr {$block_y + [microns [$master getHeight]] + $block_y}]
    initialize_floorplan -die_area [list 0 0 $die_x $die_y] -site [$site getName] \
      -core_area [list $core_x $core_y [expr {$die_x - $core_x}] [expr {$die_y - $core_y}]]
    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    $instance setLocation [expr {round($block_x * $units)}] [expr {round($block_y * $units)}]
    $instance setPlacementStatus FIRM

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name chip -voltage_domains CORE
    add_pdn_stripe -grid chip -layer TopMetal2 -width 2.2 -pitch $::env(VIEWS_CHECK_FEED_PITCH) -offset 20
    define_pdn_grid -macro -name block -instances u_block -voltage_domains CORE
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
    pdngen

    # Vias on each TopMetal1 strap of the block
    lassign [$instance getLocation] offset_x offset_y
    foreach net {VDD VSS} {
      set vias {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
          set count 0
          foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x0 >= [$box xMin] + $offset_x && $x1 <= [$box xMax] + $offset_x &&
                $y0 >= [$box yMin] + $offset_y && $y1 <= [$box yMax] + $offset_y} {
              incr count
            }
          }
          fact strap $net [[$box getTechLayer] getName] {*}[box_microns $box] $count
        }
      }
    }
  }

  block {
    # Physical netlist linked against the kit and the SRAMs, with the corner's parasitics and one mode
    foreach library $::env(VIEWS_CHECK_LIBERTY) {
      read_liberty $library
    }
    read_verilog $views/${design}_physical.v
    link_design $design
    set masters [dict create]
    foreach cell [get_cells *] {
      dict incr masters [get_property $cell ref_name]
    }
    dict for {name count} $masters {
      fact instances $name $count
    }

    read_spef $views/${design}_$::env(VIEWS_CHECK_CORNER).spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        fact annotation [string map {" " _} $kind] $count
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          fact unannotated $name unknown
          continue
        }
        set net [$pin net]
        set loads 0
        if {$net ne "NULL"} {
          set connected [$net connected_pin_iterator]
          while {[$connected has_next]} {
            incr loads [[$connected next] is_load]
          }
          $connected finish
        }
        fact unannotated $name $loads
      }
    }

    # Constraints
    # In function mode the board's drivers are held back and the derates recorded, so that the port
    # figures are taken as the timing model was written, with and without on-chip variation.
    set mode $::env(VIEWS_CHECK_MODE)
    set ::clock_tree_built 1
    if {$mode eq "func"} {
      set ::drivers {}
      set ::derates {}
      rename ::set_driving_cell ::views_check_driving_cell
      rename ::set_timing_derate ::views_check_timing_derate
      proc ::set_driving_cell {args} {
        lappend ::drivers $args
      }
      proc ::set_timing_derate {args} {
        lappend ::derates $args
        ::views_check_timing_derate {*}$args
      }
    }
    read_sdc $views/hog_$mode.sdc
    if {$mode eq "func"} {
      port_figures ocv
      unset_timing_derate
      port_figures nominal
      foreach arguments $::derates {
        ::views_check_timing_derate {*}$arguments
      }
      foreach arguments $::drivers {
        ::views_check_driving_cell {*}$arguments
      }
    }

    # Timing as the mode's SDC sets it
    sta::redirect_string_begin
    check_setup -verbose
    set text [sta::redirect_string_end]
    foreach line [split [string trim $text] "\n"] {
      if {[string trim $line] ne ""} {
        fact check_setup $line
      }
    }
    foreach min_max {max min} {
      set failing [sta::endpoint_violation_count $min_max]
      fact slack $min_max [worst_slack -$min_max] [total_negative_slack -$min_max] $failing
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    fact limits [regexp -all {VIOLATED} $text]
    report_checks -path_delay min_max -format end -group_path_count 3
  }

  logic {
    # Netlist without the physical-only cells, linked only
    foreach library $::env(VIEWS_CHECK_LIBERTY) {
      read_liberty $library
    }
    read_verilog $views/$design.v
    link_design $design
    set masters [dict create]
    foreach cell [get_cells *] {
      dict incr masters [get_property $cell ref_name]
    }
    dict for {name count} $masters {
      fact instances $name $count
    }
    foreach port [get_ports *] {
      fact port [get_full_name $port] [get_property $port direction]
    }
  }

  model {
    # Liberty view in a wrapper with the function-mode SDC, less the board's drivers, whose cell is in
    # no library here
    read_liberty $views/${design}_$::env(VIEWS_CHECK_CORNER).lib
    read_verilog $::env(VIEWS_CHECK_WRAPPER)
    link_design views_wrapper
    foreach pin [get_pins u_block/*] {
      if {![$pin is_pwr_gnd]} {
        fact lib_pin [get_full_name $pin] [get_property $pin direction]
      }
    }
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $views/hog_func.sdc
    unset_timing_derate
    port_figures model
  }

  default {
    error "unknown step $step"
  }
}

close $facts
puts "views_check: $step done"
