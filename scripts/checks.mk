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
