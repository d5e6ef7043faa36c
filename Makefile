DESIGN ?= arborg_qpe
DESIGN_JSON ?= designs/$(DESIGN).json
BUILD ?= build/$(DESIGN)
NUM_CORES ?= 4
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL file list in $(DESIGN_JSON))
endif
SDC := constraints/$(DESIGN).func.sdc
# inputs that the specification calls asynchronous, bounded by set_max_delay in the constraints
ASYNC_INPUTS := rst_n aresetn
ORFS_RESULTS = $(abspath $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base)
ORFS_REPORTS = $(abspath $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN)/base)
STAMPS := $(BUILD)/stamps

include tools/tools.mk
include model/model.mk

# Each stage is keyed on the content of its inputs and on the key of the stage before it, so that a
# changed file reruns its own stage and those after it, whatever the file dates say.
key = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))
SYNTH_KEY := $(call key,$(DESIGN) $(RTL_FILES),$(RTL_FILES) $(SDC) $(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/config.mk flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl \
  flow/make_tracks.tcl flow/fastroute.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan_replace.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),flow/pdn.tcl flow/pdn_check.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),flow/place.mk)
PLACE_CHECK_KEY := $(call key,$(PLACE_KEY),flow/place_check.tcl flow/image.tcl)

.PHONY: ci synth netlist floorplan place eqcheck check-floorplan ci-flow clean-flow

# the README's test command: every check of a landing
ci:
	bash scripts/ci.sh

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/pdn-$(PDN_KEY)
place: $(STAMPS)/place-check-$(PLACE_CHECK_KEY)

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan

# synthesis
$(STAMPS)/synth-$(SYNTH_KEY):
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

# checks
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --floorplan-def $(BUILD)/floorplan.def \
	  --config flow/config.mk --scan-report $(BUILD)/scan_replace.rpt

eqcheck: place
	$(call run_eqcheck,$(BUILD)/eqcheck,$(BUILD)/placed.v,$(BUILD)/synth/stages)

clean-flow:
	rm -rf $(BUILD)
