# netlist checks that the sign-off command does not make
# The netlist defaults to the placed one. Its layout is the file of the same name with .def, and CHECK_SPEF
# gives the layout's parasitics once routed (wire estimates from placement without it).
CHECK_NETLIST ?= $(BUILD)/placed.v
CHECK_SPEF ?=

.PHONY: reset-check power-ratio

reset-check:
	bash scripts/reset_check.sh $(CHECK_NETLIST)

power-ratio:
	PNR_EXE=$(PNR_EXE) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) \
	  $(PYTHON) scripts/power_ratio.py --netlist $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

# IR feed points
# Sign-off feeds the macro's static IR analysis at the crossings of its TopMetal1 supply pins with the
# chip's TopMetal2 straps, placed as in the integration notes. The sign-off configuration holds the points,
# and this check holds them to the layout's straps.
IR_STRAPS := --pitch 75.6 --vdd-offset 69.14 --vss-offset 31.34

.PHONY: ir-sources
ir-sources: final
	$(PYTHON) scripts/ir_sources.py --def $(BUILD)/final.def $(IR_STRAPS) --check signoff/arborg_qpe.toml
