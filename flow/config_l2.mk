# The two-lane derivative of the engine (release 1.3): the 140 MHz macro's flow and constraints, with the
# derivative's netlist, its own outline and floorplan, the core reset built as a tree, and spare cells.
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/arborg_qpe_l2/synth.v

# outline
# 1,395.84 x 2,094.12 um, from the first synthesis of the derivative (51,111 cells, 896,629 um2 of cells
# with scan flops and 652,264 um2 of memories) at 53% utilization and an aspect of 1.5.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline_l2.tcl
export L2_CORE_WIDTH = 1395.84
export L2_CORE_HEIGHT = 2094.12

# core reset
# The core reset is built as a balanced tree after global placement (flow/reset_tree.tcl) from the first
# layout on, in place of the buffer chains that the repairs grow on it.
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export RESET_TREE_FANOUT = 8
export RESET_TREE_MIN_PINS = 1000
export RESET_TREE_BUFFERS = sg13g2_buf_*
export RESET_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export RESET_TREE_ROOT_INVERTER = sg13g2_inv_8

# placement density
# The derivative's core is sized for two lanes at 53% with the memories, so the band and west strip hold
# more free area than the one-lane macro's, and at the macro's density of 0.55 the placer spread the lanes
# and the operand network over the whole band: the worst placed path was +0.05 ns. At 0.65 the units
# close up round the channels' mouths, each lane between the operand network and the south memories, and
# it was +0.46 ns; at 0.75 it was +0.19 ns.
export PLACE_DENSITY = 0.65

include $(FLOW_DIR)/spares.mk
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_REPORT = $(REPORTS_DIR)/spare_cells.rpt

# clock root
# The memories leave a west strip 600 um wide, and every memory channel opens at its east side. The root
# stands there, at the band's height and straight above the clk pin, so that the branches west over the
# strip and east along the channels are about equally long (1.7 to 1.8 mm) and the trunk runs north alone.
# At the west end of the band, as on the one-lane macro, the first layout's tree reached 2.89 ns of
# insertion delay and 0.50 ns of skew.
export CLOCK_ROOT_INSET = 560

# route and ECO stage settings of the derivative, kept apart so that a change reruns the flow from there
include $(FLOW_DIR)/route_l2.mk
