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
include eco/eco.mk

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

# slice clock gates in Icarus, and the same run on two bad expectations
.PHONY: clock-gating clock-gating-negative

clock-gating:
	tests/clock_gating/clock_gating.sh

clock-gating-negative:
	tests/clock_gating/clock_gating.sh --negative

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
# SIGNOFF_RECORD=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=

signoff-slice:
	signoff run signoff/prc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top:
	signoff run signoff/prc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The whole run: both levels to GDS, then every check, then the same for
# release 1.1, the ECO on release 1.0's routed top. A failing check does
# not stop the others, and the run fails at the end if any did. Checks run
# beside the build where their inputs are ready: the slice's sign-off and the
# four-state and clock gate runs during the top's layout; once the top is
# routed, its sign-off with scan shift, then the targets and flat timing,
# which read both sign-off runs' netlists and SPEF, and the hand-off views,
# which take the flat reports, beside the ECO's layout; then the ECO's
# sign-off and scripts. Each step's log is in build/signoff_steps.
SIGNOFF_STEPS = build/signoff_steps

signoff-step-%:
	@mkdir -p $(SIGNOFF_STEPS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* $(STEP_ARGS) > $(SIGNOFF_STEPS)/$*.log 2>&1; then \
	  echo "signoff: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "signoff: $* FAILED in $$(( $$(date +%s) - start )) s, see $(SIGNOFF_STEPS)/$*.log"; \
	  touch $(SIGNOFF_STEPS)/$*.failed; \
	fi

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) slice
	$(MAKE) slice-views
	$(MAKE) top-synth PRC_TOP_CORES=8
	$(MAKE) -j4 top signoff-step-signoff-slice signoff-step-four-state signoff-step-clock-gating PRC_TOP_CORES=8 \
	  STEP_ARGS="SIGNOFF_JOBS=4 SIGNOFF_RECORD=$(SIGNOFF_RECORD)"
	$(MAKE) -j2 signoff-release-1.0-checks signoff-eco-build
	$(MAKE) -j2 signoff-step-eco-signoff signoff-step-eco-scan-shift STEP_ARGS="SIGNOFF_JOBS=12 SIGNOFF_RECORD=$(SIGNOFF_RECORD)"
	$(MAKE) -j3 signoff-step-eco-targets signoff-step-eco-flat-timing $(if $(SIGNOFF_RECORD),signoff-step-eco-release) \
	  STEP_ARGS="FLAT_CPUS=0-3 SIGNOFF_JOBS=9"
	$(MAKE) signoff-step-eco-handoff STEP_ARGS="HANDOFF_JOBS=8 HANDOFF_CPUS=4-11"
	@failed=$$(cd $(SIGNOFF_STEPS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Once the top is routed, release 1.0's checks (about 14 of the 15 cores
# with the ECO beside them: 4 sign-off jobs and scan shift, then flat timing
# and targets, then the hand-off on four cores) run beside the ECO's
# layout, whose router takes 8 threads.
.PHONY: signoff-release-1.0-checks signoff-eco-build
signoff-release-1.0-checks:
	$(MAKE) -j2 signoff-step-signoff-top signoff-step-scan-shift STEP_ARGS="SIGNOFF_JOBS=4 SIGNOFF_RECORD=$(SIGNOFF_RECORD)"
	$(MAKE) -j2 signoff-step-targets signoff-step-flat-timing STEP_ARGS=FLAT_CPUS=0-3
	$(MAKE) signoff-step-handoff STEP_ARGS="HANDOFF_JOBS=4 HANDOFF_CPUS=0-3"

# The ECO's router takes 12 threads, as in ECO run 8 (runs/eco-gate.rst),
# whose route the stage then repeats on the same start.
signoff-eco-build:
	$(MAKE) signoff-step-eco-layout STEP_ARGS="PRC_TOP_CORES=12 ECO_CORES=8"
	$(MAKE) signoff-step-eco-four-state

clean:
	rm -rf build/prc_slice build/prc_top build/signoff build/flat build/scan_shift build/targets build/handoff build/handoff_work build/handoff_work_negative build/clock_gating $(SIGNOFF_STEPS) \
	  build/eco build/flat_eco build/scan_shift_eco build/targets_eco build/handoff_1.1 build/fourstate_eco
