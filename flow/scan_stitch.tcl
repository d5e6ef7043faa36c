set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $name"
  }
  return $master
}

proc scan_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [scan_master $master] $name]
  if {$inst eq "NULL"} {
    error "scan_stitch: cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "scan_stitch: cannot create net $name"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "scan_stitch: clock net [$net getName] is too deep"
}

# Items are {object x y}. They are split along the longer side of their box until no group holds more
# than size items.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

# Flops of one chain in a loop: out along the lower half of their slab in columns that alternate up and
# down, and back along the upper half, so that both ends lie at the west end of the slab.
proc serpentine {items column_width} {
  set by_height [lsort -integer -index 2 $items]
  set half [expr {[llength $by_height] / 2}]
  set order {}
  foreach part [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]] \
    direction {increasing decreasing} {
    set columns [dict create]
    foreach item $part {
      dict lappend columns [expr {[lindex $item 1] / $column_width}] $item
    }
    set step 0
    foreach column [lsort -integer -$direction [dict keys $columns]] {
      set way [expr {$step % 2 ? "decreasing" : "increasing"}]
      lappend order {*}[lsort -integer -$way -index 2 [dict get $columns $column]]
      incr step
    }
  }
  return $order
}

# scan flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk aclk}} {
    error "scan_stitch: [$inst getName] is clocked from $port"
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $port]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

# chains
# Slabs of equal flop count from south to north, one for each chain, so that lengths differ by one at most.
set flops [lsort -integer -index 2 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set slab [serpentine [lrange $flops $start [expr {$start + $length - 1}]] $column_width]
  incr start $length

  # clk flops come first and aclk flops last, so that a chain crosses between the trees once at most
  set order [concat [lsearch -all -inline -index 3 $slab clk] [lsearch -all -inline -index 3 $slab aclk]]
  # A synchronizer's first stage that would end the chain moves to the head of its own clock's run.
  set last [lindex $order end]
  if {[regexp {^u_(core|axi)_reset\.stage1} [[lindex $last 0] getName]]} {
    set head [lsearch -index 3 $order [lindex $last 3]]
    set order [linsert [lrange $order 0 end-1] $head $last]
  }
  if {[regexp {^u_(core|axi)_reset\.stage1} [[lindex $order end 0] getName]]} {
    error "scan_stitch: chain $chain still ends on [[lindex $order end 0] getName]"
  }
  lappend chains $order
}

set tie_high [lindex $::env(SCAN_LOCKUP_TIE) 0]
set tie_high_pin [lindex $::env(SCAN_LOCKUP_TIE) 1]
set lockups 0
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # scan_in[i] reaches the first flop through a buffer beside its pin
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set box [[lindex [$in_port getBPins] 0] getBBox]
  set in_buffer [scan_cell $::env(SCAN_PORT_BUFFER) "scan_in_buffer_$chain" [$box xMin] [$box yMax]]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [scan_net "scan_chain_${chain}_in"]
  [$in_buffer findITerm X] connect $previous
  set previous_inst NULL

  set chain_lockups 0
  foreach item $order {
    lassign $item inst x y port
    if {$previous_inst ne "NULL" && $port ne [lindex $previous_item 3]} {
      # A lockup latch, open while the launching clock is low, holds the last clk bit through the
      # aclk edge so that skew between the trees cannot race it.
      set latch [scan_cell $::env(SCAN_LOCKUP_CELL) "scan_lockup_$chain" $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie [scan_cell $tie_high "scan_lockup_tie_$chain" $x $y]
      set tie_net [scan_net "scan_lockup_${chain}_reset_b"]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous [scan_net "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_inst $inst
    set previous_item $item
  }
  incr lockups $chain_lockups

  # the last flop drives scan_out[i] through a buffer beside its pin, in place of the tie cell
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName]"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set box [[lindex [$out_port getBPins] 0] getBBox]
  set out_buffer [scan_cell $::env(SCAN_PORT_BUFFER) "scan_out_buffer_$chain" [$box xMin] [$box yMax]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  lappend report_lines [format "chain %d flops %d lockups %d first %s last %s" $chain [llength $order] \
    $chain_lockups [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# scan_en tree
# Each scan enable is taken off the port net and hung on a tree of buffers, built bottom up over
# groups of at most SCAN_EN_FANOUT pins that lie together.
set scan_en_net [[$block findBTerm scan_en] getNet]
set items {}
foreach iterm [$scan_en_net getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend items [list $iterm $x $y]
}
set enables [llength $items]
foreach item $items {
  [lindex $item 0] disconnect
}
set level 0
set buffers 0
while {[llength $items] > 1} {
  set next {}
  set index 0
  set master [expr {$level == 0 ? $::env(SCAN_EN_LEAF_BUFFER) : $::env(SCAN_EN_BUFFER)}]
  foreach group [split_groups $items $::env(SCAN_EN_FANOUT)] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set buffer [scan_cell $master "scan_en_buffer_${level}_$index" $x $y]
    set net [scan_net "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set items $next
  incr level
}
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [scan_cell $::env(SCAN_PORT_BUFFER) scan_en_buffer_port [$box xMin] [$box yMax]]
[$root findITerm A] connect $scan_en_net
set net [scan_net scan_en_root]
[$root findITerm X] connect $net
[lindex $items 0 0] connect $net
incr buffers

# supplies of the new cells
global_connect

set report [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
puts $report [format "scan chains %d" $chain_count]
puts $report [format "scan flops %d" $total]
puts $report [format "lockup latches %d" $lockups]
puts $report [format "scan_en pins %d, buffers %d in %d levels" $enables $buffers [expr {$level + 1}]]
puts $report [join $report_lines "\n"]
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_stitch.rpt]
