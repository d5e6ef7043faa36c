# the engine-ID patches on a copy of the RTL and testbenches

# The engine-ID change of release 1.1 stands as patches, which apply to a copy of the RTL and testbenches
# that the 140 MHz macro's design descriptions name. The grade and the derivative apply them to copies of
# their own, ahead of their own patches.
ECO_PATCHES := eco/engine_id_rtl.patch eco/engine_id_tb.patch
ECO_SRC := build/eco/src
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_SOURCE_KEY := $(call key,$(ECO_PATCHES) $(ECO_SOURCE_FILES),$(ECO_PATCHES) $(ECO_SOURCE_FILES))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/key-$(ECO_SOURCE_KEY)

$(ECO_SRC)/key-$(ECO_SOURCE_KEY):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
