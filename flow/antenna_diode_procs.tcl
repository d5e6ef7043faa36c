# Antenna diodes: procedures shared by the macro's hook (flow/antenna_diodes.tcl) and the pair's layout
# (flow/pair/layout.tcl). Each diode is placed near its spot and left to the legalizer.

# the diode cell, with its signal pin and the count of diodes made so far
proc antenna_diode_master {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "antenna diodes: no cell $cell"
  }
  set ::antenna_diode_pin {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set ::antenna_diode_pin [$mterm getName]
    }
  }
  if {$::antenna_diode_pin eq ""} {
    error "antenna diodes: $cell has no signal pin"
  }
  set ::antenna_diode_count 0
  return $master
}

proc antenna_diode_add {block master net x y prefix} {
  set name [format "%s_%d" $prefix [incr ::antenna_diode_count]]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # Nets held from repair (the clock roots) take the diode too; they are held again at once.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $::antenna_diode_pin] connect $net
  $net setDoNotTouch $held
  return $inst
}

# beside a standard cell: just east of it, on its row
proc antenna_diode_beside_cell {block master net inst prefix} {
  set box [$inst getBBox]
  antenna_diode_add $block $master $net [$box xMax] [$box yMin] $prefix
}

# beside a pin on a block's or the die's edge: just outside the block, or just inside the die
proc antenna_diode_beside_pin {block master net pin_box edge_box gap prefix} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box yMin] <= [$edge_box yMin]} {
    set y [expr {[$edge_box yMin] - $gap - [$master getHeight]}]
  } elseif {[$pin_box yMax] >= [$edge_box yMax]} {
    set y [expr {[$edge_box yMax] + $gap}]
  } elseif {[$pin_box xMin] <= [$edge_box xMin]} {
    set x [expr {[$edge_box xMin] - $gap - [$master getWidth]}]
  } elseif {[$pin_box xMax] >= [$edge_box xMax]} {
    set x [expr {[$edge_box xMax] + $gap}]
  }
  antenna_diode_add $block $master $net $x $y $prefix
}

proc antenna_diode_is_tie {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# input pins of standard cells on a net, once each
proc antenna_diode_cell_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" || ![$iterm isInputSignal]} {
      continue
    }
    lappend sinks [$iterm getInst]
  }
  return [lsort -unique $sinks]
}

# every input port: the pin's end, and each gate behind it; returns the counts of both
proc antenna_diode_ports {block master prefix} {
  set die [$block getDieArea]
  set pins 0
  set sinks 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes]} {
      antenna_diode_beside_pin $block $master $net [lindex $boxes 0] $die 0 $prefix
      incr pins
    }
    foreach inst [antenna_diode_cell_sinks $net] {
      antenna_diode_beside_cell $block $master $net $inst $prefix
      incr sinks
    }
  }
  return [list $pins $sinks]
}

# every block instance: each input that logic drives, beside the pin outside the block, and each gate
# behind each output; nets in skip (such as nets between abutted pins) are left alone. Returns the counts
# of inputs, gates and tied inputs.
proc antenna_diode_blocks {block master gap tie_pattern skip prefix} {
  set inputs 0
  set sinks 0
  set tied 0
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
        if {[antenna_diode_is_tie $net $tie_pattern]} {
          incr tied
          continue
        }
        antenna_diode_beside_pin $block $master $net [$iterm getBBox] $box $gap $prefix
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [antenna_diode_cell_sinks $net] {
          antenna_diode_beside_cell $block $master $net $sink $prefix
          incr sinks
        }
      }
    }
  }
  return [list $inputs $sinks $tied]
}

# Legalize the new diodes alone: every other movable cell is locked where it stands, so that the clock
# tree and the repaired paths stay as they were, and set back to placed afterwards.
proc antenna_diode_legalize {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
