# routed repair of the 160 MHz grade
# First the router's own routed repair, as on the 140 MHz macro. That repair times the wires at the nominal
# extraction, while sign-off reads the slow corner's wires with 12% more capacitance, and on the grade it
# stopped with paths up to 0.06 ns short at that corner (runs/27-grade-160.rst). So a setup pass follows on
# the corners as the stage's reports read them: cells are sized and buffers added where the slow corner's
# paths end less than ECO_SETUP_MARGIN over the period, and only the edited cells are legalized and their
# nets routed again, with any net that the repair left without its wires. Pins are not swapped and gates
# not cloned, so that the logic stays as synthesized.
# Hold is left as the routed repair leaves it: a hold pass here put 100 delay buffers on five memory input
# paths and, once they were routed, left the fast corner 0.049 ns short at another memory input.
source $::env(ECO_REPAIR_BASE)
extract
note "routed repair: [timing_figures]"

set masters [dict create]
foreach inst [$::block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set added 0
set resized 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend ::edited $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend ::edited $inst
    incr resized
  }
}
set wireless [wireless_nets]
note "setup pass: $added cells added, $resized resized, $wireless nets left without wires"
if {[llength $::edited] || $wireless} {
  route_edits
} else {
  global_route -end_incremental
}
extract
note "setup pass: [timing_figures]"
