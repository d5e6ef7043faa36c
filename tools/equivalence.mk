# A routed netlist defeats the synthesis stages as hints where timing repair exchanged two inputs of a
# cell. The proof then takes two eqcheck runs: the routed netlist against a copy with those inputs put
# back, register by register with nothing held and no port removed, and that copy against the RTL as
# make equivalence runs it. $(1) folder, $(2) routed netlist, $(3) placed netlist, $(4) synthesis stages.
define run_routed_equivalence
	rm -rf $(1) && mkdir -p $(1)/netlists/in
	$(PYTHON) tools/eqcheck/pin_swaps.py --lib $(SLOW_LIB) --before $(3) --after $(2) --output $(1)/prepared.v
	cp $(1)/prepared.v $(1)/netlists/in/golden.v && cp $(2) $(1)/netlists/in/candidate.v
	$(PYTHON) tools/eqcheck/job.py --paired --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --clock clk --clock aclk --budget $(EQCHECK_BUDGET_S) > $(1)/netlists/job.yaml
	cd "$$(realpath $(1)/netlists)" && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: netlist against its copy, exit $$status, not proved"; exit 1; fi
	$(call run_equivalence,$(1)/rtl,$(1)/prepared.v,$(4))
endef
