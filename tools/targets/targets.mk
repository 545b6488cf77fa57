# Specification targets that sign-off does not measure: SLVT share, slice
# utilization, channels, latency in every instance, idle power

TARGETS_PY       ?= python3 -B
TARGETS_DIR      := tools/targets
TARGETS_OUT      ?= build/targets
TARGETS_JOBS     ?= 3

# inputs, final files by default
TARGETS_SLICE_NETLIST ?= build/prc_slice/results/asap7/prc_slice/base/6_final.v
TARGETS_SLICE_ODB     ?= build/prc_slice/results/asap7/prc_slice/base/6_final.odb
TARGETS_TOP_SDC       ?= constraints/prc_top.sdc

# TARGETS_DEV=1 takes the placed top of the fifth run before routing. Its
# netlist is written from the database, so the SLVT share and the channels
# are marked as estimates. The idle power has inputs of its own below.
TARGETS_DEV ?= 0
ifeq ($(TARGETS_DEV),1)
TARGETS_TOP_ODB     ?= build/prc_top_fifth/results/asap7/prc_top/base/3_place.odb
TARGETS_TOP_NETLIST ?= $(TARGETS_OUT)/dev/prc_top_3_place.v
TARGETS_LABEL       ?= estimate
else
TARGETS_TOP_ODB     ?= build/prc_top/results/asap7/prc_top/base/6_final.odb
TARGETS_TOP_NETLIST ?= build/prc_top/results/asap7/prc_top/base/6_final.v
TARGETS_LABEL       ?=
endif

# bench log for the latency, where TARGETS_RUN_BENCH=0 reads an existing run
TARGETS_BENCH_DIR ?= $(TARGETS_OUT)/bench
TARGETS_RUN_BENCH ?= 1
TARGETS_SIGNOFF_CONFIG ?= signoff/prc_top.toml
TARGETS_BENCH_LOG ?= $(TARGETS_BENCH_DIR)/bench/run.test=workload.log

# limits
# The slice utilization of 54% is a sizing target without a tolerance of its
# own. We accept 3 points either way, which covers the repair buffers.
TARGETS_SLVT_LIMIT       ?= 28
TARGETS_UTILIZATION      ?= 54
TARGETS_UTILIZATION_BAND ?= 3
TARGETS_CHANNEL_LIMIT    ?= 12
TARGETS_LATENCY_LIMIT    ?= 29
TARGETS_IDLE_LIMIT       ?= 15
TARGETS_COVERAGE_MIN     ?= 95

# power at the typical corner of the sign-off power check, from the sign-off
# layouts of both levels. Idle is one uplink slot of the idle case with one
# measurement per track, 64 in the slot.
TARGETS_POWER_TOP_NETLIST   ?= build/signoff/prc_top/layout/final.v
TARGETS_POWER_TOP_SPEF      ?= build/signoff/prc_top/parasitics/TT.spef
TARGETS_POWER_SLICE_NETLIST ?= build/signoff/prc_slice/layout/final.v
TARGETS_POWER_SLICE_SPEF    ?= build/signoff/prc_slice/parasitics/TT.spef
TARGETS_POWER_GATESIM       ?= $(TARGETS_OUT)/gatesim
TARGETS_POWER_LABEL         ?=
TARGETS_LIB_DIR     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
TARGETS_CORNER      ?= TT
TARGETS_MACRO_LIBS  ?= $(TARGETS_LIB_DIR)/fakeram7_64x256.lib $(TARGETS_LIB_DIR)/fakeram_256x128.lib
TARGETS_SIM_TIMEOUT ?= 3600
TARGETS_STA_TIMEOUT ?= 3600
TARGETS_BUILD_TIMEOUT ?= 3600
TARGETS_SLOT_CYCLES           ?= 552960
TARGETS_MEASUREMENTS_PER_SLOT ?= 64
TARGETS_POWER_SIM    = $(TARGETS_POWER_GATESIM)/obj/power_sim
TARGETS_POWER_ARGS   = --lib-dir $(TARGETS_LIB_DIR) --corner $(TARGETS_CORNER) --macro-lib $(TARGETS_MACRO_LIBS) \
  --slice-netlist $(TARGETS_POWER_SLICE_NETLIST) --top-netlist $(TARGETS_POWER_TOP_NETLIST) \
  --top-sdc $(TARGETS_TOP_SDC) --top-spef $(TARGETS_POWER_TOP_SPEF) --slice-spef $(TARGETS_POWER_SLICE_SPEF) \
  --slot-cycles $(TARGETS_SLOT_CYCLES) --measurements-per-slot $(TARGETS_MEASUREMENTS_PER_SLOT) \
  --limit $(TARGETS_IDLE_LIMIT) --coverage-min $(TARGETS_COVERAGE_MIN) --jobs $(TARGETS_JOBS) \
  --sim-timeout $(TARGETS_SIM_TIMEOUT) --sta-timeout $(TARGETS_STA_TIMEOUT)

TARGETS_RESULTS = $(TARGETS_OUT)/results
TARGETS_NAMES   = slvt_share slice_utilization channels latency idle_power
TARGETS_LABEL_ARG = $(if $(TARGETS_LABEL),--label $(TARGETS_LABEL))

.PHONY: targets targets-slvt targets-floorplan targets-latency targets-power targets-negative targets-power-negative

targets:
	rm -rf $(TARGETS_RESULTS)
	mkdir -p $(TARGETS_RESULTS)
	$(MAKE) -k -f $(TARGETS_DIR)/targets.mk targets-slvt targets-floorplan targets-latency targets-power \
	  2>&1 | tee $(TARGETS_OUT)/targets.log
	$(TARGETS_PY) $(TARGETS_DIR)/results.py --results $(TARGETS_RESULTS) --out $(TARGETS_OUT)/targets.txt \
	  $(TARGETS_NAMES)

# development netlist of the placed top
$(TARGETS_OUT)/dev/prc_top_3_place.v: $(TARGETS_TOP_ODB)
	mkdir -p $(@D)
	TARGETS_NETLIST_ODB=$< TARGETS_NETLIST_OUT=$@ timeout 600 openroad -no_init -exit \
	  $(TARGETS_DIR)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# SLVT share
targets-slvt: $(TARGETS_TOP_NETLIST)
	mkdir -p $(TARGETS_RESULTS)
	$(TARGETS_PY) $(TARGETS_DIR)/slvt_share.py --slice-netlist $(TARGETS_SLICE_NETLIST) \
	  --top-netlist $(TARGETS_TOP_NETLIST) --limit $(TARGETS_SLVT_LIMIT) $(TARGETS_LABEL_ARG) \
	  --report $(TARGETS_OUT)/slvt_share.txt --result $(TARGETS_RESULTS)/slvt_share.txt

# slice utilization and channels
targets-floorplan:
	mkdir -p $(TARGETS_RESULTS)
	rm -f $(TARGETS_OUT)/floorplan.figures
	TARGETS_SLICE_ODB=$(TARGETS_SLICE_ODB) TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) \
	  TARGETS_FIGURES=$(TARGETS_OUT)/floorplan.figures timeout 900 openroad -no_init -exit \
	  $(TARGETS_DIR)/floorplan_figures.tcl > $(TARGETS_OUT)/floorplan.log 2>&1
	$(TARGETS_PY) $(TARGETS_DIR)/floorplan_targets.py --figures $(TARGETS_OUT)/floorplan.figures \
	  --slice-odb $(TARGETS_SLICE_ODB) --top-odb $(TARGETS_TOP_ODB) \
	  --utilization $(TARGETS_UTILIZATION) --utilization-tolerance $(TARGETS_UTILIZATION_BAND) \
	  --channel-limit $(TARGETS_CHANNEL_LIMIT) $(TARGETS_LABEL_ARG) --report $(TARGETS_OUT)/floorplan.txt \
	  --result-utilization $(TARGETS_RESULTS)/slice_utilization.txt --result-channels $(TARGETS_RESULTS)/channels.txt

# latency in every instance, from the RTL bench through sign-off
targets-latency:
	mkdir -p $(TARGETS_RESULTS)
ifeq ($(TARGETS_RUN_BENCH),1)
	signoff run $(TARGETS_SIGNOFF_CONFIG) --only lock,design,bench -j $(TARGETS_JOBS) --out $(TARGETS_BENCH_DIR) \
	  > $(TARGETS_OUT)/bench.log 2>&1 || true
endif
	$(TARGETS_PY) $(TARGETS_DIR)/latency_target.py --log "$(TARGETS_BENCH_LOG)" --limit $(TARGETS_LATENCY_LIMIT) \
	  --report $(TARGETS_OUT)/latency.txt --result $(TARGETS_RESULTS)/latency.txt

# idle power: gate-level model, simulations and analyses
$(TARGETS_POWER_GATESIM)/cells.v: $(TARGETS_POWER_TOP_NETLIST) $(TARGETS_POWER_SLICE_NETLIST) \
                                  $(TARGETS_DIR)/gate_models.py tb/models/ICGx2_ASAP7_75t_R.v
	mkdir -p $(@D)
	$(TARGETS_PY) $(TARGETS_DIR)/gate_models.py --lib-dir $(TARGETS_LIB_DIR) --corner $(TARGETS_CORNER) \
	  --clock-gate-model tb/models/ICGx2_ASAP7_75t_R.v --work $(@D) --out $@ \
	  $(TARGETS_POWER_TOP_NETLIST) $(TARGETS_POWER_SLICE_NETLIST)

$(TARGETS_POWER_SIM): $(TARGETS_POWER_GATESIM)/cells.v $(TARGETS_DIR)/power_replay.sv \
                      rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv
	rm -rf $(TARGETS_POWER_GATESIM)/obj
	timeout $(TARGETS_BUILD_TIMEOUT) verilator --binary --timing --trace-saif -j $(TARGETS_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD --top-module power_replay \
	  -Mdir $(TARGETS_POWER_GATESIM)/obj -o power_sim $(TARGETS_POWER_GATESIM)/cells.v \
	  $(TARGETS_POWER_SLICE_NETLIST) $(TARGETS_POWER_TOP_NETLIST) rtl/macros/fakeram_256x128.sv \
	  rtl/macros/fakeram7_64x256.sv $(TARGETS_DIR)/power_replay.sv > $(TARGETS_POWER_GATESIM)/build.log 2>&1

targets-power: $(TARGETS_POWER_SIM)
	mkdir -p $(TARGETS_RESULTS)
	$(TARGETS_PY) $(TARGETS_DIR)/power_target.py --sim $(TARGETS_POWER_SIM) $(TARGETS_POWER_ARGS) \
	  $(if $(TARGETS_POWER_LABEL),--label $(TARGETS_POWER_LABEL)) --work $(TARGETS_OUT)/power \
	  --report $(TARGETS_OUT)/idle_power.txt --result $(TARGETS_RESULTS)/idle_power.txt

# The power check on three bad inputs: a missing top SPEF, an idle case whose
# slot has lost its measurements, and the workload's activity taken as idle
# (from the last targets-power run). Each must fail.
TARGETS_POWER_NEGATIVE = $(TARGETS_OUT)/negative/power

targets-power-negative:
	rm -rf $(TARGETS_POWER_NEGATIVE)
	mkdir -p $(TARGETS_POWER_NEGATIVE)/missing $(TARGETS_POWER_NEGATIVE)/measurements $(TARGETS_POWER_NEGATIVE)/activity
	-$(TARGETS_PY) $(TARGETS_DIR)/power_target.py --sim $(TARGETS_POWER_SIM) $(TARGETS_POWER_ARGS) \
	  --top-spef $(TARGETS_POWER_NEGATIVE)/missing/TT.spef --work $(TARGETS_POWER_NEGATIVE)/missing \
	  --report $(TARGETS_POWER_NEGATIVE)/missing/idle_power.report --result $(TARGETS_POWER_NEGATIVE)/missing/idle_power.txt
	awk '$$1 != "M" || $$2 < 20000' tests/cases/idle.stim > $(TARGETS_POWER_NEGATIVE)/idle_without_measurements.stim
	-$(TARGETS_PY) $(TARGETS_DIR)/power_target.py --sim $(TARGETS_POWER_SIM) $(TARGETS_POWER_ARGS) \
	  --idle-stim $(TARGETS_POWER_NEGATIVE)/idle_without_measurements.stim --work $(TARGETS_POWER_NEGATIVE)/measurements \
	  --report $(TARGETS_POWER_NEGATIVE)/measurements/idle_power.report \
	  --result $(TARGETS_POWER_NEGATIVE)/measurements/idle_power.txt
	-$(TARGETS_PY) $(TARGETS_DIR)/power_target.py $(TARGETS_POWER_ARGS) \
	  --idle-activity $(TARGETS_OUT)/power/workload.saif --workload-activity $(TARGETS_OUT)/power/workload.saif \
	  --work $(TARGETS_POWER_NEGATIVE)/activity --report $(TARGETS_POWER_NEGATIVE)/activity/idle_power.report \
	  --result $(TARGETS_POWER_NEGATIVE)/activity/idle_power.txt
	for case in missing measurements activity; do \
	  $(TARGETS_PY) $(TARGETS_DIR)/results.py --negative --results $(TARGETS_POWER_NEGATIVE)/$$case \
	    --out $(TARGETS_POWER_NEGATIVE)/$$case/negative.txt idle_power || exit 1; \
	done

# Each script once on a broken input, which it must fail, and the power check
# on its three
TARGETS_NEGATIVE = $(TARGETS_OUT)/negative

targets-negative:
	rm -rf $(TARGETS_NEGATIVE)
	mkdir -p $(TARGETS_NEGATIVE)/results
	awk '/_ASAP7_75t_L / && ++cells % 3 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
	  $(TARGETS_SLICE_NETLIST) > $(TARGETS_NEGATIVE)/slice_slvt.v
	-$(TARGETS_PY) $(TARGETS_DIR)/slvt_share.py --slice-netlist $(TARGETS_NEGATIVE)/slice_slvt.v \
	  --top-netlist $(TARGETS_TOP_NETLIST) --limit $(TARGETS_SLVT_LIMIT) \
	  --report $(TARGETS_NEGATIVE)/slvt_share.txt --result $(TARGETS_NEGATIVE)/results/slvt_share.txt
	TARGETS_MOVE_ODB=$(TARGETS_TOP_ODB) TARGETS_MOVE_INSTANCE='g_slice[3].u_slice' TARGETS_MOVE_UM=10 \
	  TARGETS_MOVE_OUT=$(TARGETS_NEGATIVE)/top_moved.odb timeout 600 openroad -no_init -exit \
	  $(TARGETS_DIR)/move_instance.tcl > $(TARGETS_NEGATIVE)/move_instance.log 2>&1
	TARGETS_SLICE_ODB=$(TARGETS_SLICE_ODB) TARGETS_TOP_ODB=$(TARGETS_NEGATIVE)/top_moved.odb \
	  TARGETS_FIGURES=$(TARGETS_NEGATIVE)/floorplan.figures timeout 900 openroad -no_init -exit \
	  $(TARGETS_DIR)/floorplan_figures.tcl > $(TARGETS_NEGATIVE)/floorplan.log 2>&1
	-$(TARGETS_PY) $(TARGETS_DIR)/floorplan_targets.py --figures $(TARGETS_NEGATIVE)/floorplan.figures \
	  --slice-odb $(TARGETS_SLICE_ODB) --top-odb $(TARGETS_NEGATIVE)/top_moved.odb \
	  --channel-limit $(TARGETS_CHANNEL_LIMIT) --report $(TARGETS_NEGATIVE)/floorplan.txt \
	  --result-utilization $(TARGETS_NEGATIVE)/results/slice_utilization.txt \
	  --result-channels $(TARGETS_NEGATIVE)/results/channels.txt
	sed -E 's/^( *slice 5: [0-9]+ words checked, [0-9]+ optional seen, latency )[0-9]+( cycles)/\121\2/' \
	  "$(TARGETS_BENCH_LOG)" > $(TARGETS_NEGATIVE)/workload.log
	grep -q 'slice 5: .* latency 21 cycles' $(TARGETS_NEGATIVE)/workload.log
	-$(TARGETS_PY) $(TARGETS_DIR)/latency_target.py --log $(TARGETS_NEGATIVE)/workload.log \
	  --limit $(TARGETS_LATENCY_LIMIT) --report $(TARGETS_NEGATIVE)/latency.txt \
	  --result $(TARGETS_NEGATIVE)/results/latency.txt
	$(TARGETS_PY) $(TARGETS_DIR)/results.py --negative --results $(TARGETS_NEGATIVE)/results \
	  --out $(TARGETS_NEGATIVE)/negative.txt slvt_share channels latency
	$(MAKE) -f $(TARGETS_DIR)/targets.mk targets-power-negative
