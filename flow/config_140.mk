# The 140 MHz macro laid out from release 1.4's sources: the shared flow and constraints, in the outline
# frozen with the RTL, with the core reset built as a tree and the route and ECO margins of the later
# products.
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

# outline
# 1,270.08 x 1,905.12 um, the outline in the specification's limits, in place of one sized from the
# netlist.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline_macro.tcl
export MACRO_CORE_WIDTH = 1270.08
export MACRO_CORE_HEIGHT = 1905.12

# core reset
# The core reset is built as a balanced tree after global placement (flow/reset_tree.tcl), in place of the
# buffer chains that the repairs grow on it.
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export RESET_TREE_FANOUT = 8
export RESET_TREE_MIN_PINS = 1000
export RESET_TREE_BUFFERS = sg13g2_buf_*
export RESET_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export RESET_TREE_ROOT_INVERTER = sg13g2_inv_8

# route and ECO stage settings of the macro, kept apart so that a change reruns the flow from there
include $(FLOW_DIR)/route_140.mk
