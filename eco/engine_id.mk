# release 1.1: CONFIG reads the engine_id strap, as an ECO on the release 1.0 database

# patched copy of the RTL and testbenches
# The frozen RTL and testbenches stay as they are. The patches apply to a copy, which the ECO's design
# descriptions name.
ECO_PATCHES := eco/engine_id_rtl.patch eco/engine_id_tb.patch
ECO_SRC := build/eco/src
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_SOURCE_KEY := $(call key,$(ECO_PATCHES) $(ECO_SOURCE_FILES),$(ECO_PATCHES) $(ECO_SOURCE_FILES))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/key-$(ECO_SOURCE_KEY)

$(ECO_SRC)/key-$(ECO_SOURCE_KEY):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the layout edit on the release 1.0 database
ECO_START := build/arborg_qpe/final.odb
ECO_LAYOUT_ENV = ECO_INPUT=$(abspath $(ECO_START)) ECO_OUT_DIR=$(abspath $(ECO_BUILD)) \
  ECO_REPORT=$(abspath $(ECO_BUILD))/eco_report.txt \
  ECO_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
  SLOW_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIB)" \
  FUNCTIONAL_SDC=$(abspath $(SDC)) ECO_LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  ECO_ROUTE_SCRIPTS="flow/fastroute.tcl flow/route_layers.tcl" CORNER_CAPACITANCE="slow 1.12 fast 0.88" \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 CLOCK_MIN_LAYER=Metal4 CLOCK_MAX_LAYER=TopMetal1 \
  TOP_LAYER_ADJUSTMENT=0.3 TOP_LAYER_MEMORY_ADJUSTMENT=0.5 FLOW_MAX_TRANSITION=1.0 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
ECO_LAYOUT_KEY := $(call key,$(FINAL_KEY) $(ECO_LAYOUT_ENV),flow/eco_engine_id.tcl flow/eco_route.tcl \
  flow/eco_finish.tcl flow/def_held_nets.py flow/free_sites.py scripts/eco_changes.py flow/layer_rc.tcl flow/fastroute.tcl \
  flow/route_layers.tcl)

.PHONY: eco-layout

eco-layout: $(ECO_BUILD)/stamps/layout-$(ECO_LAYOUT_KEY)

# The edit, then the route of the changed nets with every other net held, then the spliced layout's
# timing, database, DEF and netlist. The report ends with what changed against release 1.0's DEF.
$(ECO_BUILD)/stamps/layout-$(ECO_LAYOUT_KEY): $(STAMPS)/final-$(FINAL_KEY)
	rm -rf $(ECO_BUILD)/stamps/layout-* && mkdir -p $(ECO_BUILD)/stamps
	$(MAKE) --no-print-directory eco-start-check
	$(PYTHON) flow/free_sites.py --def $(ECO_START:.odb=.def) --tech-lef $(TECH_LEF) --output $(ECO_BUILD)/free_sites.txt
	$(ECO_LAYOUT_ENV) ECO_FREE_SITES=$(ECO_BUILD)/free_sites.txt $(call run_pnr,flow/eco_engine_id.tcl) > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	$(PYTHON) flow/def_held_nets.py hold --input $(ECO_BUILD)/edited.def --output $(ECO_BUILD)/held.def \
	  --tech-lef $(TECH_LEF) $$(sed 's/^/--net /' $(ECO_BUILD)/touched_nets.txt)
	$(ECO_LAYOUT_ENV) ECO_ROUTE_INPUT=$(ECO_BUILD)/held.def ECO_ROUTE_OUTPUT=$(ECO_BUILD)/held_routed.def \
	  ECO_ROUTE_DRC=$(ECO_BUILD)/route_drc.rpt ECO_TOUCHED=$(ECO_BUILD)/touched_nets.txt \
	  $(call run_pnr,flow/eco_route.tcl) > $(ECO_BUILD)/eco_route.log 2>&1 || { tail -30 $(ECO_BUILD)/eco_route.log; exit 1; }
	grep "^eco route:" $(ECO_BUILD)/eco_route.log
	$(PYTHON) flow/def_held_nets.py splice --input $(ECO_BUILD)/edited.def --routed $(ECO_BUILD)/held_routed.def \
	  --output $(ECO_BUILD)/spliced.def $$(sed 's/^/--net /' $(ECO_BUILD)/touched_nets.txt)
	rm -f $(ECO_BUILD)/final_drc.rpt
	$(ECO_LAYOUT_ENV) ECO_FINISH_INPUT=$(ECO_BUILD)/spliced.def ECO_FINISH_SPEF=$(abspath $(ECO_BUILD))/final_report.spef \
	  ECO_FINISH_DRC=$(ECO_BUILD)/final_drc.rpt $(call run_pnr,flow/eco_finish.tcl) > $(ECO_BUILD)/eco_finish.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco_finish.log; exit 1; }
	if [ ! -f $(ECO_BUILD)/final_drc.rpt ] || [ -s $(ECO_BUILD)/final_drc.rpt ]; then \
	  echo "eco: the layout breaks routing rules, or no report of them"; exit 1; fi
	$(PYTHON) scripts/eco_changes.py --before $(ECO_START:.odb=.def) --after $(ECO_BUILD)/final.def \
	  >> $(ECO_BUILD)/eco_report.txt
	cat $(ECO_BUILD)/eco_report.txt
	touch $@

# stream, merged with the cells' and memories' own as the flow's final stage does
ECO_GDS_LEFS := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
ECO_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/layout-$(ECO_LAYOUT_KEY)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(ECO_GDS_LEFS) --reference-dir $(abspath $(ECO_BUILD)) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(ECO_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_BUILD)/gds.log; exit 1; }

# synthesis of the patched RTL, the reference of the ECO's equivalence checks
ECO_SYNTH_KEY := $(call key,$(ECO_SOURCE_KEY),constraints/arborg_qpe.func.sdc $(SYNTH_INPUTS) designs/arborg_qpe_eco.json)

.PHONY: eco-synth

eco-synth: $(ECO_BUILD)/stamps/synth-$(ECO_SYNTH_KEY)

$(ECO_BUILD)/stamps/synth-$(ECO_SYNTH_KEY): $(ECO_SRC)/key-$(ECO_SOURCE_KEY)
	rm -f $(ECO_BUILD)/stamps/synth-* && mkdir -p $(ECO_BUILD)/stamps
	$(MAKE) --no-print-directory netlist DESIGN_JSON=designs/arborg_qpe_eco.json BUILD=$(ECO_BUILD)
	touch $@

# the ECO's netlist proved equal to the patched RTL, by way of a copy with the repair's pin swaps put back
.PHONY: eco-equivalence eco-equivalence-proof

ECO_EQUIVALENCE_NETLIST ?= $(ECO_BUILD)/final.v
ECO_EQUIVALENCE_DIR ?= $(ECO_BUILD)/equivalence

eco-equivalence: eco-layout eco-sources
	$(MAKE) --no-print-directory eco-equivalence-proof DESIGN_JSON=designs/arborg_qpe_eco.json

eco-equivalence-proof:
	$(call run_eco_equivalence,$(ECO_EQUIVALENCE_DIR),$(ECO_EQUIVALENCE_NETLIST),$(BUILD)/placed.v,$(BUILD)/synth/stages)

# The start must be the release 1.0 database: its final DEF as the release run of v1.0 wrote it.
ECO_START_DEF_SHA256 := fe84dee7bb74afb846b70ad4b0aa483495aff4b8f55e2ca02885ce0f2344479c

.PHONY: eco-start-check

eco-start-check: final
	@digest=$$(sha256sum $(ECO_START:.odb=.def) | cut -d' ' -f1); \
	if [ "$$digest" = "$(ECO_START_DEF_SHA256)" ]; then \
	  echo "release 1.0 final DEF $(ECO_START:.odb=.def): sha256 $$digest, equal to release 1.0's"; \
	else \
	  echo "release 1.0 final DEF $(ECO_START:.odb=.def): sha256 $$digest, release 1.0's is $(ECO_START_DEF_SHA256)"; exit 1; \
	fi

# picture of the ECO's nets over the west part of the layout, for the run record
ECO_PICTURE := doc/figures/arborg_qpe_eco_nets.png

.PHONY: eco-picture

eco-picture: eco-layout
	$(PYTHON) flow/eco_image_def.py --def $(ECO_BUILD)/final.def --nets $(ECO_BUILD)/touched_nets.txt \
	  --output $(ECO_BUILD)/eco_nets.def
	IMAGE_DEF=$(abspath $(ECO_BUILD)/eco_nets.def) IMAGE_FILE=$(abspath $(ECO_PICTURE)) IMAGE_AREA="0 0 640 1905.12" \
	  IMAGE_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco_image.tcl > $(ECO_BUILD)/eco_image.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_image.log; exit 1; }
