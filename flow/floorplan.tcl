set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

proc sram {role} {
  set cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)" *u_sram_${role}*]
  if {[llength $cells] != 1} {
    error "floorplan: expected one $::env(SRAM_NAME) for $role, found [llength $cells]"
  }
  return [[ord::get_db_block] findInst [get_full_name $cells]]
}

# memories
# Both groups stand at the east core edge. The north group (R0) has its pin edge at the bottom and the south
# group (MX) at the top, so every pin edge faces the datapath band, and each memory further out keeps a
# channel above or below its pin edge.
set master [[sram factor0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set sram_left [expr {$core_right - $sram_width}]
set step [expr {$sram_height + $channel}]

# The kit's deck draws nBuLay under each memory's wells up to 0.33 um inside its outline, and it must keep
# 2.2 um of PWell from any well beyond the die edge. So both groups stand MACRO_EDGE_GAP off the east edge
# and off the north and south edges, and the pins keep the places that flush groups gave them.
set gap $::env(MACRO_EDGE_GAP)
set y [expr {$core_top - $gap - $sram_height}]
foreach role {stage0 dual factor1 factor0} {
  place_macro -macro_name [[sram $role] getName] -location [list [expr {$sram_left - $gap}] $y] -orientation R0 -exact
  set y [expr {$y - $step}]
}
set band_top [expr {$y + $step}]

set y [expr {$core_bottom + $gap}]
foreach role {stage1 primal factor2} {
  place_macro -macro_name [[sram $role] getName] -location [list [expr {$sram_left - $gap}] $y] -orientation MX -exact
  set y [expr {$y + $step}]
}
set band_bottom [expr {$y - $step + $sram_height}]
puts [format "floorplan: band %.2f to %.2f um (%.2f um), west strip %.2f um, memories %.2f um off the edges" \
  $band_bottom $band_top [expr {$band_top - $band_bottom}] [expr {$sram_left - $gap - $core_left}] $gap]

# halos
# Cells keep off the west side, the outer edge and the edge gap of every memory. The pin edge stays open
# for the wrapper registers.
foreach role {stage0 dual factor1 factor0 stage1 primal factor2} {
  set inst [sram $role]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {$left - $margin}] $bottom $left $top
  if {$right < [$core xMax]} {
    odb::dbBlockage_create $block $right $bottom [$core xMax] $top
  }
  if {[$inst getOrient] eq "R0" && $top < [$core yMax]} {
    odb::dbBlockage_create $block [expr {$left - $margin}] $top [$core xMax] [expr {min($top + $margin, [$core yMax])}]
  } elseif {[$inst getOrient] eq "MX" && $bottom > [$core yMin]} {
    odb::dbBlockage_create $block [expr {$left - $margin}] [expr {max($bottom - $margin, [$core yMin])}] [$core xMax] $bottom
  }
}

# pins
proc port_bits {pattern} {
  set keyed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index -1
    }
    lappend keyed [list $base $index $name]
  }
  if {![llength $keyed]} {
    error "floorplan: no port matches $pattern"
  }
  set keyed [lsort -index 0 [lsort -integer -decreasing -index 1 $keyed]]
  return [lmap item $keyed { lindex $item 2 }]
}

proc spread {from to count pitch} {
  set step [expr {floor(($to - $from) / max($count - 1, 1) / $pitch) * $pitch}]
  set start [expr {round(($from + ($to - $from - $step * ($count - 1)) / 2) / $pitch) * $pitch}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$start + $i * $step}]
  }
  return $places
}

proc track_pitch {layer direction} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$direction eq "y"} {
    return [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
  }
  return [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
}

# Each west pin shares its height with the east pin of the same bit, so that two instances abut pin to pin.
# The pins keep a channel's width from the band's edges, where the wrapper registers of factor0 and
# factor2 sit.
set west {}
set east {}
foreach {to_west to_east} {load_in load_out result_out result_in} {
  foreach field {valid tag data} {
    lappend west {*}[port_bits ${to_west}_$field*]
    lappend east {*}[port_bits ${to_east}_$field*]
  }
}
if {[llength $west] != [llength $east]} {
  error "floorplan: [llength $west] west chain pins against [llength $east] east"
}
set chain_layer $::env(CHAIN_PIN_LAYER)
set places [spread [expr {$band_bottom - $gap + $channel}] [expr {$band_top + $gap - $channel}] [llength $west] \
  [track_pitch $chain_layer y]]
foreach west_pin $west east_pin $east y [lreverse $places] {
  place_pin -pin_name $west_pin -layer $chain_layer -location [list $core_left $y] -force_to_die_boundary
  place_pin -pin_name $east_pin -layer $chain_layer -location [list $core_right $y] -force_to_die_boundary
}

# North and south pins stay over the west strip, since no vertical route crosses a memory.
set strip_right [expr {$sram_left - $halo - 10.0}]
set strip_left [expr {$core_left + 10.0}]
set vertical_layer $::env(EDGE_PIN_LAYER)
set vertical_pitch [track_pitch $vertical_layer x]

set north {}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq} {
  lappend north {*}[port_bits $pattern]
}
foreach pin $north x [spread $strip_left $strip_right [llength $north] $vertical_pitch] {
  place_pin -pin_name $pin -layer $vertical_layer -location [list $x $core_top] -force_to_die_boundary
}

# south pins, with clk at the east end of the strip
set south {}
foreach pattern {scan_out* scan_in* test_mode scan_en engine_id* aresetn rst_n aclk clk} {
  lappend south {*}[lreverse [port_bits $pattern]]
}
foreach pin $south x [spread $strip_left $strip_right [llength $south] $vertical_pitch] {
  place_pin -pin_name $pin -layer $vertical_layer -location [list $x $core_bottom] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}
