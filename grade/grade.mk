# release 1.2: sources and constraints of the 160 MHz grade

# The grade's RTL and testbench are the 140 MHz macro's: the sources with the engine-ID patches, and then
# the grade's own RTL patches (grade/rtl_*.patch), each with a timing report as its reason. They apply to a
# copy.
GRADE_PATCHES := eco/engine_id_rtl.patch eco/engine_id_tb.patch $(sort $(wildcard grade/rtl_*.patch))
GRADE_SRC := build/grade160/src
GRADE_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv))
GRADE_SOURCE_KEY := $(call key,$(GRADE_PATCHES) $(GRADE_SOURCE_FILES),$(GRADE_PATCHES) $(GRADE_SOURCE_FILES))

.PHONY: grade-sources grade-sdc

grade-sources: $(GRADE_SRC)/key-$(GRADE_SOURCE_KEY)

$(GRADE_SRC)/key-$(GRADE_SOURCE_KEY):
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The grade's functional constraints are the 140 MHz ones with the periods and the reset wires' bound
# replaced, written afresh whenever their source changes; the shift constraints are shared.
grade-sdc: $(GRADE_SDC) $(GRADE_PAIR_SDC)

$(GRADE_SDC_DIR)/%_160.func.sdc: constraints/%.func.sdc scripts/grade_sdc.py
	mkdir -p $(GRADE_SDC_DIR)
	$(PYTHON) scripts/grade_sdc.py --source $< --output $@.part --grade "$* at 160 MHz" \
	  --clk $(GRADE_CLK_NS) --aclk $(GRADE_ACLK_NS) --source-clk $(SOURCE_CLK_NS) --source-aclk $(SOURCE_ACLK_NS)
	mv $@.part $@

# The grade's netlist proved against the 140 MHz macro's RTL, the placed one by default and the final one
# with GRADE_FUNCTION_NETLIST=build/arborg_qpe_160/final.v. The grade's layout is proved against the
# grade's own RTL by sign-off's rtl and equiv checks and make final-equivalence; this proof shows in
# addition that the grade's RTL patches keep the macro's function at every port and memory pin.
GRADE_REFERENCE_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/arborg_qpe.json)

.PHONY: grade-function grade-function-proof

grade-function: eco-sources
	$(MAKE) --no-print-directory grade-function-proof GRADE=160 GRADE_FUNCTION_NETLIST=$(GRADE_FUNCTION_NETLIST)

grade-function-proof: RTL_FILES = $(GRADE_REFERENCE_FILES)
GRADE_FUNCTION_NETLIST ?= $(GRADE_BUILD)/placed.v
grade-function-proof: place
	$(call run_equivalence,$(BUILD)/function_equivalence,$(GRADE_FUNCTION_NETLIST),$(BUILD)/synth/stages)

