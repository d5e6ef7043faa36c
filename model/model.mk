MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_CC := gcc
MODEL_CFLAGS := -O2 -std=c11 -Wall -Wextra
MODEL_BUILD := build/model
MODEL_PYTHON := python3

.PHONY: cases fpcalc model-check

$(MODEL_BUILD):
	mkdir -p $@

fpcalc: $(MODEL_BUILD)/fpcalc

$(MODEL_BUILD)/fpcalc: model/fpcalc.c model/fp32.c model/fp32.h | $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/fpcalc.c model/fp32.c

$(MODEL_BUILD)/gen_cases: model/gen_cases.c model/qpe_model.c model/fp32.c model/qpe_model.h model/fp32.h | $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/gen_cases.c model/qpe_model.c model/fp32.c

$(MODEL_BUILD)/abort_points: model/abort_points.c model/qpe_model.c model/fp32.c model/qpe_model.h model/fp32.h | $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/abort_points.c model/fp32.c

cases: $(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/abort_points
	mkdir -p tests/cases
	rm -f tests/cases/*.hex tests/cases/README.rst
	$(MODEL_BUILD)/gen_cases tests/cases
	$(MODEL_BUILD)/abort_points tests/cases abort_restart abort_factor_nonfinite

model-check: $(MODEL_BUILD)/fpcalc
	$(MODEL_PYTHON) model/check_fp.py --fpcalc $(MODEL_BUILD)/fpcalc
	$(MODEL_PYTHON) model/check_double.py tests/cases

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
