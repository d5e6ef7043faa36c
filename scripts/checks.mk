# netlist checks that the sign-off command does not make
# The netlist defaults to the placed one. Its layout is the file of the same name with .def, and CHECK_SPEF
# gives the layout's parasitics once routed (wire estimates from placement without it).
CHECK_NETLIST ?= $(BUILD)/placed.v
CHECK_SPEF ?=

.PHONY: reset-check power-ratio exit-criteria

# each product into a folder of its own, so that they can run at once
reset-check:
	RESET_CHECK_DIR=$(if $(filter 140,$(GRADE)),build/checks/reset,build/checks/reset_$(GRADE)) \
	  bash scripts/reset_check.sh $(CHECK_NETLIST)

# Each product is simulated and timed at its own clock, into a folder of its own.
POWER_DIR := $(if $(filter 140,$(GRADE)),build/checks/power,build/checks/power_$(GRADE))
POWER_PERIOD_NS := $(if $(filter 160,$(GRADE)),$(GRADE_CLK_NS),$(SOURCE_CLK_NS))

power-ratio:
	PNR_EXE=$(PNR_EXE) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) \
	  $(PYTHON) scripts/power_ratio.py --netlist $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --sdc $(QPE_FUNC_SDC) --period-ns $(POWER_PERIOD_NS) --out $(POWER_DIR)

# Exit criteria, read from the sign-off reports and the reports of the package's checks. A report that is
# missing, unparsed or older than what it was made from fails its criterion.
POWER_REPORT := $(POWER_DIR)/power_ratio.txt
POWER_LIMIT_PCT := 15

exit-criteria:
	@$(PYTHON) scripts/exit_criteria.py --pending signoff/pending \
	  --signoff $(QPE_NAME)=$(QPE_SIGNOFF)/report.json \
	  --signoff $(PAIR_NAME)=$(PAIR_SIGNOFF)/report.json --allow-open $(PAIR_NAME) \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(VIEW_CHECK)/$(corner)_compare.txt) --liberty-limit-ns $(VIEW_LIMIT_NS) \
	  $(foreach file,$(HANDOFF)/arborg_qpe.lef $(HANDOFF_LIBS) $(QPE_BUILD)/final.v $(QPE_BUILD)/final_report.spef,--inputs liberty=$(file)) \
	  --chains $(PAIR_CHAINS)/report.txt --chain-modes "$(PAIR_MODES)" --chain-corners "$(VIEW_CORNERS)" \
	  --chain-links $(PAIR_LINKS) \
	  $(foreach mode,$(PAIR_MODES),$(foreach corner,$(PAIR_CORNERS),--flat $(PAIR_TIMING)/$(mode)_$(corner).txt)) \
	  --power $(POWER_REPORT) --power-limit-pct $(POWER_LIMIT_PCT) --power-netlist $(QPE_BUILD)/final.v \
	  --power-period-ns $(POWER_PERIOD_NS)

# IR feed points
# Sign-off feeds the macro's static IR analysis at the crossings of its TopMetal1 supply pins with the
# chip's TopMetal2 straps, placed as in the integration notes. The sign-off configuration holds the points,
# and this check holds them to the layout's straps.
IR_STRAPS := --pitch 75.6 --vdd-offset 69.14 --vss-offset 31.34

.PHONY: ir-sources
ir-sources: final
	$(PYTHON) scripts/ir_sources.py --def $(QPE_BUILD)/final.def $(IR_STRAPS) --check $(QPE_CONFIG)

# nearest shape of each layer at every edge, for the integration notes
.PHONY: edge-report
edge-report: final
	$(PYTHON_EXE) scripts/edge_report.py --gds $(QPE_BUILD)/final.gds --top $(DESIGN) --width 1270.08 --height 1905.12 \
	  --macro $(SRAM_NAME)

# Antenna ratios of the engine's stream by the kit's deck with a diode or driver counted only from the
# metal that joins it, and by the project's cumulative deck against the technology LEF's limits, as a chip
# top sees the nets that cross the macro's edge. Both decks are seen to fail first on a stream with one
# unprotected long wire, and the cumulative deck on one whose wire joins the gate through a Metal3 bridge.
ANTENNA_WORK := $(QPE_BUILD)/antenna_strict
.PHONY: antenna-strict
antenna-strict: final
	rm -rf $(ANTENNA_WORK) && mkdir -p $(ANTENNA_WORK)/long_wire $(ANTENNA_WORK)/jumper
	$(PYTHON_EXE) tests/antenna/long_wire.py $(ANTENNA_WORK)/long_wire/long_wire.gds
	if $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_WORK)/long_wire/long_wire.gds --top antenna_long_wire \
	  --tech-lef $(TECH_LEF) --work $(ANTENNA_WORK)/long_wire > $(ANTENNA_WORK)/long_wire/check.txt; then \
	  cat $(ANTENNA_WORK)/long_wire/check.txt; echo "antenna-strict: the long wire passed"; exit 1; fi
	cat $(ANTENNA_WORK)/long_wire/check.txt
	grep -Eq "^strict antenna deck .*: 31 rules, [1-9][0-9]* markers" $(ANTENNA_WORK)/long_wire/check.txt \
	  || { echo "antenna-strict: the strict deck passed the long wire"; exit 1; }
	grep -Eq "^cumulative antenna deck .*: 7 rules, [1-9][0-9]* markers" $(ANTENNA_WORK)/long_wire/check.txt \
	  || { echo "antenna-strict: the cumulative deck passed the long wire"; exit 1; }
	$(PYTHON_EXE) tests/antenna/long_wire.py --jumper $(ANTENNA_WORK)/jumper/jumper.gds
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_WORK)/jumper/jumper.gds --top antenna_long_wire \
	  --tech-lef $(TECH_LEF) --work $(ANTENNA_WORK)/jumper > $(ANTENNA_WORK)/jumper/check.txt || true
	cat $(ANTENNA_WORK)/jumper/check.txt
	grep -Eq "^cumulative antenna deck .*: 7 rules, [1-9][0-9]* markers" $(ANTENNA_WORK)/jumper/check.txt \
	  || { echo "antenna-strict: the cumulative deck passed the wire behind a Metal3 bridge"; exit 1; }
	$(PYTHON) scripts/antenna_strict.py --gds $(QPE_BUILD)/final.gds --top $(DESIGN) --tech-lef $(TECH_LEF) \
	  --work $(ANTENNA_WORK) --threads 4

# Antenna diodes of the final layout as the integration notes (Antennas) state them: a diode on the net
# within 20 um of every input pin and each gate on its net, and within 80 um of every memory or engine input
# that logic drives and each gate behind a memory or engine output, whose diodes the legalizer spreads
# along the memory's crowded edge (scripts/check_antenna_diodes.tcl; the ECO stage adds a diode where
# none lies within 20 um, or 80 um of a memory input, flow/eco.mk). The check is first run with the diodes
# of the clk pin's net taken off, and must find that pin then.
DIODE_CHECK = CHECK_LEFS="$(strip $(1))" CHECK_DEF=$(strip $(2)) CHECK_REPORT=$(strip $(3)) CHECK_DIODE_REACH=20 \
  CHECK_BLOCK_REACH=80 CHECK_TIE_CELLS='sg13g2_tie*' $(strip $(4)) openroad -no_splash -exit \
  scripts/check_antenna_diodes.tcl
.PHONY: antenna-diodes pair-antenna-diodes
antenna-diodes: final
	rm -rf $(QPE_BUILD)/antenna_diodes && mkdir -p $(QPE_BUILD)/antenna_diodes
	$(call DIODE_CHECK,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),$(QPE_BUILD)/final.def,\
	  $(QPE_BUILD)/antenna_diodes/stripped.rpt,CHECK_STRIP=clk) > $(QPE_BUILD)/antenna_diodes/stripped.log 2>&1 \
	  || { tail -5 $(QPE_BUILD)/antenna_diodes/stripped.log; exit 1; }
	grep "^antenna diodes: the check finds" $(QPE_BUILD)/antenna_diodes/stripped.log
	$(call DIODE_CHECK,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),$(QPE_BUILD)/final.def,\
	  $(QPE_BUILD)/antenna_diodes/check.rpt) > $(QPE_BUILD)/antenna_diodes/check.log 2>&1 \
	  || { grep "^MISS" $(QPE_BUILD)/antenna_diodes/check.rpt | head -20; tail -2 $(QPE_BUILD)/antenna_diodes/check.log; exit 1; }
	tail -2 $(QPE_BUILD)/antenna_diodes/check.log

pair-antenna-diodes: $(PAIR_BUILD)/final.def
	rm -rf $(PAIR_BUILD)/antenna_diodes && mkdir -p $(PAIR_BUILD)/antenna_diodes
	$(call DIODE_CHECK,$(PAIR_LEFS),$(PAIR_BUILD)/final.def,$(PAIR_BUILD)/antenna_diodes/stripped.rpt,CHECK_STRIP=clk) \
	  > $(PAIR_BUILD)/antenna_diodes/stripped.log 2>&1 || { tail -5 $(PAIR_BUILD)/antenna_diodes/stripped.log; exit 1; }
	grep "^antenna diodes: the check finds" $(PAIR_BUILD)/antenna_diodes/stripped.log
	$(call DIODE_CHECK,$(PAIR_LEFS),$(PAIR_BUILD)/final.def,$(PAIR_BUILD)/antenna_diodes/check.rpt) \
	  > $(PAIR_BUILD)/antenna_diodes/check.log 2>&1 \
	  || { grep "^MISS" $(PAIR_BUILD)/antenna_diodes/check.rpt | head -20; tail -2 $(PAIR_BUILD)/antenna_diodes/check.log; exit 1; }
	tail -2 $(PAIR_BUILD)/antenna_diodes/check.log

# Both decks on the macro's stream with a 1 mm chip wire, 0.2 um wide, ending on every input pin from
# outside, as a chip top's router may draw them (tests/antenna/chip_wires.py): a wire that a diode does not
# reach on the pin's own metal fails the kit's deck made stricter. Run by hand, not by make signoff: about
# 25 minutes.
CHIP_WIRES_WORK := $(QPE_BUILD)/antenna_chip_wires
.PHONY: antenna-chip-wires
antenna-chip-wires: final
	rm -rf $(CHIP_WIRES_WORK) && mkdir -p $(CHIP_WIRES_WORK)
	$(PYTHON_EXE) tests/antenna/chip_wires.py --gds $(QPE_BUILD)/final.gds --def $(QPE_BUILD)/final.def \
	  --macro $(DESIGN) --top antenna_chip_wires --output $(CHIP_WIRES_WORK)/chip_wires.gds --all-inputs
	$(PYTHON) scripts/antenna_strict.py --gds $(CHIP_WIRES_WORK)/chip_wires.gds --top antenna_chip_wires \
	  --tech-lef $(TECH_LEF) --work $(CHIP_WIRES_WORK) --threads 4

# the same decks on the pair's stream, with the engines' streams and their memories inside
PAIR_ANTENNA_WORK := $(PAIR_BUILD)/antenna_strict
.PHONY: pair-antenna-strict
pair-antenna-strict: $(PAIR_BUILD)/final.gds
	rm -rf $(PAIR_ANTENNA_WORK)
	$(PYTHON) scripts/antenna_strict.py --gds $(PAIR_BUILD)/final.gds --top arborg_pair --tech-lef $(TECH_LEF) \
	  --work $(PAIR_ANTENNA_WORK) --threads 4
