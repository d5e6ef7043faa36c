# spare cells
# One cluster of SPARE_CELLS ("master count ...") for every SPARE_PITCH tile of the core, at the free
# spot nearest the tile's centre, before the legalizer and the clock tree. Every input, the flop's clock
# and reset too, is tied through SPARE_TIE cells of at most eight pins each, and every output is left
# open, so that no spare loads a clock, reset or scan net. Gates, ties and tie nets are dont_touch; the
# flops are not, since the tree builder stops at a dont_touch flop (ODB-0370).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_TIE) tie_name tie_port
set tie_master [[ord::get_db] findMaster $tie_name]
set mix {}
foreach {name count} $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $tie_master eq "NULL"} {
    error "spare cells: no master $name or $tie_name"
  }
  lappend mix $master $count
}

# where a cluster may stand: 10 um off the edge gaps, the memories and their blockages, whose rows are cut
set gap [expr {round($::env(MACRO_EDGE_GAP) * $dbu)}]
set reach [expr {round(10 * $dbu)}]
set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}

proc spare_free {x y} {
  upvar 1 core core gap gap reach reach obstacles obstacles
  if {$x < [$core xMin] + $gap + $reach || $x > [$core xMax] - $gap - $reach \
    || $y < [$core yMin] + $gap + $reach || $y > [$core yMax] - $gap - $reach} {
    return 0
  }
  foreach box $obstacles {
    if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach \
      && $y < [$box yMax] + $reach} {
      return 0
    }
  }
  return 1
}

# tiles
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_x [expr {[$core dx] / $columns}]
set tile_y [expr {[$core dy] / $lines}]
set search [expr {round(10 * $dbu)}]
set clusters 0
set cells 0
set empty 0
set report {}
for {set row 0} {$row < $lines} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_x}]
    set y0 [expr {[$core yMin] + $row * $tile_y}]
    set centre_x [expr {$x0 + $tile_x / 2}]
    set centre_y [expr {$y0 + $tile_y / 2}]

    # nearest free spot of the tile
    set spot {}
    set best 0
    for {set y $y0} {$y < $y0 + $tile_y} {incr y $search} {
      for {set x $x0} {$x < $x0 + $tile_x} {incr x $search} {
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {($spot eq "" || $distance < $best) && [spare_free $x $y]} {
          set spot [list $x $y]
          set best $distance
        }
      }
    }
    if {$spot eq ""} {
      incr empty
      continue
    }
    lassign $spot x y
    set stem [format "spare_c%02d_r%02d" $column $row]

    # cells and ties
    set ties 0
    set tied 8
    set tie_net NULL
    foreach {master count} $mix {
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master ${stem}_[regsub {^sg13g2_} [$master getName] {}]_$i]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$tied == 8} {
            set tie [odb::dbInst_create $block $tie_master ${stem}_tielo_$ties]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${stem}_tie_$ties]
            [$tie findITerm $tie_port] connect $tie_net
            $tie setDoNotTouch 1
            incr ties
            set tied 0
          }
          [$inst findITerm [$mterm getName]] connect $tie_net
          incr tied
        }
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        incr cells
      }
    }
    incr clusters
    lappend report [format "%s %.2f %.2f %d ties" $stem [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $ties]
  }
}
global_connect
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts "spare cells: $clusters clusters of [expr {[llength $mix] / 2}] kinds, $cells cells, $empty tiles without room"
if {[info exists ::env(SPARE_REPORT)]} {
  set file [open $::env(SPARE_REPORT) w]
  puts $file "spare cells: $clusters clusters, $cells cells, tiles of $::env(SPARE_PITCH) um, $empty without room"
  puts $file [join $report "\n"]
  close $file
}
