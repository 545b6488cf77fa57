# Flat timing of prc_top with its eight slice instances

FLAT_SLICE_RUN ?= build/signoff/prc_slice
FLAT_TOP_RUN   ?= build/signoff/prc_top
FLAT_WORK       = build/flat
FLAT_SDC        = constraints/prc_top.sdc
FLAT_MODES      = func shift
FLAT_CORNERS    = SS FF
FLAT_SESSIONS   = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_CPUS      ?= 0,1
FLAT_TIMEOUT   ?= 3600
FLAT_KIT        = $(FLOW_HOME)/platforms/asap7

# FLAT_BUDGETS=1 also holds the top's part of each slice port group to the
# slice constraint set's budgets, in every instance, mode and corner.
FLAT_BUDGETS   ?= 0
FLAT_SLICE_SDC  = constraints/prc_slice.sdc
PYTHON         ?= python3

# FLAT_ESTIMATE=1 times the placed top without parasitics. Its figures are
# estimates for development, never a result.
FLAT_ESTIMATE  ?= 0
FLAT_DEV_ODB   ?= build/prc_top_fifth/results/asap7/prc_top/base/3_place.odb
FLAT_DEV_NETLIST = build/flat/dev/prc_top_place.v

ifeq ($(FLAT_ESTIMATE),1)
FLAT_TOP_NETLIST = $(FLAT_DEV_NETLIST)
flat_top_spef    =
FLAT_SUMMARY_ARGS = --estimate
else
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
flat_top_spef    = $(FLAT_TOP_RUN)/parasitics/$(1).spef
FLAT_SUMMARY_ARGS =
endif

flat_session_env = FLAT_MODE=$(firstword $(subst _, ,$(1))) FLAT_CORNER=$(lastword $(subst _, ,$(1))) \
  FLAT_OUT=$(CURDIR)/$(FLAT_WORK)/$(1) FLAT_SDC=$(CURDIR)/$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(abspath $(2)) FLAT_TOP_SPEF=$(if $(3),$(abspath $(3))) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
  FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_RUN)/layout/final.v) \
  FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_RUN)/parasitics/$(lastword $(subst _, ,$(1))).spef)

.PHONY: flat-timing flat-timing-negative flat-tools $(addprefix flat-session-,$(FLAT_SESSIONS))

flat-tools:
	@for tool in sta openroad taskset timeout /usr/bin/time $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "flat-timing: $$tool is not installed"; exit 1; }; \
	done

# development netlist
# Cells without signal pins (taps) have no timing view and are left out.
$(FLAT_DEV_NETLIST): $(FLAT_DEV_ODB) | flat-tools
	mkdir -p $(@D)
	printf '%s\n' \
	  'read_lef $(FLAT_KIT)/lef/asap7_tech_1x_201209.lef' \
	  'foreach flavour {L R SL} { read_lef $(FLAT_KIT)/lef/asap7sc7p5t_28_$${flavour}_1x_220121a.lef }' \
	  'read_lef $(FLAT_KIT)/lef/fakeram7_64x256.lef' \
	  'read_lef $(CURDIR)/build/prc_slice/views/prc_slice.lef' \
	  'read_db $(CURDIR)/$(FLAT_DEV_ODB)' \
	  'set physical {}' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set master [$$inst getMaster]' \
	  '  set kinds [lmap term [$$master getMTerms] {$$term getSigType}]' \
	  '  if {![llength [lsearch -all -inline -not -regexp $$kinds {^(POWER|GROUND)$$}]]} { lappend physical [$$master getName] }' \
	  '}' \
	  'write_verilog -remove_cells [lsort -unique $$physical] $(CURDIR)/$@' \
	  > $(@D)/write_netlist.tcl
	timeout 600 taskset -c $(FLAT_CPUS) openroad -no_splash -no_init -threads 1 -exit $(@D)/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; rm -f $@; exit 1; }

# one sta session per mode and corner, two at a time
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%: | flat-tools
	rm -rf $(FLAT_WORK)/$*
	mkdir -p $(FLAT_WORK)/$*
	$(call flat_session_env,$*,$(FLAT_TOP_NETLIST),$(call flat_top_spef,$(lastword $(subst _, ,$*)))) \
	  /usr/bin/time -f '%e %M' -o $(FLAT_WORK)/$*/time.txt \
	  timeout $(FLAT_TIMEOUT) taskset -c $(FLAT_CPUS) sta -no_splash -threads 1 -exit flow/flat/flat_timing.tcl \
	  > $(FLAT_WORK)/$*/sta.log 2>&1 || { grep -E '^Error' $(FLAT_WORK)/$*/sta.log; echo "flat-timing: session $* failed, see $(FLAT_WORK)/$*/sta.log"; exit 1; }

# the slice's own budgets, one sta session a mode
$(addprefix flat-budgets-,$(FLAT_MODES)): flat-budgets-%: | flat-tools
	mkdir -p $(FLAT_WORK)/budgets
	FLAT_MODE=$* FLAT_BUDGETS=$(CURDIR)/$(FLAT_WORK)/budgets/$*.txt FLAT_SLICE_SDC=$(CURDIR)/$(FLAT_SLICE_SDC) \
	  FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_RUN)/layout/final.v) \
	  timeout 600 taskset -c $(FLAT_CPUS) sta -no_splash -threads 1 -exit flow/flat/slice_budgets.tcl \
	  > $(FLAT_WORK)/budgets/$*.log 2>&1 || { grep -E '^Error' $(FLAT_WORK)/budgets/$*.log; echo "flat-timing: slice budgets of $* failed, see $(FLAT_WORK)/budgets/$*.log"; exit 1; }

flat_budget_targets = $(if $(filter 1,$(FLAT_BUDGETS)),$(addprefix flat-budgets-,$(FLAT_MODES)))
flat_budget_args    = $(if $(filter 1,$(FLAT_BUDGETS)),--budgets $(FLAT_WORK)/budgets)

flat-timing: flat-tools $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_DEV_NETLIST))
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 \
	  $(flat_budget_targets) $(addprefix flat-session-,$(FLAT_SESSIONS)) || status=1; \
	$(PYTHON) flow/flat/flat_summary.py $(FLAT_SUMMARY_ARGS) $(flat_budget_args) $(FLAT_WORK) $(FLAT_SESSIONS) || status=1; \
	exit $$status

# Both bad inputs must stop a session with their own error, and the summary
# must refuse a session output that lost a section.
FLAT_NEGATIVE = $(FLAT_WORK)/negative

flat-timing-negative: flat-tools $(FLAT_DEV_NETLIST)
	rm -rf $(FLAT_NEGATIVE)
	mkdir -p $(FLAT_NEGATIVE)
	sed 's/^module prc_slice /module prc_slice_renamed /' $(FLAT_SLICE_RUN)/layout/final.v > $(FLAT_NEGATIVE)/unlinked_slice.v
	mkdir -p $(FLAT_NEGATIVE)/no_spef_run/layout
	ln -s $(CURDIR)/$(FLAT_SLICE_RUN)/layout/final.v $(FLAT_NEGATIVE)/no_spef_run/layout/final.v
	@fail=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-session-func_FF \
	  FLAT_WORK=$(FLAT_NEGATIVE)/no_spef FLAT_SLICE_RUN=$(FLAT_NEGATIVE)/no_spef_run \
	  FLAT_ESTIMATE=1 > $(FLAT_NEGATIVE)/no_spef.log 2>&1 && fail=1; \
	grep -q 'flat_timing: no file .*no_spef_run/parasitics/FF.spef' $(FLAT_NEGATIVE)/no_spef/func_FF/sta.log || fail=1; \
	echo "slice SPEF missing: $$(grep -m1 -o 'flat_timing: no file .*' $(FLAT_NEGATIVE)/no_spef/func_FF/sta.log)"; \
	mkdir -p $(FLAT_NEGATIVE)/unlinked/func_FF; \
	$(call flat_session_env,func_FF,$(FLAT_DEV_NETLIST)) FLAT_OUT=$(CURDIR)/$(FLAT_NEGATIVE)/unlinked/func_FF \
	  FLAT_SLICE_NETLIST=$(CURDIR)/$(FLAT_NEGATIVE)/unlinked_slice.v FLAT_ESTIMATE=1 \
	  timeout $(FLAT_TIMEOUT) taskset -c $(FLAT_CPUS) sta -no_splash -threads 1 -exit flow/flat/flat_timing.tcl \
	  > $(FLAT_NEGATIVE)/unlinked/func_FF/sta.log 2>&1 && fail=1; \
	grep -q 'module prc_slice not found' $(FLAT_NEGATIVE)/unlinked/func_FF/sta.log || fail=1; \
	grep -q 'flat_timing: prc_top does not link' $(FLAT_NEGATIVE)/unlinked/func_FF/sta.log || fail=1; \
	echo "unlinked slice:     $$(grep -m1 -o 'flat_timing: prc_top does not link.*' $(FLAT_NEGATIVE)/unlinked/func_FF/sta.log)"; \
	if test -f $(FLAT_WORK)/func_SS/flat.txt; then \
	  mkdir -p $(FLAT_NEGATIVE)/truncated/func_SS; \
	  sed '/^section\tannotation/,$$d' $(FLAT_WORK)/func_SS/flat.txt > $(FLAT_NEGATIVE)/truncated/func_SS/flat.txt; \
	  $(PYTHON) flow/flat/flat_summary.py $(FLAT_SUMMARY_ARGS) --no-write $(FLAT_NEGATIVE)/truncated func_SS \
	    > $(FLAT_NEGATIVE)/truncated.log 2>&1; test $$? -eq 2 || fail=1; \
	  grep -q 'sections missing' $(FLAT_NEGATIVE)/truncated.log || fail=1; \
	  echo "truncated output:   $$(grep -m1 'ERROR' $(FLAT_NEGATIVE)/truncated.log)"; \
	else \
	  echo "flat-timing-negative: no $(FLAT_WORK)/func_SS/flat.txt to truncate, run make flat-timing first"; fail=1; \
	fi; \
	if test -f $(FLAT_WORK)/budgets/func.txt; then \
	  mkdir -p $(FLAT_NEGATIVE)/budgets; \
	  awk -F '\t' -v OFS='\t' '$$1 ~ /^scan_out/ { $$4 = 100 } { print }' $(FLAT_WORK)/budgets/func.txt > $(FLAT_NEGATIVE)/budgets/func.txt; \
	  $(PYTHON) flow/flat/flat_summary.py $(FLAT_SUMMARY_ARGS) --no-write --budgets $(FLAT_NEGATIVE)/budgets $(FLAT_WORK) func_SS \
	    > $(FLAT_NEGATIVE)/budgets.log 2>&1; test $$? -eq 1 || fail=1; \
	  grep -q 'scan_out earliest .* is under the minimum of 100 ps' $(FLAT_NEGATIVE)/budgets.log || fail=1; \
	  echo "raised minimum:     $$(grep -m1 'is under the minimum' $(FLAT_NEGATIVE)/budgets.log)"; \
	else \
	  echo "flat-timing-negative: no $(FLAT_WORK)/budgets/func.txt, run make flat-timing FLAT_BUDGETS=1 first"; fail=1; \
	fi; \
	if test $$fail -eq 0; then echo "flat-timing-negative: every bad input failed, as it must"; \
	else echo "flat-timing-negative: a bad input did not fail as expected"; exit 1; fi
