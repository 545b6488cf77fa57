# prc_top: spine logic and the tracker SRAM between two rows of four slices

export DESIGN_NAME = prc_top
export PLATFORM    = asap7

PRC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TOP_FLOW_DIR := $(PRC_ROOT)/flow/top
export PRC_COMMON_DIR := $(PRC_ROOT)/flow/common
export SLICE_VIEWS ?= $(PRC_ROOT)/build/prc_slice/views

# sources
# The slice is a black box here: its ports come from its RTL, its timing
# and outline from the views of the slice database. slang still elaborates
# the slice's body, so the bank model is read to resolve its SRAM.
export VERILOG_FILES = $(addprefix $(PRC_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PRC_ROOT)/design.json'))['files']))")) \
  $(PRC_ROOT)/rtl/macros/fakeram_256x128.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = prc_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_blackbox.tcl
export SDC_FILE ?= $(PRC_ROOT)/constraints/prc_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# synthesis
# LVT gives the flops, the clock buffers and the mapped logic. RVT is loaded
# for the kit's ICGx2_ASAP7_75t_R in prc_clock_gate and barred otherwise.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
# The sine tables are ROMs of up to 7,680 bits, mapped to logic.
export SYNTH_MEMORY_MAX_BITS   = 8192

# DFFHQx4 has no scan twin, so plain flops map to DFFHQN for the scan swap.
# The platform sets this list after the design's configuration, hence the
# override. SDF* stays usable so that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
# Repair after the tree may swap a cell to SLVT. Synthesis maps to LVT only,
# and the rotator's 20-gate phase path stayed 24 ps short in LVT after the
# tree of the first run with this grid.
export PRC_REPAIR_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
# delay cells for hold repair alone (cts.tcl, grt_pre.tcl)
export PRC_HOLD_CELLS          = HB*xp67_ASAP7_75t_L

# macros and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_VIEWS)/prc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/prc_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/prc_slice_fast.lib

# floorplan
# The die follows from the slice outline in its LEF. Four slices and three
# channels make a row, two rows with the spine between them and a strip at
# each end make the height. An empty size leaves DIE_AREA empty, and the
# floorplan step stops.
export TOP_CHANNEL   = 4.0
export TOP_SPINE     = 56.0
export TOP_STRIP     = 6.0
export TOP_SIDE      = 2.0
export TOP_SRAM_GAP  = 30.0
export TOP_CORE_EDGE = 0.54

SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_VIEWS)/prc_slice.lef 2>/dev/null)
ifneq ($(words $(SLICE_SIZE)),2)
  SLICE_SIZE :=
endif
TOP_DIE := $(if $(SLICE_SIZE),$(shell awk -v w=$(word 1,$(SLICE_SIZE)) -v h=$(word 2,$(SLICE_SIZE)) \
  -v c=$(TOP_CHANNEL) -v p=$(TOP_SPINE) -v s=$(TOP_STRIP) -v e=$(TOP_SIDE) -v m=$(TOP_CORE_EDGE) \
  'function up(v, g) { return g * int(v / g + 0.999999) } \
   BEGIN { x = up(4 * w + 3 * c + 2 * e, 0.432); y = up(2 * h + p + 2 * s, 0.54); \
           printf "%.3f %.3f %.3f %.3f %.3f %.3f", x, y, m, m, x - m, y - m }'))

export DIE_AREA  = $(if $(TOP_DIE),0 0 $(word 1,$(TOP_DIE)) $(word 2,$(TOP_DIE)))
export CORE_AREA = $(if $(TOP_DIE),$(wordlist 3,6,$(TOP_DIE)))

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan_repair.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Row halos wider than half a channel, so that no row is left in a channel
# or beside a slice at the die edge.
export MACRO_ROWS_HALO_X   = 2.5
export MACRO_ROWS_HALO_Y   = 1.08

# place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
# flops on each of the slice's two chains, from its own stitch
export SLICE_CHAIN_FLOPS    = 913
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
# The 346 west pins sat on every second M4 track over the spine's upper
# 33 um, and detailed routing of the first clean run left all its last
# violations there. Three tracks apart they take 50 of the spine's 54 um.
export PLACE_PINS_ARGS      = -min_distance 3 -min_distance_in_tracks
export IO_PLACER_V          = M5
export PLACE_DENSITY        = 0.55

# clock tree
# The tracker SRAM is taken off the tree and clocked from a leaf of its
# register tree afterwards. Port budgets follow the built tree, so the SDC is
# read again after it and the repair runs in our own hook.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
# Leaves of up to 22 flops over the stock 50 um left 18 clock pins of the
# routed top at 133 ps of slew at TT (limit 60). Smaller and tighter leaves
# keep every leaf net within one buffer's reach.
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 20
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRC_SDC               := $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# route
# Clock nets stay on M4 and above. On M2 and M3 a leaf net of the first
# routed top reached 253 ps of slew at SS, and 141 clock pins broke the
# 60 ps limit at TT. The repair after global routing keeps a slew margin,
# since 16 signal pins came out over the limit once extracted.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/grt_pre.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export SLEW_MARGIN           = 30

# final
# The slices' layout is merged into the top's GDS. The tracker SRAM has no
# layout in the kit (GDS_ALLOW_EMPTY of the platform).
export ADDITIONAL_GDS = $(PRC_ROOT)/build/prc_slice/results/asap7/prc_slice/base/6_final.gds

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
