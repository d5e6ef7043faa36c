# pair level

# Synthesis keeps each engine as a box and maps only the pair's ties. The boxes come out with the
# engine's LANES parameter, which layout and timing tools refuse on a macro, so it is dropped. It equals
# the engine's default (1, or 2 in the two-lane derivative), so the netlist is unchanged.
PAIR_SYNTH_SCRIPT := tools/pair_synth.tcl
PAIR_BOX_LANES ?= $(if $(filter l2,$(GRADE)),2,1)

define run_pair_synth
	mkdir -p $(1)
	SYNTH_DIR=$(abspath $(1)) SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIB)" TECH_LEF=$(TECH_LEF) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BOX=arborg_qpe DESIGN_TOP=arborg_pair RTL_FILES="$(2)" \
	  $(SYNTH_EXE) $(PAIR_SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
	sed -E 's/^(\s*arborg_qpe) #\(\.LANES\(32.sh0*$(PAIR_BOX_LANES)\)\)/\1/' $(1)/synth.v > $(3)
	if grep -q 'arborg_qpe #' $(3); then echo "pair synthesis: a box kept a parameter other than LANES = $(PAIR_BOX_LANES)"; exit 1; fi
endef
