# the engine's final database, from which its views and the hand-off package are written
QPE_FINAL_ODB ?= $(QPE_BUILD)/final.odb
QPE_VIEWS := $(QPE_BUILD)/views
# The pair reads the engine from the hand-off package alone.
PAIR_LAYOUT := $(PAIR_BUILD)/layout
PAIR_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PAIR_DESIGN_JSON))

STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB := $(PLATFORM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
CORNER_LIBS_slow := $(SLOW_LIB) $(SRAM_SLOW_LIB)
CORNER_LIBS_typ := $(TYP_LIB) $(SRAM_TYP_LIB)
CORNER_LIBS_fast := $(FAST_LIB) $(SRAM_FAST_LIB)
CELL_LIB_slow := $(SLOW_LIB)
CELL_LIB_typ := $(TYP_LIB)
CELL_LIB_fast := $(FAST_LIB)
VIEW_CORNERS := slow typ fast

.PHONY: views check-views pair-synth pair-layout pair-timing pair-chain-timing

# hand-off views of the engine
views: $(QPE_VIEWS)/arborg_qpe.lef $(QPE_VIEWS)/arborg_qpe.pins \
  $(foreach corner,$(VIEW_CORNERS),$(QPE_VIEWS)/arborg_qpe_$(corner).lib)

$(QPE_VIEWS)/arborg_qpe.lef $(QPE_VIEWS)/arborg_qpe.pins &: $(QPE_FINAL_ODB) flow/pair/abstract.tcl
	mkdir -p $(QPE_VIEWS)
	VIEW_ODB=$(QPE_FINAL_ODB) VIEW_LEF=$(QPE_VIEWS)/arborg_qpe.lef VIEW_PINS=$(QPE_VIEWS)/arborg_qpe.pins \
	  $(call run_pnr,flow/pair/abstract.tcl) > $(QPE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(QPE_VIEWS)/abstract.log; exit 1; }

# The timing views are written from the functional constraints without their driving cells, which would
# otherwise be counted into every arc.
$(QPE_VIEWS)/arborg_qpe.views.sdc: $(QPE_FUNC_SDC)
	mkdir -p $(QPE_VIEWS)
	echo "# written by make views from $< without its set_driving_cell lines" > $@
	sed '/^set_driving_cell/d' $< >> $@
	if grep -q '^ *set_driving_cell' $@; then echo "views: a set_driving_cell line is left in $@"; exit 1; fi

# one corner in each session
$(QPE_VIEWS)/arborg_qpe_%.lib: $(QPE_FINAL_ODB) $(QPE_BUILD)/final_report.spef $(QPE_VIEWS)/arborg_qpe.views.sdc \
  flow/pair/timing_view.tcl
	VIEW_LIBS="$(CORNER_LIBS_$*)" VIEW_ODB=$(QPE_FINAL_ODB) VIEW_SPEF=$(QPE_BUILD)/final_report.spef \
	  VIEW_SDC=$(QPE_VIEWS)/arborg_qpe.views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(call run_pnr,flow/pair/timing_view.tcl) > $(QPE_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(QPE_VIEWS)/$*.log; exit 1; }

# the package's Liberty port timing against the engine's own timing, at every corner
VIEW_CHECK := $(QPE_BUILD)/view_check
VIEW_MODELS ?= $(HANDOFF)
VIEW_LIMIT_NS := 0.1
# Reset inputs carry a bound that ignores clock latency, which a model can't hold, so the check times
# them as ordinary inputs of their clocks.
VIEW_PLAIN_INPUTS := rst_n clk aresetn aclk

# Each view's minimum clock periods must also lie within the product's clock periods
# (scripts/check_view_period.py).
check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/$(corner)_compare.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODELS)/arborg_qpe_$(corner).lib) $(QPE_FUNC_SDC) scripts/check_view_period.py
	status=0; for corner in $(VIEW_CORNERS); do \
	  cat $(VIEW_CHECK)/$${corner}_compare.txt; \
	  tail -n 1 $(VIEW_CHECK)/$${corner}_compare.txt | grep -q "^$$corner: PASS" || status=1; \
	done; \
	$(PYTHON) scripts/check_view_period.py --sdc $(QPE_FUNC_SDC) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODELS)/arborg_qpe_$(corner).lib) || status=1; \
	exit $$status

# The comparison is kept when it fails too, so that the exit criteria can read its figure.
# The port tables stay, since the exit criteria hold each comparison to the tables it was made from.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/$(corner)_flat.txt $(VIEW_CHECK)/$(corner)_model.txt)

$(VIEW_CHECK)/%_compare.txt: $(VIEW_CHECK)/%_flat.txt $(VIEW_CHECK)/%_model.txt scripts/compare_port_slack.tcl
	tclsh scripts/compare_port_slack.tcl $* $(VIEW_CHECK)/$*_flat.txt $(VIEW_CHECK)/$*_model.txt $(VIEW_LIMIT_NS) \
	  > $@.part || true
	if tail -n 1 $@.part | grep -Eq "^$*: (PASS|FAIL)"; then mv $@.part $@; else cat $@.part; rm -f $@.part; exit 1; fi

$(VIEW_CHECK)/%_flat.txt: $(QPE_BUILD)/final.v $(QPE_BUILD)/final_report.spef $(QPE_FUNC_SDC) \
  scripts/port_slack.tcl
	mkdir -p $(VIEW_CHECK)
	CHECK_ROLE=flat CHECK_TOP=arborg_qpe CHECK_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" CHECK_LIBS="$(CORNER_LIBS_$*)" \
	  CHECK_NETLIST=$(QPE_BUILD)/final.v CHECK_SPEF=$(QPE_BUILD)/final_report.spef \
	  CHECK_SDC=$(QPE_FUNC_SDC) CHECK_PLAIN_INPUTS="$(VIEW_PLAIN_INPUTS)" CHECK_TABLE=$@ \
	  CHECK_DIR=$(VIEW_CHECK) $(call run_pnr,scripts/port_slack.tcl) > $(VIEW_CHECK)/$*_flat.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEW_CHECK)/$*_flat.log; exit 1; }

$(VIEW_CHECK)/%_model.txt: $(VIEW_MODELS)/arborg_qpe_%.lib $(VIEW_MODELS)/arborg_qpe.lef $(QPE_FUNC_SDC) \
  scripts/port_slack.tcl
	mkdir -p $(VIEW_CHECK)
	CHECK_ROLE=model CHECK_TOP=arborg_qpe CHECK_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(VIEW_MODELS)/arborg_qpe.lef" \
	  CHECK_LIBS="$(CELL_LIB_$*)" CHECK_MODEL=$< CHECK_SDC=$(QPE_FUNC_SDC) \
	  CHECK_PLAIN_INPUTS="$(VIEW_PLAIN_INPUTS)" CHECK_TABLE=$@ CHECK_DIR=$(VIEW_CHECK) \
	  $(call run_pnr,scripts/port_slack.tcl) > $(VIEW_CHECK)/$*_model.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEW_CHECK)/$*_model.log; exit 1; }

# pair netlist, with the engines as boxes
pair-synth: $(PAIR_BUILD)/synth.v

$(PAIR_BUILD)/synth.v: $(PAIR_RTL) $(PAIR_DESIGN_JSON) $(PAIR_SYNTH_SCRIPT) tools/pair.mk
	$(call run_pair_synth,$(PAIR_BUILD)/synth_box,$(PAIR_RTL),$@)

# pair layout
# The margin is whole rows and whole sites, and the chain nets that meet at the shared edge are counted
# against the 77 load and 43 result chain bits.
PAIR_MARGIN := 30.24
PAIR_INSET_X := 2.88
PAIR_INSET_Y := 3.78
PAIR_HALO := 2.0
PAIR_LINKS := 120
PAIR_STRAP_WIDTH := 4.0
PAIR_STRAP_PITCH := 75.6
PAIR_STRAP_OFFSET := 20.0
PAIR_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# cells that the memory's own stream leaves empty
PAIR_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PAIR_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(HANDOFF)/arborg_qpe.lef

pair-layout: $(PAIR_BUILD)/final.def $(PAIR_BUILD)/final.gds $(PAIR_BUILD)/final.png

$(PAIR_BUILD)/final.def $(PAIR_BUILD)/final.v $(PAIR_BUILD)/final.spef &: $(PAIR_BUILD)/synth.v \
  $(HANDOFF)/arborg_qpe.lef $(HANDOFF)/arborg_qpe.pins $(HANDOFF)/arborg_qpe_slow.lib $(PAIR_FUNC_SDC) \
  flow/pair/layout.tcl flow/antenna_diode_procs.tcl flow/pair/pair.mk scripts/check_pin_order.py
	mkdir -p $(PAIR_LAYOUT)
	$(PYTHON) scripts/check_pin_order.py $(HANDOFF)/arborg_qpe.pins --links $(PAIR_LINKS)
	PAIR_LEFS="$(PAIR_LEFS)" PAIR_LIBS="$(SLOW_LIB) $(HANDOFF)/arborg_qpe_slow.lib" PAIR_NETLIST=$(PAIR_BUILD)/synth.v \
	  PAIR_SDC=$(PAIR_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MAKE_TRACKS=flow/make_tracks.tcl \
	  PAIR_MARGIN=$(PAIR_MARGIN) PAIR_INSET_X=$(PAIR_INSET_X) PAIR_INSET_Y=$(PAIR_INSET_Y) PAIR_HALO=$(PAIR_HALO) \
	  PAIR_LINKS=$(PAIR_LINKS) PAIR_STRAP_WIDTH=$(PAIR_STRAP_WIDTH) PAIR_STRAP_PITCH=$(PAIR_STRAP_PITCH) \
	  PAIR_STRAP_OFFSET=$(PAIR_STRAP_OFFSET) PAIR_CLOCK_BUFFER=sg13g2_buf_16 PAIR_PORT_BUFFER=sg13g2_buf_4 \
	  FILL_CELLS="$(PAIR_FILL_CELLS)" PAIR_OUT=$(PAIR_LAYOUT) ANTENNA_DIODE_PROCS=flow/antenna_diode_procs.tcl \
	  ANTENNA_DIODE_CELL=sg13g2_antennanp ANTENNA_TIE_CELLS='sg13g2_tie*' \
	  $(call run_pnr,flow/pair/layout.tcl) > $(PAIR_LAYOUT)/layout.log 2>&1 \
	  || { tail -30 $(PAIR_LAYOUT)/layout.log; exit 1; }
	grep "^pair:" $(PAIR_LAYOUT)/layout.log
	if [ ! -f $(PAIR_LAYOUT)/route_drc.rpt ]; then echo "pair layout: no report of the router's violations"; exit 1; fi
	if [ -s $(PAIR_LAYOUT)/route_drc.rpt ]; then echo "pair layout: the router left violations"; exit 1; fi
	cp $(PAIR_LAYOUT)/final.def $(PAIR_LAYOUT)/final.v $(PAIR_LAYOUT)/final.spef $(PAIR_BUILD)/

# stream, merged with the engine's own
$(PAIR_BUILD)/final.gds: $(PAIR_BUILD)/final.def $(HANDOFF)/arborg_qpe.gds $(HANDOFF)/arborg_qpe.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(PAIR_LAYOUT)/klayout.lyt --lef-files $(abspath $(PAIR_LEFS)) \
	  --reference-dir $(abspath $(PAIR_BUILD)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(PAIR_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=arborg_pair -rd in_def=$(PAIR_BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(abspath $(HANDOFF)/arborg_qpe.gds)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(PAIR_LAYOUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PAIR_LAYOUT)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(PAIR_LAYOUT)/gds.log; exit 1; }

$(PAIR_BUILD)/final.png: $(PAIR_BUILD)/final.def flow/pair/image.tcl
	IMAGE_DEF=$(abspath $(PAIR_BUILD)/final.def) IMAGE_FILE=$(abspath $@) IMAGE_LEFS="$(abspath $(PAIR_LEFS))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pair/image.tcl > $(PAIR_LAYOUT)/image.log 2>&1 \
	  || { tail -20 $(PAIR_LAYOUT)/image.log; exit 1; }

# flat timing of the pair, one mode and corner in each session
PAIR_TIMING := $(PAIR_BUILD)/timing
PAIR_MODES := func shift
# the functional constraints are the grade's; shift is shared by every grade
PAIR_SDC_func := $(PAIR_FUNC_SDC)
PAIR_SDC_shift := constraints/arborg_pair.shift.sdc
PAIR_CORNERS := slow fast

# Each engine takes the package's netlist and sign-off's extraction at the corner.
pair-timing: $(PAIR_BUILD)/final.v $(PAIR_BUILD)/final.spef $(HANDOFF)/arborg_qpe.v \
  $(foreach corner,$(PAIR_CORNERS),$(HANDOFF)/arborg_qpe_$(corner).spef)
	mkdir -p $(PAIR_TIMING)
	status=0; for mode in $(PAIR_MODES); do for corner in $(PAIR_CORNERS); do \
	  case $$mode in func) sdc=$(PAIR_SDC_func);; shift) sdc=$(PAIR_SDC_shift);; esac; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)";; fast) libs="$(CORNER_LIBS_fast)";; esac; \
	  rm -f $(PAIR_TIMING)/$${mode}_$$corner*; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" TIMING_LIBS="$$libs" \
	    TIMING_ENGINE_NETLIST=$(HANDOFF)/arborg_qpe.v TIMING_ENGINE_SPEF=$(HANDOFF)/arborg_qpe_$$corner.spef \
	    TIMING_PAIR_NETLIST=$(PAIR_BUILD)/final.v TIMING_PAIR_SPEF=$(PAIR_BUILD)/final.spef \
	    TIMING_SDC=$$sdc TIMING_REPORT=$(PAIR_TIMING)/$${mode}_$$corner.txt \
	    $(call run_pnr,scripts/pair_timing.tcl) > $(PAIR_TIMING)/$${mode}_$$corner.log 2>&1 || status=1; \
	  if [ -s $(PAIR_TIMING)/$${mode}_$$corner.txt ]; then grep -v ": read " $(PAIR_TIMING)/$${mode}_$$corner.txt; \
	  else echo "$$mode $$corner: no report"; tail -5 $(PAIR_TIMING)/$${mode}_$$corner.log; status=1; fi; \
	done; done; exit $$status

# chain timing between the engines by their Liberty models, one mode and corner in each session
PAIR_CHAINS := $(PAIR_BUILD)/chains

# The report is kept when timing fails too, and only a session that ends without a verdict fails the rule.
$(PAIR_CHAINS)/report.txt: $(PAIR_BUILD)/final.v $(PAIR_BUILD)/final.spef $(HANDOFF)/arborg_qpe.lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/arborg_qpe_$(corner).lib) \
  $(foreach mode,$(PAIR_MODES),$(PAIR_SDC_$(mode))) scripts/chain_timing.tcl
	rm -rf $(PAIR_CHAINS) && mkdir -p $(PAIR_CHAINS)
	for mode in $(PAIR_MODES); do for corner in $(VIEW_CORNERS); do \
	  case $$mode in func) sdc=$(PAIR_SDC_func);; shift) sdc=$(PAIR_SDC_shift);; esac; \
	  case $$corner in slow) libs="$(CELL_LIB_slow)";; typ) libs="$(CELL_LIB_typ)";; fast) libs="$(CELL_LIB_fast)";; esac; \
	  CHAIN_MODE=$$mode CHAIN_CORNER=$$corner CHAIN_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(HANDOFF)/arborg_qpe.lef" \
	    CHAIN_LIBS="$$libs $(HANDOFF)/arborg_qpe_$$corner.lib" CHAIN_NETLIST=$(PAIR_BUILD)/final.v \
	    CHAIN_SPEF=$(PAIR_BUILD)/final.spef CHAIN_SDC=$$sdc CHAIN_LINKS=$(PAIR_LINKS) \
	    CHAIN_REPORT=$(PAIR_CHAINS)/$${mode}_$$corner.txt \
	    $(call run_pnr,scripts/chain_timing.tcl) > $(PAIR_CHAINS)/$${mode}_$$corner.log 2>&1; \
	  if ! tail -n 1 $(PAIR_CHAINS)/$${mode}_$$corner.txt 2>/dev/null | grep -Eq ": (PASS|FAIL)$$"; then \
	    echo "$$mode $$corner: no verdict"; tail -n 5 $(PAIR_CHAINS)/$${mode}_$$corner.log; exit 1; fi; \
	  cat $(PAIR_CHAINS)/$${mode}_$$corner.txt >> $@.part; \
	done; done
	mv $@.part $@

pair-chain-timing: $(PAIR_CHAINS)/report.txt
	grep -v ": read " $<
	if grep -q ": FAIL$$" $<; then exit 1; fi
