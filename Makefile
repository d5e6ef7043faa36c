DESIGN ?= arborg_qpe

# grade
# GRADE=140 (the default) selects the 140 MHz macro, GRADE=160 the 160 MHz grade of the engine in the same
# outline and pins against constraints written from the 140 MHz ones with the grade's periods
# (scripts/grade_sdc.py), and GRADE=l2 the two-lane derivative. Each is laid out from the sources that
# release 1.4 froze and later releases keep: the RTL and testbenches with the engine-ID patches (eco/), and
# the grade's or derivative's own.
GRADE ?= 140
GRADE_CLK_NS := 6.25
GRADE_ACLK_NS := 12.5
SOURCE_CLK_NS := 7.142
SOURCE_ACLK_NS := 14.284
GRADE_SDC_DIR := build/constraints
GRADE_SDC := $(GRADE_SDC_DIR)/arborg_qpe_160.func.sdc
GRADE_PAIR_SDC := $(GRADE_SDC_DIR)/arborg_pair_160.func.sdc
GRADE_BUILD := build/arborg_qpe_160
L2_BUILD := build/arborg_qpe_l2
# the derivative's own flow files, which key its stages besides the shared ones
L2_FLOW_FILES := flow/outline_l2.tcl
L2_PLACE_FILES := flow/spares.mk flow/spare_cells.tcl
L2_ECO_FILES := flow/eco_l2.mk tools/hooks/eco_repair.tcl
L2_ROUTE_FILES := flow/route_l2.mk
# the flow's configuration and the scripts of the grade's own, which key its stages besides the shared ones
FLOW_CONFIG := flow/config.mk
GRADE_FLOW_FILES :=
GRADE_PLACE_FILES :=
GRADE_ECO_FILES :=
GRADE_ROUTE_FILES :=
ifeq ($(GRADE),140)
# The macro's layout runs at 8 threads whatever NUM_CORES says, since the placer's and router's results
# depend on the count; its runs repeat exactly at that count.
override NUM_CORES := 8
FLOW_CONFIG := flow/config_140.mk
GRADE_FLOW_FILES := flow/config_140.mk flow/outline_macro.tcl
GRADE_PLACE_FILES := flow/reset_tree.tcl
GRADE_ECO_FILES := flow/eco_140.mk tools/hooks/eco_repair.tcl
GRADE_ROUTE_FILES := flow/route_140.mk
else ifeq ($(GRADE),160)
# The grade's layout runs at 8 threads whatever NUM_CORES says, since the placer's and router's results
# depend on the count; its runs repeat exactly at that count.
override NUM_CORES := 8
DESIGN_JSON ?= designs/arborg_qpe_160.json
BUILD ?= $(GRADE_BUILD)
FLOW_CONFIG := flow/config_160.mk
GRADE_FLOW_FILES := flow/config_160.mk flow/outline_macro.tcl
GRADE_PLACE_FILES := flow/reset_tree.tcl
GRADE_ECO_FILES := flow/eco_160.mk tools/hooks/eco_repair.tcl
GRADE_ROUTE_FILES := flow/route_160.mk
else ifeq ($(GRADE),l2)
# The two-lane derivative: the macro's function with LANES = 2, at 140 MHz against the 140 MHz macro's
# constraints, in an outline of its own and with spare cells. Its layout runs at 8 threads, as the
# grade's does.
override NUM_CORES := 8
DESIGN_JSON ?= designs/arborg_qpe_l2.json
BUILD ?= $(L2_BUILD)
FLOW_CONFIG := flow/config_l2.mk
GRADE_FLOW_FILES := flow/config_l2.mk $(L2_FLOW_FILES)
GRADE_PLACE_FILES := flow/reset_tree.tcl $(L2_PLACE_FILES)
GRADE_ECO_FILES := $(L2_ECO_FILES)
GRADE_ROUTE_FILES := $(L2_ROUTE_FILES)
else
$(error GRADE is 140, 160 or l2)
endif

DESIGN_JSON ?= designs/$(DESIGN).json
BUILD ?= build/$(DESIGN)
NUM_CORES ?= 4
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL file list in $(DESIGN_JSON))
endif
SDC := $(if $(filter 160,$(GRADE)),$(GRADE_SDC),constraints/$(DESIGN).func.sdc)
# inputs that the specification calls asynchronous, bounded by set_max_delay in the constraints
ASYNC_INPUTS := rst_n aresetn
ORFS_RESULTS = $(abspath $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base)
ORFS_REPORTS = $(abspath $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN)/base)
STAMPS := $(BUILD)/stamps

# release
# This commit builds release 1.6: the 140 MHz macro, the 160 MHz grade and the two-lane derivative, laid
# out with antenna diodes at the blocks' edges, a diode of its own for every end after the repairs on the
# routed wires, and a later clock for memory read captures short of setup. Releases 1.0 to 1.5 build from
# their tags (v1.0 to v1.5).
RELEASE ?= 1.6
ifneq ($(RELEASE),1.6)
$(error this commit builds release 1.6; release $(RELEASE) builds from its tag v$(RELEASE))
endif
PACKAGE_RELEASE := 1.6
QPE_FUNC_SDC := constraints/arborg_qpe.func.sdc
PAIR_FUNC_SDC := constraints/arborg_pair.func.sdc
ifeq ($(GRADE),l2)
QPE_BUILD := $(L2_BUILD)
QPE_CONFIG := signoff/arborg_qpe_l2.toml
QPE_NAME := arborg_qpe_l2
HANDOFF := build/handoff/arborg_qpe_l2
PAIR_BUILD := build/arborg_pair_l2
PAIR_DESIGN_JSON := designs/arborg_pair_l2.json
PAIR_CONFIG := signoff/arborg_pair_l2.toml
PAIR_NAME := arborg_pair_l2
else ifeq ($(GRADE),160)
QPE_BUILD := $(GRADE_BUILD)
QPE_CONFIG := signoff/arborg_qpe_160.toml
QPE_NAME := arborg_qpe_160
QPE_FUNC_SDC := $(GRADE_SDC)
HANDOFF := build/handoff/arborg_qpe_160
PAIR_BUILD := build/arborg_pair_160
PAIR_DESIGN_JSON := designs/arborg_pair_160.json
PAIR_CONFIG := signoff/arborg_pair_160.toml
PAIR_NAME := arborg_pair_160
PAIR_FUNC_SDC := $(GRADE_PAIR_SDC)
else
QPE_BUILD := $(BUILD)
QPE_CONFIG := signoff/arborg_qpe.toml
QPE_NAME := arborg_qpe
HANDOFF := build/handoff/arborg_qpe
PAIR_BUILD := build/arborg_pair
PAIR_DESIGN_JSON := designs/arborg_pair.json
PAIR_CONFIG := signoff/arborg_pair.toml
PAIR_NAME := arborg_pair
endif
QPE_SIGNOFF := build/signoff/$(QPE_NAME)
PAIR_SIGNOFF := build/signoff/$(PAIR_NAME)

include tools/tools.mk
include tools/equivalence.mk
include model/model.mk
include flow/eco.mk
include $(filter %.mk,$(GRADE_ECO_FILES))
include eco/sources.mk

# Each stage is keyed on the content of its inputs and on the key of the stage before it, so that a
# changed file reruns its own stage and those after it, whatever the file dates say.
key = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))
include grade/grade.mk
include l2/l2.mk
# The grade's sources and constraints are written into build/ by make, so its synthesis is keyed on what
# they are written from.
ifeq ($(GRADE),160)
SYNTH_KEY := $(call key,$(DESIGN) $(RTL_FILES) $(GRADE_CLK_NS) $(GRADE_ACLK_NS),$(GRADE_PATCHES) $(GRADE_SOURCE_FILES) \
  constraints/arborg_qpe.func.sdc scripts/grade_sdc.py $(SYNTH_INPUTS))
else ifeq ($(GRADE),l2)
SYNTH_KEY := $(call key,$(DESIGN) $(RTL_FILES),$(L2_PATCHES) $(L2_SOURCE_FILES) $(SDC) $(SYNTH_INPUTS))
else
SYNTH_KEY := $(call key,$(DESIGN) $(RTL_FILES),$(ECO_PATCHES) $(ECO_SOURCE_FILES) $(SDC) $(SYNTH_INPUTS))
endif
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/config.mk $(GRADE_FLOW_FILES) flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl \
  flow/make_tracks.tcl flow/fastroute.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),flow/tapcell.tcl flow/scan_replace.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),flow/pdn.tcl flow/pdn_check.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),flow/place.mk flow/scan_stitch.tcl $(GRADE_PLACE_FILES))
PLACE_CHECK_KEY := $(call key,$(PLACE_KEY),flow/place_check.tcl flow/image.tcl)
CTS_KEY := $(call key,$(PLACE_CHECK_KEY),flow/cts.mk flow/clock_trunk.tcl flow/cts_repair.tcl flow/layer_rc.tcl \
  flow/stage_report.tcl)
GRT_KEY := $(call key,$(CTS_KEY),flow/route.mk flow/route_layers.tcl flow/antenna_diodes.tcl flow/antenna_diode_procs.tcl)
ROUTE_KEY := $(call key,$(GRT_KEY),flow/route.mk $(GRADE_ROUTE_FILES) tools/hooks/route_clock.tcl)
ECO_KEY := $(call key,$(ROUTE_KEY),flow/eco.mk $(GRADE_ECO_FILES) flow/eco.tcl flow/layer_rc.tcl flow/fastroute.tcl flow/route_layers.tcl \
  $(ECO_REPAIR_TCL) flow/route_check.tcl flow/antenna_diode_procs.tcl flow/antenna_diode_mend.tcl)
FINAL_KEY := $(call key,$(ECO_KEY),flow/final_image.tcl)

.PHONY: ci synth netlist floorplan place cts grt route eco final readme-picture equivalence final-equivalence check-floorplan ci-flow clean-flow signoff \
  clock-report scan-sim

# the README's test command: every check of a landing
ci:
	bash scripts/ci.sh

# every product to GDS, the sign-off command and the project's own checks: the three products of release
# 1.6, or the one that GRADE names
signoff:
	$(if $(filter command line,$(origin GRADE)),PRODUCTS=$(GRADE)) bash scripts/signoff.sh

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/pdn-$(PDN_KEY)
place: $(STAMPS)/place-check-$(PLACE_CHECK_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD)/placed.def

# synthesis
$(STAMPS)/synth-$(SYNTH_KEY): | $(if $(filter 160,$(GRADE)),$(GRADE_SRC)/key-$(GRADE_SOURCE_KEY) $(GRADE_SDC)) \
  $(if $(filter l2,$(GRADE)),$(L2_SRC)/key-$(L2_SOURCE_KEY)) $(if $(filter 140,$(GRADE)),$(ECO_SRC)/key-$(ECO_SOURCE_KEY))
	rm -f $(STAMPS)/synth-*
	$(call run_synth,$(BUILD)/synth)
	cp $(BUILD)/synth/synth.v $(BUILD)/synth.v
	$(call run_synth_units,$(BUILD)/synth)
	$(PYTHON) scripts/cells_by_unit.py $(BUILD)/synth/synth_units.v --top $(DESIGN) --macro $(SRAM_NAME) \
	  > $(BUILD)/cells_by_unit.txt
	cat $(BUILD)/cells_by_unit.txt
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	mkdir -p $(STAMPS) && touch $@

# netlist alone, for a level that is not laid out here yet
netlist:
	$(call run_synth,$(BUILD)/synth)
	cp $(BUILD)/synth/synth.v $(BUILD)/synth.v

# floorplan: outline, memories and pins, then scan replacement, then the grid
$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-*
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro
	touch $@

$(STAMPS)/scan-$(SCAN_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/scan-*
	$(ORFS) do-2_3_floorplan_tapcell
	cp $(ORFS_REPORTS)/scan_replace.rpt $(BUILD)/scan_replace.rpt
	touch $@

$(STAMPS)/pdn-$(PDN_KEY): $(STAMPS)/scan-$(SCAN_KEY)
	rm -f $(STAMPS)/pdn-*
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_def,$(ORFS_RESULTS)/2_floorplan.odb,$(BUILD)/floorplan.def)
	touch $@

# placement
$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/pdn-$(PDN_KEY)
	rm -f $(STAMPS)/place-[0-9a-f]*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_REPORTS)/scan_stitch.rpt $(BUILD)/scan_stitch.rpt
	$(if $(GRADE_PLACE_FILES),cp $(ORFS_REPORTS)/reset_tree.rpt $(BUILD)/reset_tree.rpt && cat $(BUILD)/reset_tree.rpt)
	$(if $(filter l2,$(GRADE)),cp $(ORFS_REPORTS)/spare_cells.rpt $(BUILD)/spare_cells.rpt && head -1 $(BUILD)/spare_cells.rpt)
	touch $@

$(STAMPS)/place-check-$(PLACE_CHECK_KEY): $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/place-check-*
	PLACE_OUT=$(abspath $(BUILD)) PLACE_ODB=$(ORFS_RESULTS)/3_place.odb SDC_FILE=$(abspath $(SDC)) \
	  PLACE_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  LIB_FILES="$(SLOW_LIB) $(SRAM_SLOW_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) ASYNC_INPUTS="$(ASYNC_INPUTS)" \
	  $(call run_pnr,flow/place_check.tcl) > $(BUILD)/place_check.log 2>&1 \
	  || { tail -30 $(BUILD)/place_check.log; exit 1; }
	cat $(BUILD)/place_report.txt
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/placed.odb
	IMAGE_DEF=$(abspath $(BUILD)/placed.def) IMAGE_FILE=$(abspath $(BUILD)/placed.png) \
	  IMAGE_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1 \
	  || { tail -20 $(BUILD)/image.log; exit 1; }
	touch $@

# Timing of a saved stage at both corners, read afresh from its database.
define stage_report
	STAGE_ODB=$(ORFS_RESULTS)/$(1).odb STAGE_SDC=$(ORFS_RESULTS)/$(2) STAGE_PARASITICS=$(3) \
	  STAGE_REPORT=$(abspath $(BUILD))/$(4)_report.txt SLOW_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" \
	  FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  STAGE_LAYER_RC=flow/layer_rc.tcl CORNER_CAPACITANCE="slow 1.12 fast 0.88" \
	  $(call run_pnr,flow/stage_report.tcl) > $(BUILD)/$(4)_report.log 2>&1 \
	  || { tail -20 $(BUILD)/$(4)_report.log; exit 1; }
	cat $(BUILD)/$(4)_report.txt
endef

# clock tree and repair at both corners
$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-check-$(PLACE_CHECK_KEY)
	rm -f $(STAMPS)/cts-*
	$(ORFS) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/cts.odb
	$(call stage_report,4_cts,4_cts.sdc,placement,cts)
	touch $@

# global route, with repair on its wires, after the antenna diodes at the blocks' edges
$(STAMPS)/grt-$(GRT_KEY): $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/grt-*
	$(ORFS) do-5_1_grt
	cp $(ORFS_REPORTS)/antenna_diodes.rpt $(BUILD)/antenna_diodes.rpt
	cat $(BUILD)/antenna_diodes.rpt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(BUILD)/grt.odb
	$(call stage_report,5_1_grt,5_1_grt.sdc,global_routing,grt)
	touch $@

# detailed route and antenna repair
$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/grt-$(GRT_KEY)
	rm -f $(STAMPS)/route-*
	$(ORFS) do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(BUILD)/routed.odb
	touch $@

# ECO on the routed database, then fill cells
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/eco-*
	rm -rf $(BUILD)/eco_check && mkdir -p $(BUILD)/eco_check
	$(ECO_ENV) ECO_INPUT=$(abspath $(BUILD))/routed.odb ECO_OUTPUT=$(abspath $(BUILD))/eco.odb \
	  ECO_CHECK_DIR=$(abspath $(BUILD))/eco_check ECO_ROUTE_CHECK=flow/route_check.tcl \
	  ECO_CHECK_THREADS=$(NUM_CORES) ECO_RECHECK_REPAIR=tools/hooks/eco_repair.tcl \
	  ECO_REPORT=$(abspath $(BUILD))/eco_report.txt ECO_SPEF=$(abspath $(BUILD))/eco.spef \
	  ECO_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  SLOW_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIB)" \
	  FUNCTIONAL_SDC=$(abspath $(SDC)) ECO_LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_NAME=$(SRAM_NAME) ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) $(call run_pnr,flow/eco.tcl) > $(BUILD)/eco.log 2>&1 \
	  || { tail -30 $(BUILD)/eco.log; exit 1; }
	cat $(BUILD)/eco_report.txt
	cp $(BUILD)/eco.odb $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final report, views, stream and picture
$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/eco-$(ECO_KEY)
	rm -f $(STAMPS)/final-*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	$(call stage_report,6_final,6_final.sdc,extraction,final)
	IMAGE_DEF=$(abspath $(BUILD)/final.def) IMAGE_FILE=$(abspath $(BUILD)/final.png) \
	  IMAGE_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_image.tcl > $(BUILD)/final_image.log 2>&1 \
	  || { tail -20 $(BUILD)/final_image.log; exit 1; }
	touch $@

# the README's picture, a few hundred pixels wide
README_PICTURE := doc/figures/$(if $(filter 160,$(GRADE)),arborg_qpe_160,$(if $(filter l2,$(GRADE)),arborg_qpe_l2,arborg_qpe)).png
readme-picture: final
	IMAGE_DEF=$(abspath $(BUILD)/final.def) IMAGE_FILE=$(abspath $(README_PICTURE)) IMAGE_RESOLUTION=4.5 \
	  IMAGE_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_image.tcl > $(BUILD)/readme_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/readme_picture.log; exit 1; }

# checks
# the final layout, or with FLOORPLAN_DEF the placed one
FLOORPLAN_DEF ?= $(QPE_BUILD)/final.def
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --floorplan-def $(BUILD)/floorplan.def \
	  --config $(FLOW_CONFIG) --scan-report $(BUILD)/scan_replace.rpt

# insertion delay and skew over every sink, against the specification's targets and caps
CLOCK_DEF ?= $(QPE_BUILD)/final.def
CLOCK_REPORT ?= $(QPE_BUILD)/clock_report.txt
clock-report: final
	CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_REPORT=$(abspath $(CLOCK_REPORT)) CLOCK_SDC=$(abspath $(SDC)) \
	  CLOCK_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  CLOCK_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) \
	  CLOCK_NAMES="clk aclk" CLOCK_INSERTION="2.4 2.7" CLOCK_SKEW="0.4 0.6" CLOCK_MEAN_GAP=0.15 CLOCK_LEAST_TREE=0.2 \
	  CLOCK_CAPACITANCE=1.12 \
	  $(call run_pnr,scripts/clock_report.tcl) > $(basename $(CLOCK_REPORT)).log 2>&1 \
	  || { tail -20 $(basename $(CLOCK_REPORT)).log; exit 1; }
	cat $(CLOCK_REPORT)

# scan shift through every chain of a netlist, by default the final one
SCAN_NETLIST ?= $(QPE_BUILD)/final.v
scan-sim: final
	sh tests/scan/run.sh $(SCAN_NETLIST) $(BUILD)/scan_stitch.rpt $(QPE_BUILD)/scan_sim

equivalence: place
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/placed.v,$(BUILD)/synth/stages)

# the final netlist against the RTL, by way of a copy with the routed repair's pin swaps put back
final-equivalence: final
	$(call run_routed_equivalence,$(BUILD)/final_equivalence,$(BUILD)/final.v,$(BUILD)/placed.v,$(BUILD)/synth/stages)

clean-flow:
	rm -rf $(BUILD)

include scripts/checks.mk
include tools/pair.mk
include flow/pair/pair.mk
include scripts/handoff.mk
include grade/mixed.mk
