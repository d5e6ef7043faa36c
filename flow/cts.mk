# corners
# Every step from the clock tree on times and repairs both corners, with the memory views in each.
export CORNERS = slow fast

# trunk and root
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
# Each trunk cell takes 0.10 to 0.12 ns and its 250 um of wire about 0.01 ns, so the cells stand 450 um
# apart, three over the 1,279 um from the pin to the root.
export CLOCK_TRUNK_STEP = 450
export CLOCK_ROOT_INSET = 40
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_ROOT_GATES = u_core.*
export CLOCK_ROOT_GATE_PITCH = 12

# tree
# The tree's own settings (leaf fanout, skew bound and slew aim) come with the tools (CTS_ARGS).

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
