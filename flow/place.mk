# The band is planned at about 53% density, and the west strip and the memory channels run emptier.
export PLACE_DENSITY = 0.55

# Timing-driven placement resizes and buffers the late paths between its rounds. The stock advice to turn
# it off on IHP concerns the stock scan commands, which this flow does not use. On the first placement of
# the full RTL it moved the slow-corner setup slack from -3.45 ns (off) to +0.07 ns (on).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan chains
# The chains are stitched by location once the first global placement has spread the flops, and the
# legalizer then takes in the lockup latches and the buffers of the stitch.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_COLUMN_WIDTH = 30
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi L_HI
export SCAN_PORT_BUFFER = sg13g2_buf_4
export SCAN_EN_LEAF_BUFFER = sg13g2_buf_2
export SCAN_EN_BUFFER = sg13g2_buf_4
export SCAN_EN_FANOUT = 8
