# release 1.3: sources of the two-lane derivative

# The derivative's RTL and testbench are the 140 MHz macro's: the sources with the engine-ID patches, and
# then the derivative's own RTL patches (l2/rtl_*.patch). The first sets the engine's LANES parameter to 2
# as its default, since the locked testbench overrides no parameter; any further one has a timing report
# as its reason. They apply to a copy.
L2_PATCHES := eco/engine_id_rtl.patch eco/engine_id_tb.patch $(sort $(wildcard l2/rtl_*.patch))
L2_SRC := build/l2/src
L2_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv))
L2_SOURCE_KEY := $(call key,$(L2_PATCHES) $(L2_SOURCE_FILES),$(L2_PATCHES) $(L2_SOURCE_FILES))

.PHONY: l2-sources

l2-sources: $(L2_SRC)/key-$(L2_SOURCE_KEY)

$(L2_SRC)/key-$(L2_SOURCE_KEY):
	rm -rf $(L2_SRC) && mkdir -p $(L2_SRC)
	cp -r rtl tb $(L2_SRC)/
	for patch in $(L2_PATCHES); do \
	  patch -d $(L2_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	grep -q 'parameter int LANES = 2$$' $(L2_SRC)/rtl/arborg_qpe.sv || { echo "l2 sources: LANES is not 2"; exit 1; }
	touch $@

# spare cells
# The mix and pitch are the flow's (flow/spares.mk). The listing reads the final DEF and fails on a spare
# whose input is not tied or whose output is wired.
ifeq ($(GRADE),l2)
include flow/spares.mk
endif

.PHONY: spare-cells

spare-cells: final
	$(PYTHON) scripts/spare_cells.py $(BUILD)/final.def --lef $(STDCELL_LEF) > $(BUILD)/spare_cells.txt \
	  || { tail -20 $(BUILD)/spare_cells.txt; exit 1; }
	tail -n 11 $(BUILD)/spare_cells.txt

# memory paths
# The worst read and write paths of the memories at the slow and fast corners, against the design's worst,
# on sign-off's extraction of the final layout, one corner in each session.
MEMORY_PATHS := $(BUILD)/memory_paths
MEMORY_CORNER_slow := slow_1p08V_125C
MEMORY_CORNER_fast := fast_1p32V_m40C

.PHONY: memory-paths

memory-paths: final
	mkdir -p $(MEMORY_PATHS)
	for corner in slow fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB) $(SRAM_SLOW_LIB)"; spef=$(QPE_SIGNOFF)/parasitics/$(MEMORY_CORNER_slow).spef;; \
	    fast) libs="$(FAST_LIB) $(SRAM_FAST_LIB)"; spef=$(QPE_SIGNOFF)/parasitics/$(MEMORY_CORNER_fast).spef;; esac; \
	  [ -s $$spef ] || { echo "memory paths: no sign-off extraction $$spef"; exit 1; }; \
	  MEMORY_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef" \
	    MEMORY_LIBS="$$libs" MEMORY_NETLIST=$(BUILD)/final.v MEMORY_SPEF=$$spef MEMORY_SDC=$(SDC) SRAM_NAME=$(SRAM_NAME) \
	    MEMORY_CORNER=$$corner MEMORY_REPORT=$(MEMORY_PATHS)/$$corner.txt \
	    $(call run_pnr,scripts/memory_paths.tcl) > $(MEMORY_PATHS)/$$corner.log 2>&1 \
	    || { tail -20 $(MEMORY_PATHS)/$$corner.log; exit 1; }; \
	  cat $(MEMORY_PATHS)/$$corner.txt; \
	done
