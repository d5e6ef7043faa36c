# global route
# Antenna diodes go beside both ends of every net that crosses a block's edge (flow/antenna_diodes.tcl),
# and the router's layer settings follow.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_diodes.tcl
export ANTENNA_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_TIE_CELLS = sg13g2_tie*
export ANTENNA_DIODE_GAP = $(MACRO_HALO)
export CLOCK_MIN_LAYER = Metal4
export CLOCK_MAX_LAYER = TopMetal1
export TOP_LAYER_ADJUSTMENT = 0.3
export TOP_LAYER_MEMORY_ADJUSTMENT = 0.5

# Setup reads about 0.6 ns worse on global routes than on the routed wires, and a repair there strung
# 34 buffers on the core reset's recovery paths, which the routed repair could not take back
# (runs/24-edge-gaps-and-eco.rst). Repair waits for the routed wires.
export SKIP_INCREMENTAL_REPAIR = 1

# fill and stream
# Decap cells break the Metal1 spacing rule in this kit, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds

# repair on the routed wires
# Nets between the band and the upper memory channels detour round a memory's west end, up to four times
# their length, and at the last layout single small gates drove 0.15 to 0.25 pF of such wire with up to
# 2.1 ns of slew, inside Liberty's limit. Sign-off reads the slow corner's wires with 12% more
# capacitance than the nominal extraction, which turned one of them from +0.34 ns of setup slack into
# -0.11 ns. So the repairs from global routing on keep signal slews under a limit of the flow's own,
# and the repair on the routed wires keeps slew and load 20% inside their limits, setup 0.1 ns and hold
# 0.05 ns (sign-off read fast-corner hold 0.02 ns below the flow's final report).
export FLOW_MAX_TRANSITION = 1.0
export ROUTED_REPAIR_ROUNDS = 3
export ROUTED_SETUP_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = 0.05
export ROUTED_SLEW_MARGIN = 20
export ROUTED_CAP_MARGIN = 20
