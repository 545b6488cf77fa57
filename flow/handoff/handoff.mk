# Hand-off views of both levels, collected from the final databases

HANDOFF_DIR   ?= $(CURDIR)/build/handoff
HANDOFF_SLICE  = $(CURDIR)/build/prc_slice/results/asap7/prc_slice/base
HANDOFF_TOP    = $(CURDIR)/build/prc_top/results/asap7/prc_top/base
HANDOFF_VIEWS  = $(CURDIR)/build/prc_slice/views

.PHONY: handoff

handoff:
	@for file in $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_SLICE)/6_final.v $(HANDOFF_SLICE)/6_final.spef \
	    $(HANDOFF_VIEWS)/prc_slice.lef $(HANDOFF_VIEWS)/prc_slice_slow.lib $(HANDOFF_VIEWS)/prc_slice_fast.lib \
	    $(HANDOFF_VIEWS)/prc_slice_typical.lib $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.v \
	    $(HANDOFF_TOP)/6_final.spef; do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/prc_slice $(HANDOFF_DIR)/prc_top
	cp $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_DIR)/prc_slice/prc_slice.gds
	cp $(HANDOFF_SLICE)/6_final.v $(HANDOFF_DIR)/prc_slice/prc_slice.v
	cp $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_DIR)/prc_slice/prc_slice.spef
	cp $(HANDOFF_VIEWS)/prc_slice.lef $(HANDOFF_VIEWS)/prc_slice_*.lib $(HANDOFF_DIR)/prc_slice/
	cp constraints/prc_slice.sdc $(HANDOFF_DIR)/prc_slice/prc_slice.sdc
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/prc_top/prc_top_flat.gds
	klayout -zz -rd src=$(HANDOFF_TOP)/6_final.gds -rd dst=$(HANDOFF_DIR)/prc_top/prc_top.gds \
	  -rd cell=prc_slice -r flow/handoff/top_only_gds.py
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/prc_top/prc_top.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/prc_top/prc_top.spef
	cp constraints/prc_top.sdc $(HANDOFF_DIR)/prc_top/prc_top.sdc
	@echo "handoff: views in $(HANDOFF_DIR)"
