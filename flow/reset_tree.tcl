# designed distribution of the core reset
# The core reset leaves its synchronizer through the test-mode bypass and one gate, and reaches some 1,600
# reset pins. Left to the placer and the repairs, it grew into chains of up to 28 buffers, whose recovery
# paths decided the clock at 6.25 ns. Here, after global placement and before the repair, the net is
# built as a balanced tree: the pins are split by location, halving along the longer side, into groups of
# at most RESET_TREE_FANOUT, each group gets a buffer at the member nearest its centre, and the buffers
# are grouped the same way, level by level, until the root gate drives at most RESET_TREE_FANOUT of them.
# Every buffer that the placer had put on the net goes first. The legalizer then places the new cells,
# and the later repairs may resize them as for any net.

proc reset_tree_root_of {net} {
  # the first driver above a chain of buffers, and the buffers on the way
  set buffers {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $buffers]
    }
    set inst [$driver getInst]
    if {![string match $::env(RESET_TREE_BUFFERS) [[$inst getMaster] getName]]} {
      return [list $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc reset_tree_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most $limit items ({xy payload} each), halving along the longer side
proc reset_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0 0}]
  set ys [lmap item $items {lindex $item 0 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [reset_tree_split [lrange $sorted $half end] $limit]]
}

# the member nearest the group's centre, as a legal spot near the group
proc reset_tree_spot {group} {
  set n [llength $group]
  set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0 0}]] / double($n)}]
  set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0 1}]] / double($n)}]
  set best ""
  set best_distance 0
  foreach item $group {
    lassign [lindex $item 0] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

proc reset_tree_build {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set limit $::env(RESET_TREE_FANOUT)

  # the net with the most reset pins below one driver, buffers included
  set roots {}
  foreach net [$block getNets] {
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    lassign [reset_tree_root_of $net] root buffers
    if {$root eq ""} {
      continue
    }
    dict incr roots [$root getName] $pins
  }
  set root_name ""
  dict for {name pins} $roots {
    if {$root_name eq "" || $pins > [dict get $roots $root_name]} {
      set root_name $name
    }
  }
  if {$root_name eq "" || [dict get $roots $root_name] < $::env(RESET_TREE_MIN_PINS)} {
    error "reset_tree: no driver with $::env(RESET_TREE_MIN_PINS) reset pins or more below it"
  }
  set root [$block findInst $root_name]
  set root_output ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_output $iterm
    }
  }
  set root_net [$root_output getNet]

  # the tree as placed: every buffer below the root, and the pins that they serve
  set buffers {}
  set sinks {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match $::env(RESET_TREE_BUFFERS) [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set reset_pins 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_pins
    }
  }

  # take the old buffers out and join every pin to the root net
  set old_buffers [llength $buffers]
  foreach inst $buffers {
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && $out_net ne $root_net && [llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }

  # levels from the pins up
  set items [lmap iterm $sinks {list [reset_tree_xy $iterm] $iterm}]
  set level 0
  set report {}
  set masters $::env(RESET_TREE_CELLS)
  while {[llength $items] > $limit} {
    set master_name [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "reset_tree: no cell $master_name"
    }
    incr level
    set next {}
    set index 0
    set widest 0
    foreach group [reset_tree_split $items $limit] {
      set name "reset_tree_${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      lassign [reset_tree_spot $group] x y
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $net
      set input [$inst findITerm A]
      $input connect $root_net
      foreach item $group {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $net
      }
      set widest [expr {max($widest, [llength $group])}]
      lappend next [list [list $x $y] $input]
      incr index
    }
    lappend report [format "level %d: %d %s, fanout %d at most" $level $index $master_name $widest]
    set items $next
  }
  # an inverter at the root takes the size that drives the top level
  if {[string match sg13g2_inv_* [[$root getMaster] getName]]} {
    $root swapMaster [$db findMaster $::env(RESET_TREE_ROOT_INVERTER)]
  }
  global_connect

  set path [file join $::env(REPORTS_DIR) reset_tree.rpt]
  set file [open $path w]
  puts $file "reset tree: root [$root getName] ([[$root getMaster] getName]) on net [$root_net getName]"
  puts $file "reset tree: [llength $sinks] pins, $reset_pins of them reset pins; $old_buffers buffers of the placer taken out"
  foreach line $report {
    puts $file "reset tree: $line"
  }
  puts $file "reset tree: the root drives [llength $items]"
  close $file
  puts [exec cat $path]
}

reset_tree_build
