# corners
# Every step from the clock tree on times and repairs both corners, with the memory views in each.
export CORNERS = slow fast

# trunk and root
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_STEP = 250
export CLOCK_ROOT_INSET = 40
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_ROOT_GATES = u_core.*
export CLOCK_ROOT_GATE_PITCH = 12

# tree
# The platform's fanout limit of 8 binds the clock nets too, so leaves drive 8 pins at most. The skew
# bound keeps the builder from spending skew on timing.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3

# aclk root delay
export CLOCK_BALANCE_PORT = aclk
export CLOCK_BALANCE_REFERENCE = clk
export CLOCK_BALANCE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_BALANCE_TOLERANCE = 0.05

# repair after the tree
# The constraints are read again once the tree stands, so that the port budgets count from the mean
# clock arrival. Hold into the memories needs the larger margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc
export HOLD_SLACK_MARGIN = 0.1

# Repair sizes and buffers but keeps the logic as synthesized, so that the netlist stays close to the one
# that the equivalence check proves.
export SKIP_PIN_SWAP = 1
