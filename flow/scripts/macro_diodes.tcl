# Antenna diodes at the SRAM macros
#
# The macros' LEF abstracts carry no metal or gate of their own wiring, so check_antennas cannot see
# the antenna ratio of a net that crosses a macro's edge: the gates inside a macro see its own wire
# (up to 41% of the limit) and every top-level wire that reaches them before the driver joins, and a
# gate that a macro drives sees its wires before the macro's driver joins. A new route moves such
# faults to other nets, so every net across a macro's edge gets diodes ahead of routing:
#   - one sg13g2_antennanp beside each input pin of a macro, in the first free row beyond its halo;
#   - one beside each input pin of a standard cell that a macro output drives.
# A pin counts as served when a diode on its net that no other pin claimed lies within reach of a macro's
# pin or of a gate's cell (macro_diodes::reach_macro, macro_diodes::reach_gate), so the procedure adds only what a stage's
# edits left without one and can run again after each of them.

namespace eval macro_diodes {
  variable master_name sg13g2_antennanp
  # Microns from a macro's pin (past the halo of the floorplan's cut rows) or from a gate's cell
  variable reach_macro 60.0
  variable reach_gate 25.0
  # The macros' halo (MACRO_PLACE_HALO of the floorplan, whose rows it cuts); the routing stage's
  # environment no longer holds the floorplan's settings
  variable halo [expr {[info exists ::env(MACRO_PLACE_HALO)] ? [lindex $::env(MACRO_PLACE_HALO) 0] : 20.0}]
}

proc macro_diodes::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_diodes::is_diode {inst} {
  variable master_name
  return [expr {[[$inst getMaster] getName] eq $master_name}]
}

proc macro_diodes::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from a point to a box
proc macro_diodes::distance {x y box} {
  set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
  set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
  return [expr {$dx + $dy}]
}

# The point beside a macro pin where a new diode starts: outside the macro's nearest edge, past the halo
proc macro_diodes::macro_spot {inst iterm halo} {
  lassign [center [$iterm getBBox]] px py
  set box [$inst getBBox]
  set height [[[ord::get_db] findMaster $macro_diodes::master_name] getHeight]
  set edges [list \
    bottom [expr {$py - [$box yMin]}] top [expr {[$box yMax] - $py}] \
    left [expr {$px - [$box xMin]}] right [expr {[$box xMax] - $px}]]
  set nearest bottom
  set best ""
  foreach {edge gap} $edges {
    if {$best eq "" || $gap < $best} {
      set best $gap
      set nearest $edge
    }
  }
  switch $nearest {
    bottom { return [list $px [expr {[$box yMin] - $halo - $height}]] }
    top { return [list $px [expr {[$box yMax] + $halo}]] }
    left { return [list [expr {[$box xMin] - $halo - [dbu 1.44]}] $py] }
    right { return [list [expr {[$box xMax] + $halo}] $py] }
  }
}

# Adds the missing diodes, placed near their pins but not yet legal, named macro_diode_TAG_N, and
# returns how many it added. The caller legalizes them (macro_diodes::legalize or its own detailed
# placement) and connects their supplies.
proc macro_diodes::insert {tag} {
  variable master_name
  variable reach_macro
  variable reach_gate
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 942 "No master $master_name for the macros' antenna diodes."
  }
  set diode_pin [lindex [$master getMTerms] [lsearch -exact [lmap m [$master getMTerms] {$m getSigType}] SIGNAL]]
  variable halo
  set halo_dbu [dbu $halo]

  # Pins that need a diode: {pin box reach spot}, where box is what a diode must lie within reach of:
  # the pin of a macro, the cell of a gate
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend wanted [list $iterm [$iterm getBBox] [dbu $reach_macro] [macro_spot $inst $iterm $halo_dbu]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [is_diode $cell]} {
            continue
          }
          set box [$cell getBBox]
          lassign [center [$load getBBox]] px
          lappend wanted [list $load $box [dbu $reach_gate] [list $px [$box yMin]]]
        }
      }
    }
  }

  # A diode serves the nearest pin of its net that wants one, once
  set claimed [dict create]
  set added 0
  set count 0
  foreach item $wanted {
    lassign $item pin box reach spot
    set net [$pin getNet]
    set found ""
    set found_gap ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![is_diode $cell] || [dict exists $claimed [$cell getName]]} {
        continue
      }
      lassign [center [$cell getBBox]] dx dy
      set gap [distance $dx $dy $box]
      if {$gap <= $reach && ($found eq "" || $gap < $found_gap)} {
        set found $cell
        set found_gap $gap
      }
    }
    incr count
    if {$found ne ""} {
      dict set claimed [$found getName] 1
      continue
    }
    set name "macro_diode_${tag}_$added"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm [$diode_pin getName]] connect $net
    lassign $spot x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set claimed $name 1
    incr added
  }
  utl::info FLW 943 "Macro antenna diodes ($tag): $count pins across the macros' edges, $added diodes added."
  return $added
}

# Legalizes the cells placed since the last legal placement (the new diodes) with every other cell
# locked where it stands, then connects their supplies
proc macro_diodes::legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && !([is_diode $inst] && [string match macro_diode_* [$inst getName]])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
