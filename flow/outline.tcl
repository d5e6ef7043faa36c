set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
# The core is sized here, before the stock step initializes it, for the netlist as it will stand after
# the floorplan: flip-flops count at the area of their scan twins, and the buffers that the step strips
# are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  set name [$master getName]
  if {$::env(REMOVE_ABC_BUFFERS) && [regexp {^sg13g2_buf_} $name]} {
    continue
  }
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $name -> q size]} {
    set master [$db findMaster sg13g2_sdfrbp${q}_$size]
  }
  # the floorplan step gives every pin on a tie net a tie cell of its own
  set copies 1
  if {$name in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# No ring and no margin, so that abutted instances meet core to core.
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
