# Masvingo-PRC: build, flow and sign-off entry points, from the repository root

PYTHON ?= python3
SIGNOFF_JOBS ?= 8
SLICE = $(MAKE) -C flow/slice

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all lint model-test cases cases-check four-state bench mutants check \
        slice-place slice-checks floorplan-check floorplan-check-negative slice signoff-slice signoff-top signoff clean

all: check

include flow/top/top.mk
include tests/scan_shift/scan_shift.mk
include flow/handoff/handoff.mk
include flow/flat/flat.mk
include tools/targets/targets.mk

# sources
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
	  --top-module prc_top $(RTL_FILES) rtl/macros/*.sv -v $(KIT_SEQ_MODEL)

rtl/prc_sine_rom.sv: tools/gen_sine_table.py
	$(PYTHON) tools/gen_sine_table.py $@

# model and generated cases
model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# RTL bench and mutants through the sign-off command
bench:
	signoff run signoff/prc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/prc_top.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

four-state:
	tests/four_state.sh

check: model-test cases-check four-state bench

# slice flow
slice-place:
	$(SLICE) place

slice-checks:
	$(SLICE) check

floorplan-check:
	$(SLICE) floorplan-check

floorplan-check-negative:
	$(SLICE) floorplan-check-negative

slice:
	$(SLICE) finish

# sign-off, slice first
signoff-slice:
	signoff run signoff/prc_slice.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/prc_top.toml -j $(SIGNOFF_JOBS)

# The whole run: both levels to GDS, then every check. A failing check does
# not stop the others, and the run fails at the end if any did.
SIGNOFF_CHECKS = signoff-slice signoff-top flat-timing scan-shift four-state targets handoff

signoff:
	$(MAKE) slice
	$(MAKE) slice-views
	$(MAKE) top
	@failed=""; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf build/prc_slice build/prc_top build/signoff build/flat build/scan_shift build/targets build/handoff
