export DESIGN_NAME = arborg_qpe
export DESIGN_NICKNAME = arborg_qpe
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/$(DESIGN_NAME)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc

export SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Placement is judged at the slow corner alone; the fast corner joins when the clock tree is built.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk

# clock tree and routing
# These settings reach the steps from the clock tree on and leave placement as it was.
ifneq ($(filter do-4_% do-5_% do-6_% do-gds%,$(MAKECMDGOALS)),)
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
endif
