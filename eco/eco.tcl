# Functional ECO on the routed release 1.0 top: the innovation gate
#
# The patch written by eco/netlist_patch.py is applied to the routed
# database as it stands. Only new cells are placed, and every start cell
# keeps its place. New flops go into the scan chain of a neighbour on the
# same clock, and are clocked from a leaf of their own tree beside them or
# from a copy of such a leaf's buffer. Nets near the new cells lose their
# wires and are routed again by eco_route.tcl, and every other wire is kept.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PRC_COMMON_DIR)/scan.tcl
source $::env(ECO_DIR)/eco_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill is taken out first and placed again at the end, so it is no start
# cell.
remove_fillers

# start of the run, for the moved and resized counts
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_chains [prc::eco::chains]
report_worst_slack -max
report_worst_slack -min

# routing layers and repair cells as in the flow's global route
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# netlist patch
source $::env(ECO_PATCH)
prc::eco::drop_empty_nets
prc::eco::isolate $::env(ECO_ISOLATE_CELL)
utl::info FLW 1010 [format "eco: %d cells and %d nets added, %d endpoints rewired, %d cells removed" \
  [dict size $::prc::eco::cells] [dict size $::prc::eco::nets] [llength $::prc::eco::rewired] [llength $::prc::eco::removed]]

# placement of the new cells
prc::eco::seed_places
prc::eco::spread $::env(ECO_BIN_CAP)
prc::eco::legalize

# scan and clock
set mean [expr {double([tcl::mathop::+ {*}[dict values $start_chains]] + [dict size $::prc::eco::flops]) / [dict size $start_chains]}]
set chain_limit [expr {int(floor(1.10 * $mean))}]
utl::info FLW 1012 [format "eco: chains of %s flops, mean after the ECO %.1f, at most %d a chain" \
  [join [dict values $start_chains] " "] $mean $chain_limit]
prc::eco::stitch $chain_limit
prc::eco::isolate_scan_enables $::env(ECO_ISOLATE_CELL)
prc::eco::clock_flops 10 [expr {20 * $dbu}]
prc::eco::legalize
global_connect
global_route -end_incremental

write_db $::env(ECO_RESULTS)/7_0_eco_patched.odb
if {[info exists ::env(ECO_STOP_AFTER_PATCH)] && $::env(ECO_STOP_AFTER_PATCH)} {
  utl::info FLW 1033 "eco: stopped after the patch, as ECO_STOP_AFTER_PATCH asks"
  exit
}

# timing of the patch
# Every start cell and net is dont_touch, so repair sizes and buffers only
# what the ECO added, and the start's paths stay as they met sign-off.
# Hold is mended apart, with delay cells in front of the new endpoints,
# because the resizer cannot put a buffer in front of a dont_touch pin.
estimate_parasitics -$::env(ECO_PARASITICS)
report_worst_slack -max
report_worst_slack -min
prc::eco::report_new_paths $::env(REPORTS_DIR)/7_eco_new_paths_before_repair.rpt
# The resizer reads dont_touch from the database, so the start's cells and
# nets are marked there, by object, whatever their names hold.
prc::eco::protect_start $start_places 1
unset_dont_use [get_lib_cells *]
set_dont_use [get_lib_cells $::env(PRC_REPAIR_DONT_USE)]
set_dont_use [get_lib_cells $::env(PRC_HOLD_CELLS)]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
prc::eco::protect_start $start_places 0
prc::eco::adopt_repair $start_places
prc::eco::repair_new_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_CELL) $::env(ECO_PARASITICS)
prc::eco::adopt_repair $start_places

# slice scan output links
prc::eco::delay_scan_out_links $::env(ECO_SCAN_OUT_TARGET) $::env(ECO_SCAN_OUT_CELL) $::env(ECO_PARASITICS) \
  $::env(ECO_WORK)/scan_out_start.txt
prc::eco::adopt_repair $start_places
prc::eco::legalize
global_route -end_incremental
estimate_parasitics -$::env(ECO_PARASITICS)
report_worst_slack -max
report_worst_slack -min
prc::eco::report_new_paths $::env(REPORTS_DIR)/7_eco_new_paths_place.rpt
sta::redirect_file_begin $::env(REPORTS_DIR)/7_eco_electrical_place.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

prc::eco::check_start $start_places
write_db $::env(ECO_RESULTS)/7_1_eco_place.odb
prc::eco::save_state $start_places $start_chains $::env(ECO_RESULTS)/7_1_eco_place.tcl
