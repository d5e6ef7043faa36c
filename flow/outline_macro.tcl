# The one-lane builds share the 140 MHz macro's outline, so that each fits the chip's site and the pins
# land where that floorplan puts them. The core is given, not sized from the netlist, and the utilization
# that follows is reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set width $::env(MACRO_CORE_WIDTH)
set height $::env(MACRO_CORE_HEIGHT)
puts [format "outline: the 140 MHz macro's core %.2f x %.2f um, netlist with macros %.0f um2 (%.2f%% before the floorplan)" \
  $width $height $area [expr {100.0 * $area / ($width * $height)}]]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
