# Antenna diodes after the repairs on the routed wires: procedures of the ECO stage (flow/eco.tcl), on
# top of those that place the diodes first (flow/antenna_diode_procs.tcl).

# the distance between two boxes, in DEF units, along x and y together (0 where they touch)
proc antenna_diode_gap {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [expr {$dx + $dy}]
}

# Ends left without their diode. A buffer put on a net after its diodes went in takes the net's far end
# behind it, diodes and all, and leaves the pin or gate on the near side with none. Each end of the nets
# that antenna_diode_ports and antenna_diode_blocks cover, as the layout stands, is given a diode of its
# own on its net within reach (input_reach for a block's inputs), as they gave each end its own: the
# diodes already there go to the ends nearest them, closest pairs first, and each end left over gets a
# new diode, placed as they place it. Returns the new diodes and the count of each kind.
proc antenna_diode_mend {block master gap reach input_reach tie_pattern skip prefix} {
  set die [$block getDieArea]
  # each end: its kind, reach, box, and where a new diode goes
  set ends [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes]} {
      dict lappend ends $net [list port_pins $reach [lindex $boxes 0] [list pin [lindex $boxes 0] $die 0]]
    }
    foreach inst [antenna_diode_cell_sinks $net] {
      dict lappend ends $net [list port_sinks $reach [$inst getBBox] [list cell $inst]]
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
        if {![antenna_diode_is_tie $net $tie_pattern]} {
          dict lappend ends $net [list memory_inputs $input_reach [$iterm getBBox] [list pin [$iterm getBBox] $box $gap]]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [antenna_diode_cell_sinks $net] {
          dict lappend ends $net [list memory_sinks $reach [$sink getBBox] [list cell $sink]]
        }
      }
    }
  }

  set added {}
  set counts [dict create port_pins 0 port_sinks 0 memory_inputs 0 memory_sinks 0]
  dict for {net net_ends} $ends {
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      }
    }
    set pairs {}
    for {set i 0} {$i < [llength $net_ends]} {incr i} {
      lassign [lindex $net_ends $i] kind end_reach end_box
      for {set j 0} {$j < [llength $diodes]} {incr j} {
        set d [antenna_diode_gap [[lindex $diodes $j] getBBox] $end_box]
        if {$d <= $end_reach} {
          lappend pairs [list $d $i $j]
        }
      }
    }
    set served {}
    set used {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair d i j
      if {$i ni $served && $j ni $used} {
        lappend served $i
        lappend used $j
      }
    }
    for {set i 0} {$i < [llength $net_ends]} {incr i} {
      if {$i in $served} {
        continue
      }
      lassign [lindex $net_ends $i] kind end_reach end_box place
      if {[lindex $place 0] eq "pin"} {
        lassign $place - pin_box edge_box pin_gap
        lappend added [antenna_diode_beside_pin $block $master $net $pin_box $edge_box $pin_gap $prefix]
      } else {
        lappend added [antenna_diode_beside_cell $block $master $net [lindex $place 1] $prefix]
      }
      dict incr counts $kind
    }
  }
  return [list $added $counts]
}
