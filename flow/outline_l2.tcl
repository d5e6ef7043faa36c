# The derivative's outline is frozen at the size that its first synthesis gave at 53% utilization and an
# aspect of 1.5 (flow/outline.tcl), so that later netlists keep the site. The utilization that follows is
# reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set width $::env(L2_CORE_WIDTH)
set height $::env(L2_CORE_HEIGHT)
puts [format "outline: the derivative's core %.2f x %.2f um, netlist with macros %.0f um2 (%.2f%% before the floorplan)" \
  $width $height $area [expr {100.0 * $area / ($width * $height)}]]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
