# routed repair of the 140 MHz macro
# The enables of the memories' clock gates come from the load chain's address registers at the west edge
# through small gates that drive long wires, and the gates stand near the clock root, about 1.3 ns before
# the launching registers. On the routed wires those gating checks missed by up to 2.6 ns, and the router's
# own routed repair, which took on no setup path that far short, spent its rounds on load and hold and left
# 165 pins over the slow corner's slew limit (runs/29-abort-settle.rst). So a setup pass comes first and
# again last: cells are sized and buffers added where the slow corner's paths end less than
# ECO_SETUP_MARGIN over the period, only the edited cells are legalized and their nets routed again, with
# any net that the repair left without its wires. Pins are not swapped and gates not cloned, so that the
# logic stays as synthesized.
proc setup_pass {name} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set added 0
  set resized 0
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $masters $inst_name]} {
      lappend ::edited $inst
      incr added
    } elseif {[dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
      lappend ::edited $inst
      incr resized
    }
  }
  set wireless [wireless_nets]
  note "$name: $added cells added, $resized resized, $wireless nets left without wires"
  if {[llength $::edited] || $wireless} {
    route_edits
  } else {
    global_route -end_incremental
  }
  extract
  note "$name: [timing_figures]"
}

setup_pass "first setup pass"

source $::env(ECO_REPAIR_BASE)
extract
note "routed repair: [timing_figures]"

setup_pass "last setup pass"
