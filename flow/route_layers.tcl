# The trunk and the upper levels of the clock trees go on the upper layers. Nets at register and memory
# clock pins keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# TopMetal1 carries the only vertical wires over the memories. Its vias need 3.21 um against a track pitch
# of 2.28 um, so the global router counts 0.3 of its tracks as taken. Over the memories a further fifth
# goes, because the memories' Metal5 straps (2 um in 10 um) take the landing places of its vias.
set_global_routing_layer_adjustment TopMetal1 $::env(TOP_LAYER_ADJUSTMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }] -layer TopMetal1 -adjustment $::env(TOP_LAYER_MEMORY_ADJUSTMENT)
}

# slew limit of the repairs
# Single small gates that drive a net round a memory reach 2 ns of slew within Liberty's limits, and
# their delay then moves by 0.4 ns with sign-off's 12% of extra wire capacitance. The repairs from global
# routing on keep every net under a tighter limit of the flow's own (flow/route.mk); the constraints that
# sign-off reads keep Liberty's.
set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
