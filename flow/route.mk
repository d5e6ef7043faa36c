# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export CLOCK_MIN_LAYER = Metal4
export CLOCK_MAX_LAYER = TopMetal1
export TOP_LAYER_ADJUSTMENT = 0.3
export TOP_LAYER_MEMORY_ADJUSTMENT = 0.5

# detailed route
# The clock trees are evened out once more on their routed wires, which move skew by up to 0.3 ns from the
# tree's own estimate.
export CLOCK_SKEW_TARGET = 0.4

# fill and stream
# Decap cells break the Metal1 spacing rule in this kit, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds
