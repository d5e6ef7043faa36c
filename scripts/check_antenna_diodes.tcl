# Antenna diodes of a final layout, read from its DEF in OpenROAD
# Every net that crosses the edge of this layout or of a block inside it must carry a diode at each end
# (integration notes, Antennas): beside the pin of every input port and beside each gate on that port's
# net; beside every block input that logic drives (not a tie cell, not only another block); and beside
# each gate on a block output's net. Each end needs a diode of its own: on the same net, with its outline
# within CHECK_DIODE_REACH um of the pin's shape or the gate's outline, or at a block's edge, beside a
# block input or a gate behind a block output, within CHECK_BLOCK_REACH um, since a memory's inputs and
# outputs lie a few um apart along one edge and the legalizer spreads all their diodes along it. The ends
# of each net are matched to its diodes (a maximum matching), and each end left unmatched is listed as a
# miss with its net and place; the check fails on any miss, and on a layout without input ports.
# With CHECK_STRIP=PORT the diodes on that input port's net are first taken off the layout as read, and
# the check passes only if it then finds that port's pin without a diode: a run on a known bad input.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CHECK_DIODE_REACH) * $dbu)}]
set block_reach [expr {round($::env(CHECK_BLOCK_REACH) * $dbu)}]
set tie_pattern $::env(CHECK_TIE_CELLS)

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc gap {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [expr {$dx + $dy}]
}

# standard-cell gates on a net: input pins of cells that are neither blocks nor diodes, once per cell
proc gates {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![is_diode $inst]} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

set strip [expr {[info exists ::env(CHECK_STRIP)] ? $::env(CHECK_STRIP) : ""}]
if {$strip ne ""} {
  set bterm [$block findBTerm $strip]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "antenna diodes: no port $strip to strip"
  }
  set stripped 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_diode [$iterm getInst]]} {
      $iterm disconnect
      incr stripped
    }
  }
  puts "antenna diodes: $stripped diodes taken off the net of $strip"
}

set report [open $::env(CHECK_REPORT) w]
set misses 0
set counts [dict create port_pins 0 port_gates 0 block_inputs 0 block_gates 0]
set farthest [dict create port_pins 0 port_gates 0 block_inputs 0 block_gates 0]
# net -> list of ends {kind reach box place}
set ends [dict create]

proc add_end {net kind box place} {
  set reach [expr {$kind in {block_inputs block_gates} ? $::block_reach : $::reach}]
  dict lappend ::ends $net [list $kind $reach $box $place]
  dict incr ::counts $kind
}

# input ports: the pin, and each gate on its net
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    error "antenna diodes: input port [$bterm getName] has no pin shape"
  }
  add_end $net port_pins [lindex $boxes 0] "pin [$bterm getName]"
  foreach inst [gates $net] {
    add_end $net port_gates [$inst getBBox] "gate [$inst getName]"
  }
}
if {![dict get $counts port_pins]} {
  error "antenna diodes: [$block getName] has no input port"
}

# blocks: each input that logic drives, and each gate behind each output
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      set logic [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other isOutputSignal] && ![$master isBlock]} {
          set logic 1
          if {[string match $tie_pattern [$master getName]]} {
            set tied 1
          }
        }
      }
      if {$logic && !$tied} {
        add_end $net block_inputs [$iterm getBBox] "input [$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach gate [gates $net] {
        add_end $net block_gates [$gate getBBox] "gate [$gate getName] behind [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Kuhn's augmenting paths: end i takes a diode within its reach, moving an earlier end to another one
proc augment {i} {
  foreach j [lindex $::adjacent $i] {
    if {[info exists ::visited($j)]} {
      continue
    }
    set ::visited($j) 1
    if {![info exists ::owner($j)] || [augment $::owner($j)]} {
      set ::owner($j) $i
      return 1
    }
  }
  return 0
}

dict for {net net_ends} $ends {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend diodes [[$iterm getInst] getBBox]
    }
  }
  set ::adjacent {}
  set distances {}
  foreach end $net_ends {
    lassign $end kind end_reach box
    set near {}
    set row {}
    for {set j 0} {$j < [llength $diodes]} {incr j} {
      set d [gap [lindex $diodes $j] $box]
      lappend row $d
      if {$d <= $end_reach} {
        lappend near $j
      }
    }
    lappend ::adjacent $near
    lappend distances $row
  }
  array unset ::owner
  for {set i 0} {$i < [llength $net_ends]} {incr i} {
    array unset ::visited
    augment $i
  }
  set matched [dict create]
  foreach j [array names ::owner] {
    dict set matched $::owner($j) $j
  }
  for {set i 0} {$i < [llength $net_ends]} {incr i} {
    lassign [lindex $net_ends $i] kind end_reach box place
    set row [lindex $distances $i]
    if {[dict exists $matched $i]} {
      set d [lindex $row [dict get $matched $i]]
      if {$d > [dict get $farthest $kind]} {
        dict set farthest $kind $d
      }
      continue
    }
    incr misses
    if {![llength $diodes]} {
      set what "no diode on the net"
    } elseif {[tcl::mathfunc::min {*}$row] <= $end_reach} {
      set what "the [llength [lindex $::adjacent $i]] diodes within reach serve the net's other ends"
    } else {
      set what [format "nearest diode %.2f um away" [expr {double([tcl::mathfunc::min {*}$row]) / $dbu}]]
    }
    puts $report [format "MISS %-12s net %s at %s (%.2f, %.2f): %s" $kind [$net getName] $place \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $what]
  }
}

set summary [format "antenna diodes of %s: %d port pins, %d gates behind them, %d block inputs, %d gates behind\
 block outputs; %d without a diode within %.2f um (%.2f um at a block's edge); the farthest diodes that count are\
 %s um away" [$block getName] [dict get $counts port_pins] [dict get $counts port_gates] \
  [dict get $counts block_inputs] [dict get $counts block_gates] $misses $::env(CHECK_DIODE_REACH) \
  $::env(CHECK_BLOCK_REACH) [join [lmap {kind d} $farthest { format "%s %.2f" $kind [expr {double($d) / $dbu}] }] {, }]]
puts $report $summary
puts $report [expr {$misses ? "antenna diodes: FAIL" : "antenna diodes: PASS"}]
close $report
puts $summary
if {$strip ne ""} {
  set file [open $::env(CHECK_REPORT)]
  set text [read $file]
  close $file
  if {$stripped && [regexp -line "^MISS port_pins +net [string map {[ \\[ ] \\]} $strip] " $text]} {
    puts "antenna diodes: the check finds the pin of $strip without its diode once its $stripped diodes are off"
    exit 0
  }
  puts "antenna diodes: FAIL, the check passed the pin of $strip with its diodes taken off"
  exit 1
}
if {$misses} {
  puts "antenna diodes: FAIL, $misses misses in $::env(CHECK_REPORT)"
  exit 1
}
puts "antenna diodes: PASS"
