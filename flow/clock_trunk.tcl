set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# root at the west end of the band
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set root_x [expr {[$core xMin] + round($::env(CLOCK_ROOT_INSET) * $dbu)}]
set root_y [expr {($band_bottom + $band_top) / 2}]

set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]

# trunk buffers
# The trunk runs north from the pin to the band's height and then west to the root, with a buffer every
# CLOCK_TRUNK_STEP um. The last buffer is the root, and the tree is built below it.
set rise [expr {abs($root_y - $pin_y)}]
set run [expr {abs($pin_x - $root_x)}]
set length [expr {$rise + $run}]
set step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set count [expr {max(1, ($length + $step - 1) / $step)}]
set places {}
for {set i 1} {$i <= $count} {incr i} {
  set distance [expr {$length * $i / $count}]
  if {$distance <= $rise} {
    lappend places [list $pin_x [expr {$pin_y + $distance}]]
  } else {
    lappend places [list [expr {$pin_x - ($distance - $rise)}] $root_y]
  }
}

set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set net $port_net
set trunk_nets [list $port_net]
set index 0
foreach place $places {
  lassign $place x y
  set buffer [odb::dbInst_create $block $master "clock_trunk_$index"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [expr {$index == $count - 1 ? "clock_root" : "clock_trunk_net_$index"}]]
  [$buffer findITerm X] connect $net
  $net setSigType CLOCK
  $buffer setDoNotTouch 1
  if {$index < $count - 1} {
    lappend trunk_nets $net
  }
  incr index
}
foreach iterm $sinks {
  $iterm connect $net
}
global_connect

# unit clock gates
# The gates that stop whole units go beside the root, so that each stopped branch starts there and the
# enables from the sequencer stay short. Gates of register groups and of the chains stay with their
# registers.
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [string match $::env(CLOCK_ROOT_GATES) [$inst getName]]} {
    lappend gates $inst
  }
}
set pitch [expr {round($::env(CLOCK_ROOT_GATE_PITCH) * $dbu)}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  $gate setLocation [expr {$root_x + ($column + 1) * $pitch}] [expr {$root_y + ($row - 2) * $pitch}]
  incr index
}

# The trunk keeps its cells, and its nets get double width and spacing on the upper layers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach trunk_net $trunk_nets {
  $trunk_net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
puts [format "clock trunk: %d buffers over %.0f um to the root at (%.1f, %.1f) um, %d sinks and %d unit gates below it" \
  $count [expr {double($length) / $dbu}] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
  [llength $sinks] [llength $gates]]
