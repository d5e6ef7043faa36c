# The 160 MHz grade of the engine: the 140 MHz macro's flow, outline and pins, with the grade's netlist
# and functional constraints. Settings that the grade's paths call for follow the shared configuration.
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/arborg_qpe_160/synth.v
export SDC_FILE = $(PROJECT_DIR)/build/constraints/arborg_qpe_160.func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)

# outline
# The outline of the 140 MHz macro, 1,270.08 x 1,905.12 um, in place of one sized from the netlist.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline_macro.tcl
export MACRO_CORE_WIDTH = 1270.08
export MACRO_CORE_HEIGHT = 1905.12

# core reset
# The core reset is built as a balanced tree after global placement (flow/reset_tree.tcl), in place of the
# buffer chains that the repairs grew on it.
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export RESET_TREE_FANOUT = 8
export RESET_TREE_MIN_PINS = 1000
export RESET_TREE_BUFFERS = sg13g2_buf_*
export RESET_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export RESET_TREE_ROOT_INVERTER = sg13g2_inv_8

# route stage settings of the grade, kept apart so that a change reruns the flow from the route stage
include $(FLOW_DIR)/route_160.mk
