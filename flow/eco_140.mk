# ECO stage of the 140 MHz macro: the shared stage (flow/eco.mk) with the margins of the route stage
# (flow/route_140.mk), and setup passes on the slow corner's wires as sign-off reads them before and after
# the routed repair (flow/eco_repair_140.tcl).
ECO_ENV += ROUTED_SETUP_MARGIN=0.2 ROUTED_HOLD_MARGIN=0.15 ECO_REPAIR_BASE=tools/hooks/eco_repair.tcl ECO_SETUP_MARGIN=0.05
ECO_REPAIR_TCL := flow/eco_repair_140.tcl
