# Release 1.1: the innovation gate as an ECO on release 1.0's routed top
#
# The patches are applied to a copy of the sources in build/eco/src, which
# the ECO's design JSON reads. Release 1.0's files stay as they are.

ECO_WORK     = $(CURDIR)/build/eco
ECO_SRC      = $(ECO_WORK)/src
ECO_PATCHES  = eco/rtl.patch eco/model.patch eco/tests.patch eco/rtl_apb_reset.patch eco/model_apb_reset.patch eco/tests_apb_reset.patch
ECO_VARIANT  = gate
ECO_BASE     = $(PRC_TOP_RESULTS)
ECO_RESULTS  = $(PRC_TOP_WORK)/results/asap7/prc_top/$(ECO_VARIANT)
ECO_SYNTH_RAW = $(ECO_WORK)/synth/results/asap7/prc_top/base/1_2_yosys.v
ECO_SYNTH    = $(ECO_WORK)/prc_top_eco.v
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/prc_top/parasitics
ECO_CORES   ?= 8
ECO_LIBERTY  = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*)
ECO_HASH     = sha256sum $(1) | sha256sum | cut -c1-64

ECO_RTL_FILES = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/prc_top_eco.json'))['files']))"))

.PHONY: eco-src eco-synth eco-patch eco-layout eco-scan-out-start eco-place eco-route eco-fix eco eco-signoff eco-bench

# patched copy of the sources, with the model's tests and the cases checked
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tests tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py && $(PYTHON) tests/gen_cases.py --check

# The patched RTL through the top's own synthesis, in a folder of its own.
# It is run again only when the patched sources or the flow settings change.
eco-synth: eco-src
	@mkdir -p $(ECO_WORK)/synth
	@test -f $(PRC_TOP_RESULTS)/1_2_yosys.v || { echo "eco-synth: no release 1.0 synthesis in $(PRC_TOP_RESULTS)"; exit 1; }
	@hash=$$($(call ECO_HASH,$(ECO_RTL_FILES) rtl/macros/fakeram_256x128.sv flow/top/config.mk flow/top/synth_blackbox.tcl constraints/prc_top.sdc)); \
	if [ -f $(ECO_SYNTH_RAW) ] && [ "$$(cat $(ECO_WORK)/synth/inputs.sha 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco-synth: patched RTL unchanged, synthesis kept"; \
	else \
	  rm -rf $(ECO_WORK)/synth/results $(ECO_WORK)/synth/logs $(ECO_WORK)/synth/objects $(ECO_WORK)/synth/reports; \
	  $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	    WORK_HOME=$(ECO_WORK)/synth NUM_CORES=$(ECO_CORES) \
	    VERILOG_FILES="$(ECO_RTL_FILES) $(CURDIR)/rtl/macros/fakeram_256x128.sv" \
	    $(ECO_WORK)/synth/results/asap7/prc_top/base/1_2_yosys.v || exit 1; \
	  echo "$$hash" > $(ECO_WORK)/synth/inputs.sha; \
	fi
	$(PYTHON) eco/splice_synth.py --base $(PRC_TOP_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH_RAW) \
	  --rtl rtl --patched-rtl $(ECO_SRC)/rtl --out $(ECO_SYNTH)

# The patch: both netlists dumped from OpenROAD, compared by simulation
# signatures (eco/netlist_patch.py), written as eco.tcl's patch script.
eco-patch: eco-synth
	@test -f $(ECO_BASE)/6_1_fill.odb || { echo "eco-patch: no routed release 1.0 top in $(ECO_BASE)"; exit 1; }
	DUMP_ODB=$(ECO_BASE)/6_1_fill.odb DUMP_OUT=$(ECO_WORK)/old.dump \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=7_eco_dump_old
	DUMP_VERILOG=$(ECO_SYNTH) DUMP_OUT=$(ECO_WORK)/new.dump \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=7_eco_dump_new
	DUMP_VERILOG=$(PRC_TOP_RESULTS)/1_2_yosys.v DUMP_OUT=$(ECO_WORK)/reference.dump \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=7_eco_dump_reference
	$(PYTHON) eco/netlist_patch.py --old $(ECO_WORK)/old.dump --new $(ECO_WORK)/new.dump \
	  --reference $(ECO_WORK)/reference.dump \
	  --liberty $(ECO_LIBERTY) --tcl $(ECO_WORK)/patch.tcl --summary $(ECO_WORK)/patch_summary.txt

# The ECO on the routed database, then the stock final report and GDS of
# the variant.
ECO_SETUP_MARGIN     ?= 30
ECO_HOLD_MARGIN      ?= 25
ECO_HOLD_CELL        ?= HB1xp67_ASAP7_75t_L
ECO_BOX              ?= 3
ECO_STRIP            ?= signal
ECO_MAX_DISPLACEMENT ?= 80 20
ECO_PARASITICS       ?= placement
ECO_BIN_CAP          ?= 0.55
ECO_ISOLATE_CELL     ?= BUFx2_ASAP7_75t_L
ECO_FIX_SETUP        ?= 25
ECO_FIX_HOLD         ?= 15
ECO_FIX_ALL_SETUP    ?= 3
ECO_FIX_ALL_HOLD     ?= 10
# The slice's scan output links get delay cells until the top's part of each
# is at least ECO_SCAN_OUT_TARGET ps at both corners, 15 ps above the 0 ps
# that the slice budget's minimum needs, for what routing changes.
ECO_SCAN_OUT_TARGET  ?= 15
ECO_SCAN_OUT_CELL    ?= HB2xp67_ASAP7_75t_L
ECO_SCAN_OUT_FIX     ?= 5
# Slice pins whose top's part comes within ECO_BUDGET_FIX ps of their
# budget after routing get faster gates (maximum) or slower cells (minimum),
# an output's maximum within ECO_BUDGET_FIX + ECO_BUDGET_OUTPUT ps; the
# budgets are the slice SDC's, read as flat timing reads them.
ECO_BUDGET_FIX       ?= 8
ECO_BUDGET_OUTPUT    ?= 23
ECO_BUDGETS          = $(ECO_WORK)/budgets/func.txt

# Patch and placement on ECO_PLACE_CORES threads and the route on
# PRC_TOP_CORES, as ECO run 8 was built (4 and 12), so that a rebuild
# repeats that run's database.
ECO_PLACE_CORES ?= 4
eco-layout:
	$(MAKE) eco-patch PRC_TOP_CORES=$(ECO_PLACE_CORES)
	$(MAKE) eco-scan-out-start PRC_TOP_CORES=$(ECO_PLACE_CORES)
	$(MAKE) eco-place PRC_TOP_CORES=$(ECO_PLACE_CORES)
	$(MAKE) eco-route

# the slice scan output links on the routed start, for the place stage
eco-scan-out-start:
	mkdir -p $(ECO_WORK)
	ECO_DIR=$(CURDIR)/eco ECO_WORK=$(ECO_WORK) \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/scan_out_start.tcl RUN_LOG_NAME_STEM=7_eco_scan_out_start

# placement, clock, scan and repair of the patch, from the patch script
eco-place:
	mkdir -p $(ECO_RESULTS)
	ECO_DIR=$(CURDIR)/eco ECO_PATCH=$(ECO_WORK)/patch.tcl ECO_RESULTS=$(ECO_RESULTS) ECO_WORK=$(ECO_WORK) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_BOX=$(ECO_BOX) \
	  ECO_MAX_DISPLACEMENT="$(ECO_MAX_DISPLACEMENT)" ECO_PARASITICS=$(ECO_PARASITICS) ECO_BIN_CAP=$(ECO_BIN_CAP) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL) \
	  ECO_SCAN_OUT_TARGET=$(ECO_SCAN_OUT_TARGET) ECO_SCAN_OUT_CELL=$(ECO_SCAN_OUT_CELL) \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=7_eco

# routing, from the place stage's database
eco-route:
	ECO_DIR=$(CURDIR)/eco ECO_RESULTS=$(ECO_RESULTS) ECO_VARIANT=$(ECO_VARIANT) ECO_BOX=$(ECO_BOX) ECO_STRIP=$(ECO_STRIP) \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route
	$(MAKE) eco-fix

# the last violations on the routed database, then the stock final report
# and GDS of the variant
eco-fix:
	$(MAKE) flat-budgets-func FLAT_WORK=$(patsubst $(CURDIR)/%,%,$(ECO_WORK))
	ECO_DIR=$(CURDIR)/eco ECO_RESULTS=$(ECO_RESULTS) ECO_VARIANT=$(ECO_VARIANT) ECO_FIX_SETUP=$(ECO_FIX_SETUP) \
	  ECO_FIX_HOLD=$(ECO_FIX_HOLD) ECO_FIX_ALL_SETUP=$(ECO_FIX_ALL_SETUP) ECO_FIX_ALL_HOLD=$(ECO_FIX_ALL_HOLD) ECO_SCAN_OUT_FIX=$(ECO_SCAN_OUT_FIX) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_MAX_DISPLACEMENT="$(ECO_MAX_DISPLACEMENT)" \
	  ECO_BUDGET_FIX=$(ECO_BUDGET_FIX) ECO_BUDGET_OUTPUT=$(ECO_BUDGET_OUTPUT) ECO_BUDGETS=$(ECO_BUDGETS) \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco_fix.tcl RUN_LOG_NAME_STEM=7_eco_fix
	ECO_DIR=$(CURDIR)/eco ECO_RESULTS=$(ECO_RESULTS) ECO_VARIANT=$(ECO_VARIANT) \
	  $(PRC_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco_fix_apply.tcl RUN_LOG_NAME_STEM=7_eco_fix_apply
	$(PRC_TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(ECO_FROZEN) --check

# The [frozen] table of the ECO's sign-off names the cells that this run
# swept and the repair's buffers; after a change to the patch it is written
# again here and committed.
ECO_FROZEN = $(PYTHON) eco/frozen_table.py --summary $(ECO_WORK)/patch_summary.txt \
  --record $(ECO_RESULTS)/eco_record.txt --start build/prc_top/results/asap7/prc_top/base/6_final.odb \
  --start-dump $(ECO_WORK)/old.dump \
  --out signoff/prc_top_eco_frozen.toml

.PHONY: eco-frozen
eco-frozen:
	$(ECO_FROZEN)

eco: eco-layout

# patched bench alone, as CI runs it
eco-bench: eco-src
	signoff run signoff/prc_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_bench

eco-signoff:
	signoff run signoff/prc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# release bars on the same build, once eco-signoff has recorded its figures
eco-release:
	signoff run signoff/prc_top_eco.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1.1

# The release 1.0 scripts on the ECO's top and patched sources
ECO_SIGNOFF_RUN = build/signoff/prc_top-eco

.PHONY: eco-four-state eco-scan-shift eco-flat-timing eco-targets eco-handoff

eco-four-state: eco-src
	FOUR_STATE_DESIGN=designs/prc_top_eco.json FOUR_STATE_OUT=build/fourstate_eco tests/four_state.sh

eco-scan-shift:
	$(MAKE) scan-shift SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_WORK=$(CURDIR)/build/scan_shift_eco

eco-flat-timing:
	$(MAKE) flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF_RUN) FLAT_WORK=build/flat_eco FLAT_BUDGETS=1

# The patched design's bench runs each test with cases=cases.log, which
# the bench's log names carry.
eco-targets:
	$(MAKE) targets TARGETS_OUT=build/targets_eco TARGETS_SIGNOFF_CONFIG=signoff/prc_top_eco.toml \
	  TARGETS_BENCH_LOG="build/targets_eco/bench/bench/run.test=workload,cases=cases.log" \
	  TARGETS_TOP_ODB=$(ECO_RESULTS)/6_final.odb TARGETS_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  TARGETS_POWER_TOP_NETLIST=$(ECO_SIGNOFF_RUN)/layout/final.v \
	  TARGETS_POWER_TOP_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/TT.spef

# release 1.1 hand-off: the ECO's top with the release 1.0 slice views
eco-handoff:
	$(MAKE) handoff HANDOFF_DIR=$(CURDIR)/build/handoff_1.1 HANDOFF_TOP=$(ECO_RESULTS) \
	  HANDOFF_TOP_SIGNOFF=$(CURDIR)/$(ECO_SIGNOFF_RUN) HANDOFF_FLAT=$(CURDIR)/build/flat_eco
