# Both grades abutted in one row: chain timing by the Liberty views, as the pair's chain timing, with one
# engine of each grade, in both orders, at every mode and corner of the 140 MHz row clock, which a row with
# a 140 MHz engine runs at. The 160 MHz grade's views are read under the cell name arborg_qpe_160. The
# report is kept when timing fails; only a session that ends without a verdict fails the rule.
MIXED := build/mixed_chains
MIXED_140 := build/handoff/arborg_qpe
MIXED_160 := build/handoff/arborg_qpe_160
MIXED_PAIR := build/arborg_pair
MIXED_ORDERS := 140_160 160_140

.PHONY: mixed-chain-timing

mixed-chain-timing: $(MIXED)/report.txt
	grep -v ": read " $<

$(MIXED)/report.txt: $(MIXED_140)/arborg_qpe.lef $(MIXED_160)/arborg_qpe.lef $(MIXED_PAIR)/final.v $(MIXED_PAIR)/final.spef \
  $(foreach corner,$(VIEW_CORNERS),$(MIXED_140)/arborg_qpe_$(corner).lib $(MIXED_160)/arborg_qpe_$(corner).lib) \
  constraints/arborg_pair.func.sdc constraints/arborg_pair.shift.sdc scripts/chain_timing.tcl scripts/mixed_views.py
	rm -rf $(MIXED) && mkdir -p $(MIXED)/views
	$(PYTHON) scripts/mixed_views.py --name arborg_qpe_160 --lef $(MIXED_160)/arborg_qpe.lef $(MIXED)/views/arborg_qpe_160.lef \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(MIXED_160)/arborg_qpe_$(corner).lib $(MIXED)/views/arborg_qpe_160_$(corner).lib)
	$(PYTHON) scripts/mixed_views.py --name arborg_qpe_160 --instance u_engine1 \
	  --netlist $(MIXED_PAIR)/final.v $(MIXED)/views/pair_140_160.v
	$(PYTHON) scripts/mixed_views.py --name arborg_qpe_160 --instance u_engine0 \
	  --netlist $(MIXED_PAIR)/final.v $(MIXED)/views/pair_160_140.v
	for order in $(MIXED_ORDERS); do for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs="$(CELL_LIB_slow)";; typ) libs="$(CELL_LIB_typ)";; fast) libs="$(CELL_LIB_fast)";; esac; \
	  CHAIN_MODE="$$order $$mode" CHAIN_CORNER=$$corner \
	    CHAIN_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MIXED_140)/arborg_qpe.lef $(MIXED)/views/arborg_qpe_160.lef" \
	    CHAIN_LIBS="$$libs $(MIXED_140)/arborg_qpe_$$corner.lib $(MIXED)/views/arborg_qpe_160_$$corner.lib" \
	    CHAIN_NETLIST=$(MIXED)/views/pair_$$order.v CHAIN_SPEF=$(MIXED_PAIR)/final.spef \
	    CHAIN_SDC=constraints/arborg_pair.$$mode.sdc CHAIN_LINKS=$(PAIR_LINKS) \
	    CHAIN_REPORT=$(MIXED)/$${order}_$${mode}_$$corner.txt \
	    $(call run_pnr,scripts/chain_timing.tcl) > $(MIXED)/$${order}_$${mode}_$$corner.log 2>&1; \
	  if ! tail -n 1 $(MIXED)/$${order}_$${mode}_$$corner.txt 2>/dev/null | grep -Eq ": (PASS|FAIL)$$"; then \
	    echo "$$order $$mode $$corner: no verdict"; tail -n 5 $(MIXED)/$${order}_$${mode}_$$corner.log; exit 1; fi; \
	  cat $(MIXED)/$${order}_$${mode}_$$corner.txt >> $@.part; \
	done; done; done
	mv $@.part $@
