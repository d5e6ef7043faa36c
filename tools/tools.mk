SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME := RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB := $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* \
  sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/synth_units.tcl tools/tools.mk

define run_synth
	mkdir -p $(1)
	SYNTH_DIR=$(abspath $(1)) SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIB)" \
	SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB)" TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(1)/synth.log
endef

define run_synth_units
	SYNTH_DIR=$(abspath $(1)) SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIB)" \
	SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB)" TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) \
	$(SYNTH_EXE) tools/synth_units.tcl > $(1)/synth_units.log 2>&1 || { tail -20 $(1)/synth_units.log; exit 1; }
endef

# layout
# The flow's configuration: flow/config.mk for the 140 MHz macro, the grade's own for the 160 MHz grade.
FLOW_CONFIG ?= flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(BUILD)/orfs) OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) \
  NUM_CORES=$(NUM_CORES) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# clock tree
# The tree builder's own options: the platform's fanout limit of 8 binds the clock nets too, so leaves
# drive 8 pins at most; a leaf cluster spans 100 um at most, less than a memory's height, so that no leaf
# net serves the channels on both sides of a memory; the skew bound keeps the builder from spending skew
# on timing; and the slew aim at the register pins is 0.12 ns.
export CTS_ARGS := -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.3 -max_slew 0.12

# The router's own timing repair runs as the hook after detailed routing.
export POST_DETAIL_ROUTE_TCL := $(abspath tools/hooks/route_clock.tcl)

# The ECO stage's timing repair is the router's own routed repair.
ECO_REPAIR_TCL := tools/hooks/eco_repair.tcl

define run_pnr
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit $(1)
endef

define write_def
	echo 'read_db $(1); write_def $(2)' > $(dir $(2)).write_def.tcl
	$(PNR_EXE) -no_splash -exit $(dir $(2)).write_def.tcl > $(dir $(2)).write_def.log 2>&1 \
	  || { tail -20 $(dir $(2)).write_def.log; exit 1; }
endef

# equivalence
# The reference is the RTL as read, without the scan outputs, which the RTL ties low and the chains will
# drive. The netlist copy loses them too, and scan_en is held at 0, which gives the functional paths of
# the scan flops. Both clocks are listed, and with two clocks the glitch rule is off. eqcheck refuses
# inputs in its working folder and paths through a link, so it runs in the real build folder with its
# inputs in in/.
EQCHECK_BUDGET_S ?= 3000

define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py scan_out < $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	$(PYTHON) tools/eqcheck/job.py --top $(DESIGN) --findings $(1)/in/findings.txt --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --clock clk --clock aclk --hold scan_en=0 --budget $(EQCHECK_BUDGET_S) > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# A routed netlist defeats the synthesis stages as hints where timing repair exchanged two inputs of a
# cell. The proof then takes two runs: the routed netlist against a copy with those inputs put back,
# register by register with nothing held, and that copy against the RTL with release 1.0's synthesis
# stages, each given the ECO's change, as the hint. $(1) folder, $(2) ECO netlist, $(3) netlist before
# repair, $(4) the release 1.0 stages.
define run_eco_equivalence
	rm -rf $(1) && mkdir -p $(1)/netlists/in $(1)/rtl/in
	$(PYTHON) tools/eqcheck/pin_swaps.py --lib $(SLOW_LIB) --before $(3) --after $(2) --output $(1)/prepared.v
	cp $(1)/prepared.v $(1)/netlists/in/golden.v && cp $(2) $(1)/netlists/in/candidate.v
	$(PYTHON) tools/eqcheck/job.py --paired --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --clock clk --clock aclk --budget $(EQCHECK_BUDGET_S) > $(1)/netlists/job.yaml
	cd "$$(realpath $(1)/netlists)" && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: netlist against its copy, exit $$status, not proved"; exit 1; fi
	$(SYNTH_EXE) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(1)/rtl/in/findings.txt -o $(1)/rtl/in/ref.v $(RTL_FILES) > $(1)/rtl/ref.log 2>&1 \
	  || { tail -20 $(1)/rtl/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py scan_out < $(1)/prepared.v > $(1)/rtl/in/net.v
	$(PYTHON) tools/eqcheck/eco_hint.py --stages $(4) --output $(1)/rtl/in/stages
	$(PYTHON) tools/eqcheck/job.py --top $(DESIGN) --findings $(1)/rtl/in/findings.txt --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --clock clk --clock aclk --hold scan_en=0 --budget $(EQCHECK_BUDGET_S) > $(1)/rtl/job.yaml
	cd "$$(realpath $(1)/rtl)" && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: copy against the RTL, exit $$status, not proved"; exit 1; fi
endef
