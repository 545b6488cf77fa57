# The fix stage's threshold swaps on the routed database, in a session
# that runs no extraction, so the router's wires stay as they are. Each
# swap must find the cell with the master that the fix stage read, and a
# twin of the same outline; the cell keeps its place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_VARIANT)/7_2_eco_route.odb 6_1_fill.sdc
source $::env(ECO_DIR)/eco_procs.tcl
source $::env(ECO_RESULTS)/7_1_eco_place.tcl

proc prc::eco::apply_swap {name before after} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1071 "eco fix apply: no cell $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $before} {
    utl::error FLW 1072 "eco fix apply: $name is [$master getName], not $before"
  }
  set twin [[ord::get_db] findMaster $after]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 1073 "eco fix apply: $after is no twin of $before"
  }
  if {![$inst swapMaster $twin]} {
    utl::error FLW 1074 "eco fix apply: swap of $name to $after failed"
  }
  incr ::prc::eco::applied
}

set ::prc::eco::applied 0
source $::env(ECO_RESULTS)/7_3_eco_fix_swaps.tcl
prc::eco::check_start $start_places
utl::info FLW 1075 "eco fix apply: $::prc::eco::applied cells swapped on the routed database"
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
