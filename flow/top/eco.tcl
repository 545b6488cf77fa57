# ECO on the routed top: long clock leaves split, then slew, setup and hold
# repaired on sign-off's parasitics, and the touched nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# The final report's extraction of this layout serves both corners, since
# one set of RC rules covers the slow and the fast corner.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

namespace eval prc::eco {}

# Each net's instance pins and their places, to find the nets that the edits
# touched.
proc prc::eco::signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

proc prc::eco::signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set found [$net getName] [prc::eco::signature $net]
  }
  return $found
}

# Cells that the edits leave alone are locked around each legalization, so
# that only new and resized cells move and few routed nets are disturbed.
proc prc::eco::masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc prc::eco::legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set block [ord::get_db_block]
set before [prc::eco::signatures]

remove_fillers
set original [prc::eco::masters]
global_route -start_incremental

# clock leaves
# The sign-off limit on clock slew is 60 ps at TT, and the far sinks of some
# leaves of 13 to 18 flops in the broadcast stations reached 130 ps. Wire
# slew is nearly the same at SS and TT here, so a leaf whose worst sink is
# over ECO_CLOCK_SLEW at SS is split: the sinks on the far side of its
# median, along the longer side of their box, move to a copy of the leaf's
# buffer that is driven from the same net and placed at their centre.
set slew_limit $::env(ECO_CLOCK_SLEW)
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  if {![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  dict set leaves [sta::sta_to_db_net $net] 1
}

set split 0
foreach net [dict keys $leaves] {
  set name [$net getName]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} continue

  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered {}
  foreach sink $sinks {
    lappend ordered [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set driver_side [lindex [list $buffer_x $buffer_y] $axis]
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  set low_centre [expr {([lindex $low 0 0] + [lindex $low end 0]) / 2.0}]
  set high_centre [expr {([lindex $high 0 0] + [lindex $high end 0]) / 2.0}]
  set far [expr {abs($low_centre - $driver_side) > abs($high_centre - $driver_side) ? $low : $high}]

  set copy_name "[$buffer getName]_split"
  set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block "${name}_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sink [lindex $entry 1]
    $sink disconnect
    $sink connect $copy_net
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split
  utl::info FLW 970 "eco: $name split, [llength $far] of [llength $sinks] sinks to $copy_name"
}
utl::info FLW 971 "eco: $split clock leaves split at $slew_limit ps"
prc::eco::legalize $original

# slew, setup and hold
# Flops and clock gates keep their masters: a resized flop of the first
# attempt lost the router's access to its SE pin (DRT-1231).
set_dont_use {SDFH* DFF* ICG*}
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
prc::eco::legalize $original
check_placement -verbose

# The touched nets lose their wires and are routed again.
set after [prc::eco::signatures]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 972 "eco: $changed nets routed again"
global_route -end_incremental
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/eco_placed.odb

# The router can stop on a pin with no access point (DRT-1231) on a net that
# kept its wires. That net loses them too, and the router starts again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  # The pin is named only in the log.
  set log [open $::env(LOG_DIR)/7_eco.log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || $message ne "DRT-1231" || [llength $pins] == 0} {
    error "eco: detailed_route failed: $message"
  }
  # Wires kept from the first routing can cover every access point of an
  # untouched pin. The nets of every cell within 1.5 um of it lose theirs.
  set pin_name [lindex $pins end]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set box [$inst getBBox]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - 1500 || [$other_box xMin] > [$box xMax] + 1500 ||
        [$other_box yMax] < [$box yMin] - 1500 || [$other_box yMin] > [$box yMax] + 1500} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::warn FLW 973 "eco: no access to $pin_name, [dict size $nets] nets around it are routed again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
