# outline
export FLOORPLAN_UTILIZATION = 0.53
export CORE_ASPECT_RATIO = 1.5
export MACRO_CHANNEL = 80
export MACRO_HALO = 5
export MACRO_EDGE_GAP = 2.88
export ROW_MIN_WIDTH = 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# The stock flow sizes cells at the floorplan against an unplaced netlist. Synthesis buffers are stripped
# instead, and the placer's repair puts back what the placed wires need.
export REMOVE_ABC_BUFFERS = 1

# tracks and layers
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export CHAIN_PIN_LAYER = Metal3
export EDGE_PIN_LAYER = Metal2
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# scan and grid
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
