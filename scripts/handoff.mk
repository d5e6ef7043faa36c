# hand-off package of the engine, from its signed-off layout
QPE_FINAL_GDS := $(QPE_FINAL_ODB:.odb=.gds)
HANDOFF_WORK := $(HANDOFF)_work
HANDOFF_MODES := func shift
# the functional constraints are the grade's; shift is shared by every grade
QPE_SDC_func := $(QPE_FUNC_SDC)
QPE_SDC_shift := constraints/arborg_qpe.shift.sdc

# sign-off's extraction corner behind each corner of the views
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Sign-off counts the port budgets from the register nearest the mean clock arrival at each corner, while
# the package names one register for all three, so the read-back slack may differ from sign-off's by that
# register's offset from the mean at a corner.
HANDOFF_SDC_TOLERANCE_NS := 0.005

HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/arborg_qpe_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/arborg_qpe_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/arborg_qpe.$(mode).sdc)
HANDOFF_FILES := $(HANDOFF)/arborg_qpe.gds $(HANDOFF)/arborg_qpe.lef $(HANDOFF)/arborg_qpe.pins $(HANDOFF_LIBS) \
  $(HANDOFF)/arborg_qpe.v $(HANDOFF)/arborg_qpe.pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
# the derivative's spare cells by kind, name and location
HANDOFF_SPARES := $(if $(filter l2,$(GRADE)),$(HANDOFF)/arborg_qpe.spares.txt)
HANDOFF_FILES += $(HANDOFF_SPARES)

.PHONY: handoff

# The manifest is written on every call, because the commit can change when no file does.
handoff: $(HANDOFF_FILES)
	$(PYTHON) scripts/handoff_manifest.py --package $(HANDOFF) --release $(PACKAGE_RELEASE) --grade $(GRADE) --report $(QPE_SIGNOFF)/report.json \
	  --config $(QPE_CONFIG) --parasitics $(QPE_SIGNOFF)/parasitics --gds arborg_qpe.gds \
	  --copy arborg_qpe.gds=$(QPE_FINAL_GDS) --copy arborg_qpe.lef=$(QPE_VIEWS)/arborg_qpe.lef \
	  --copy arborg_qpe.pins=$(QPE_VIEWS)/arborg_qpe.pins \
	  $(foreach corner,$(VIEW_CORNERS),--copy arborg_qpe_$(corner).lib=$(QPE_VIEWS)/arborg_qpe_$(corner).lib) \
	  $(foreach corner,$(VIEW_CORNERS), \
	    --signoff-copy arborg_qpe_$(corner).spef=$(QPE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	  --written arborg_qpe.v=$(QPE_FINAL_ODB) --written arborg_qpe.pg.v=$(QPE_FINAL_ODB) \
	  $(foreach mode,$(HANDOFF_MODES),--written arborg_qpe.$(mode).sdc=$(QPE_SDC_$(mode))) \
	  $(if $(HANDOFF_SPARES),--written arborg_qpe.spares.txt=$(QPE_BUILD)/final.def)

$(HANDOFF)/arborg_qpe.spares.txt: $(QPE_BUILD)/final.def scripts/spare_cells.py
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/spare_cells.py $< --lef $(STDCELL_LEF) > $@.part || { tail -20 $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@

# stream, abstract, pin order and Liberty, as built
$(HANDOFF)/arborg_qpe.gds: $(QPE_FINAL_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/arborg_qpe.lef $(HANDOFF)/arborg_qpe.pins: $(HANDOFF)/%: $(QPE_VIEWS)/%
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_LIBS): $(HANDOFF)/%.lib: $(QPE_VIEWS)/%.lib
	mkdir -p $(HANDOFF)
	cp $< $@

# sign-off's own extraction
$(HANDOFF_SPEFS) &: $(foreach corner,$(VIEW_CORNERS),$(QPE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
	mkdir -p $(HANDOFF)
	$(foreach corner,$(VIEW_CORNERS), \
	  cp $(QPE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/arborg_qpe_$(corner).spef;)

# netlists without and with supply pins
$(HANDOFF)/arborg_qpe.v $(HANDOFF)/arborg_qpe.pg.v &: $(QPE_FINAL_ODB) scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	NETLIST_ODB=$(QPE_FINAL_ODB) NETLIST_PLAIN=$(HANDOFF)/arborg_qpe.v NETLIST_SUPPLY=$(HANDOFF)/arborg_qpe.pg.v \
	  $(call run_pnr,scripts/handoff_netlist.tcl) > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { rm -f $(HANDOFF)/arborg_qpe.v $(HANDOFF)/arborg_qpe.pg.v; tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# Constraints by mode with sign-off's port references resolved on the final layout, read back in
# another timer before they go into the package.
$(HANDOFF)/arborg_qpe.func.sdc: $(QPE_SDC_func)
$(HANDOFF)/arborg_qpe.shift.sdc: $(QPE_SDC_shift)
$(HANDOFF)/arborg_qpe.%.sdc: $(QPE_FINAL_ODB) $(HANDOFF_SPEFS) $(HANDOFF)/arborg_qpe.v \
  $(QPE_SIGNOFF)/report.json scripts/resolve_sdc.tcl scripts/sdc_readback.tcl scripts/check_handoff_sdc.py
	mkdir -p $(HANDOFF_WORK)
	RESOLVE_CORNERS="$(VIEW_CORNERS)" RESOLVE_ODB=$(QPE_FINAL_ODB) RESOLVE_SDC=$(QPE_SDC_$*) RESOLVE_OUT=$(HANDOFF_WORK)/written.$*.sdc \
	  $(foreach corner,$(VIEW_CORNERS),RESOLVE_LIBS_$(corner)="$(CORNER_LIBS_$(corner))" \
	    RESOLVE_SPEF_$(corner)=$(HANDOFF)/arborg_qpe_$(corner).spef) \
	  $(call run_pnr,scripts/resolve_sdc.tcl) > $(HANDOFF_WORK)/resolve.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/resolve.$*.log; exit 1; }
	grep "^resolve:" $(HANDOFF_WORK)/resolve.$*.log
	{ echo "# $* mode of arborg_qpe, written by make handoff from $(QPE_SDC_$*) on $(QPE_FINAL_ODB) with clocks propagated"; \
	  echo "# Port delays count from the register that -reference_pin names, the one nearest the mean clock"; \
	  echo "# arrival at the $(VIEW_CORNERS) corners. Loads are in pF and times in ns."; \
	  cat $(HANDOFF_WORK)/written.$*.sdc; } > $(HANDOFF_WORK)/arborg_qpe.$*.sdc
	$(PYTHON) scripts/check_handoff_sdc.py --sdc $(HANDOFF_WORK)/arborg_qpe.$*.sdc --mode $* --top arborg_qpe \
	  --netlist $(HANDOFF)/arborg_qpe.v --report $(QPE_SIGNOFF)/report.json \
	  --tolerance-ns $(HANDOFF_SDC_TOLERANCE_NS) --log $(HANDOFF_WORK)/readback.$*.log \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(SIGNOFF_CORNER_$(corner)) \
	    $(foreach lib,$(CORNER_LIBS_$(corner)),--lib $(corner)=$(lib)) --spef $(corner)=$(HANDOFF)/arborg_qpe_$(corner).spef)
	cp $(HANDOFF_WORK)/arborg_qpe.$*.sdc $@
