# Routing of the ECO: the nets at the new cells, then fill and the record;
# eco_fix.tcl then fixes the last violations and writes the variant's
# 6_1_fill.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_VARIANT)/7_1_eco_place.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PRC_COMMON_DIR)/scan.tcl
source $::env(ECO_DIR)/eco_procs.tcl
source $::env(ECO_RESULTS)/7_1_eco_place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every signal net loses its wires and is routed again on the guides of an
# incremental global route (ECO_STRIP = signal). Clock nets keep their wires, except those that gained
# a pin, since port skew and the hold margins rest on the tree's arrivals.
# With ECO_STRIP = box only the nets with a wire within ECO_BOX um of a new
# cell lose theirs, but the stripped nets then route between kept wires, and
# the router's passes converged more slowly than with every net stripped.
set stripped [prc::eco::strip_near_new [expr {int($::env(ECO_BOX) * $dbu)}] $::env(ECO_STRIP)]
utl::info FLW 1030 "eco: wires taken off $stripped nets"

# A start pin whose net lost its wires can be left without an access point
# among the kept wires (DRT-1231), which stops the router before it routes.
# The nets with a pin on that cell, or a wire within ECO_BOX um of it, then
# lose their wires too, and the router starts again, up to six times.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt \
  -output_maze $::env(ECO_RESULTS)/maze.log -drc_report_iter_step 5 -verbose 1]
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  # The error carries only its code; the pin is in the log.
  set log [open $::env(LOG_DIR)/7_eco_route.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $found]} {
    error $message
  }
  set blocked [lindex $found end]
  if {$attempt == 6} {
    utl::error FLW 1034 "eco: detailed routing still stops on DRT-1231 after 6 attempts: $message"
  }
  regsub -all {\\} $blocked {} plain
  set inst [$block findInst $blocked]
  if {$inst eq "NULL"} {
    set inst [$block findInst $plain]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $blocked after DRT-1231"
  }
  dict set ::prc::eco::cells [$inst getName] access
  set before $stripped
  set stripped [prc::eco::strip_near_new [expr {int($::env(ECO_BOX) * $dbu)}] box]
  utl::info FLW 1035 "eco: DRT-1231 at [$inst getName], wires taken off [expr {$stripped - $before}] more nets, attempt [expr {$attempt + 1}]"
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
prc::eco::check_start $start_places
prc::eco::record $start_places $start_chains $stripped $::env(ECO_RESULTS)/eco_record_route.txt
write_db $::env(ECO_RESULTS)/7_2_eco_route.odb
