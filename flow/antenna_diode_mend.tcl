# Antenna diodes after the repairs on the routed wires: procedures of the ECO stage (flow/eco.tcl), on
# top of those that place the diodes first (flow/antenna_diode_procs.tcl).

# the distance between two boxes, in DEF units, along x and y together (0 where they touch)
proc antenna_diode_gap {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [expr {$dx + $dy}]
}

# whether a diode on the net lies within reach of a box
proc antenna_diode_within {net box reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [antenna_diode_gap [$inst getBBox] $box] <= $reach} {
      return 1
    }
  }
  return 0
}

# Ends left without their diode. A buffer put on a net after its diodes went in takes the net's far end
# behind it, diodes and all, and leaves the pin or gate on the near side with none. Every end of the nets
# that antenna_diode_ports and antenna_diode_blocks cover, as the layout stands, that has no diode on its
# net within reach (input_reach for a block's inputs) gets one, placed as they place it. Returns the new
# diodes and the count of each kind.
proc antenna_diode_mend {block master gap reach input_reach tie_pattern skip prefix} {
  set added {}
  set counts [dict create port_pins 0 port_sinks 0 memory_inputs 0 memory_sinks 0]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] && ![antenna_diode_within $net [lindex $boxes 0] $reach]} {
      lappend added [antenna_diode_beside_pin $block $master $net [lindex $boxes 0] $die 0 $prefix]
      dict incr counts port_pins
    }
    foreach inst [antenna_diode_cell_sinks $net] {
      if {![antenna_diode_within $net [$inst getBBox] $reach]} {
        lappend added [antenna_diode_beside_cell $block $master $net $inst $prefix]
        dict incr counts port_sinks
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $skip} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {![antenna_diode_is_tie $net $tie_pattern] && ![antenna_diode_within $net [$iterm getBBox] $input_reach]} {
          lappend added [antenna_diode_beside_pin $block $master $net [$iterm getBBox] $box $gap $prefix]
          dict incr counts memory_inputs
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [antenna_diode_cell_sinks $net] {
          if {![antenna_diode_within $net [$sink getBBox] $reach]} {
            lappend added [antenna_diode_beside_cell $block $master $net $sink $prefix]
            dict incr counts memory_sinks
          }
        }
      }
    }
  }
  return [list $added $counts]
}
