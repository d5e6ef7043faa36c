# ECO stage of the derivative: the 140 MHz macro's stage (flow/eco.mk) with the margins of the route stage
# (flow/route_l2.mk), followed by the 160 MHz grade's setup pass on the slow corner's wires as sign-off
# reads them (flow/eco_repair_160.tcl).
ECO_ENV += ROUTED_SETUP_MARGIN=0.2 ROUTED_HOLD_MARGIN=0.15 ECO_REPAIR_BASE=tools/hooks/eco_repair.tcl ECO_SETUP_MARGIN=0.05
ECO_REPAIR_TCL := flow/eco_repair_160.tcl
