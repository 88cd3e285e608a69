# Antenna diodes at the SRAMs' edges
# Routed metal that reaches an SRAM's gates through its pins, or a gate driven from inside an SRAM, is
# joined to no diffusion until the pin's own layer, and check_antennas sees only what the macro's LEF
# states, not its own wires. So we put an sg13g2_antennanp beside every SRAM input and beside every
# gate that an SRAM output drives, and check it again after each repair that may split such a net.

# Centre of a pin's shapes, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A diode on the net within DISTANCE um of the pin
proc has_diode_beside {iterm distance} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  lassign [iterm_centre $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    lassign [iterm_centre $other] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# protect_macro_pins MACRO_REACH GATE_REACH: adds a diode for each SRAM pin and each gate that has
# none on its net within the reach in um, placed at the pin for the legalizer to move, and returns how
# many it added
proc protect_macro_pins {macro_reach gate_reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend pins $iterm
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {![$load_master isBlock] && [$load_master getType] ne "CORE_ANTENNACELL"
              && [[$load getMTerm] getIoType] eq "INPUT"} {
            lappend pins $load
          }
        }
      }
    }
  }

  # The cut rows leave no site within the macro keepout, so a diode for an SRAM pin goes just
  # outside it, on the side of the macro's edge that holds the pin.
  set units [$block getDbUnitsPerMicron]
  set keepout [expr {round($::env(MACRO_KEEPOUT) * $units)}]
  set added 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set macro [[$inst getMaster] isBlock]
    if {[has_diode_beside $iterm [expr {$macro ? $macro_reach : $gate_reach}]]} {
      continue
    }
    incr ::macro_diode
    set diode [odb::dbInst_create $block $master "macro_diode_$::macro_diode"]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [iterm_centre $iterm] x y
    if {$macro} {
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $keepout - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $keepout}]
      }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "Macro diodes: $added added for [llength $pins] SRAM inputs and gates driven by SRAMs"
  return $added
}

# Numbering goes on from the diodes already in the database
set ::macro_diode 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> number] && $number > $::macro_diode} {
    set ::macro_diode $number
  }
}
