# ECO stage of the 160 MHz grade: the 140 MHz macro's stage (flow/eco.mk), with the routed repair aiming
# at the setup margin of the grade's route stage (flow/route_160.mk), and then a setup pass on the slow
# corner's wires as sign-off reads them (flow/eco_repair_160.tcl).
ECO_ENV += ROUTED_SETUP_MARGIN=0.2 ECO_REPAIR_BASE=tools/hooks/eco_repair.tcl ECO_SETUP_MARGIN=0.05
ECO_REPAIR_TCL := flow/eco_repair_160.tcl
