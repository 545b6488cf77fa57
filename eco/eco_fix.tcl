# Last violations of the ECO, fixed on its routed database by threshold
# swaps alone
#
# The new paths keep at least ECO_FIX_SETUP ps of setup at the slow corner
# and ECO_FIX_HOLD ps of hold at the fast one, read on the flow's
# extraction of the routed database with the SPEF read for each corner
# (read once, the fast corner's hold came out some ps off sign-off's).
# A swap between the kit's RVT, LVT and SLVT twins keeps the outline and
# every pin shape, so no wire moves and nothing is routed again. Setup:
# new gates on short new paths go one step faster. Hold: new cells on
# short new paths go one step slower while the new paths keep the setup
# margin. eco_fix_apply.tcl then makes the swaps on the routed database,
# which this session's extraction has changed. Delay cells in front of new
# endpoints come from the place stage;
# an incremental detailed route of 31 delay cells inserted here went to
# 711,015 violations at 60% of its first pass on run 7, and was stopped.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_VARIANT)/7_2_eco_route.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PRC_COMMON_DIR)/scan.tcl
source $::env(ECO_DIR)/eco_procs.tcl
source $::env(ECO_RESULTS)/7_1_eco_place.tcl

set block [ord::get_db_block]
set setup_margin $::env(ECO_FIX_SETUP)
set hold_margin $::env(ECO_FIX_HOLD)
set spef $::env(ECO_RESULTS)/7_3_eco_fix.spef

define_process_corner -ext_model_index 0 X
proc prc::eco::extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# new-path figures at their corners, in ps
proc prc::eco::new_worst {kind corner} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -to [new_endpoints] -path_delay $delay -corner $corner -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 1060 "eco: no $kind path to a new endpoint"
  }
  return [get_property [lindex $paths 0] slack]
}

proc prc::eco::pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

prc::eco::extract $spef
set start_setup [prc::eco::new_worst setup slow]
set start_hold [prc::eco::new_worst hold fast]
utl::info FLW 1061 [format "eco fix: new paths at %.1f ps of setup (slow) and %.1f ps of hold (fast)" $start_setup $start_hold]
report_worst_slack -max
report_worst_slack -min

# One threshold step faster or slower for a cell, with the same outline
# and pin shapes, or "" where there is none
proc prc::eco::vt_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$other eq "NULL" || [$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]
      || [pin_shapes $master] ne [pin_shapes $other]} {
    return ""
  }
  return $other
}

proc prc::eco::swap {sta_inst master} {
  replace_cell $sta_inst [lindex [get_lib_cells */[$master getName]] 0]
}

# New cells of the short paths: gates only for setup, since a faster flop
# would shorten the hold paths that it launches; gates and flops for hold,
# but not the cells that setup has swapped.
proc prc::eco::path_cells {paths with_flops skip {only_new 1}} {
  set found {}
  foreach timing_path $paths {
    set points [get_property $timing_path points]
    foreach point [lrange $points 0 end-1] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $inst]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      set name [$db_inst getName]
      if {($only_new && ![is_new $name]) || [dict exists $skip $name] || [dict exists $found $name]} continue
      if {!$with_flops && [[$db_inst getMaster] findMTerm CLK] ne "NULL"} continue
      dict set found $name [list $db_inst $inst]
    }
  }
  return $found
}

# setup: new gates on the short new paths one step faster
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
  set short [find_timing_paths -to [prc::eco::new_endpoints] -path_delay max -corner slow \
               -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $short]} break
  set count 0
  dict for {name cell} [prc::eco::path_cells $short 0 {}] {
    lassign $cell db_inst sta_inst
    set before [$db_inst getMaster]
    set after [prc::eco::vt_step $before faster]
    if {$after eq ""} continue
    prc::eco::swap $sta_inst $after
    dict set swapped $name [list [$before getName] [$after getName]]
    incr count
  }
  utl::info FLW 1062 [format "eco fix: setup round %d, %d new endpoints under %s ps, %d gates one threshold faster, new paths at %.1f ps" \
    $round [llength $short] $setup_margin $count [prc::eco::new_worst setup slow]]
  if {$count == 0} break
}

# hold: new cells on the short new paths one step slower, each kept only
# while the new paths keep the setup margin
set slowed {}
for {set round 1} {$round <= 6} {incr round} {
  set short [find_timing_paths -to [prc::eco::new_endpoints] -path_delay min -corner fast \
               -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $short]} break
  set count 0
  dict for {name cell} [prc::eco::path_cells $short 1 $swapped] {
    lassign $cell db_inst sta_inst
    set before [$db_inst getMaster]
    set after [prc::eco::vt_step $before slower]
    if {$after eq ""} continue
    prc::eco::swap $sta_inst $after
    if {[prc::eco::new_worst setup slow] < $setup_margin} {
      prc::eco::swap $sta_inst $before
      continue
    }
    dict set slowed $name [list [$before getName] [$after getName]]
    incr count
  }
  utl::info FLW 1063 [format "eco fix: hold round %d, %d new endpoints under %s ps, %d cells one threshold slower, new paths at %.1f ps" \
    $round [llength $short] $hold_margin $count [prc::eco::new_worst hold fast]]
  if {$count == 0} break
}

# Every signal net was routed again, so the start's own paths moved by a
# few ps (run 7: +0.87 ps against release 1.0's +5.43 ps at SS). Gates on
# any path under ECO_FIX_ALL_SETUP ps at the slow corner go one step
# faster too, start gates included: a swap keeps the cell's place, so
# [frozen] placement holds, and the record counts them as resized.
set all_margin $::env(ECO_FIX_ALL_SETUP)
set start_faster {}
for {set round 1} {$round <= 6} {incr round} {
  set short [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $all_margin]
  if {![llength $short]} break
  set count 0
  dict for {name cell} [prc::eco::path_cells $short 0 [dict merge $swapped $slowed] 0] {
    lassign $cell db_inst sta_inst
    set before [$db_inst getMaster]
    set after [prc::eco::vt_step $before faster]
    if {$after eq ""} continue
    prc::eco::swap $sta_inst $after
    if {[prc::eco::is_new $name]} {
      dict set swapped $name [list [$before getName] [$after getName]]
    } else {
      dict set start_faster $name [list [$before getName] [$after getName]]
    }
    incr count
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
  utl::info FLW 1068 [format "eco fix: all paths, round %d, %d endpoints under %s ps, %d gates one threshold faster, worst %.1f ps" \
    $round [llength $short] $all_margin $count $worst]
  if {$count == 0} break
}

# Hold on any path under ECO_FIX_ALL_HOLD ps at the fast corner: gates on
# it go one step slower, start gates included, each kept only while every
# path through it keeps ECO_FIX_SETUP ps at the slow corner. The reroute
# took release 1.0's meas_data[6] input path from +11.6 to +4.1 ps at FF
# (run 8), and flat timing, whose mean register arrival over both levels
# lies 5.3 ps before the top's at FF, then found it 1.3 ps short; an input
# path so counts from an earlier edge at the flat level, so the top keeps
# the difference and some ps of extraction spread.
proc prc::eco::setup_through {sta_inst} {
  set pins [get_pins -quiet -of_objects $sta_inst -filter "direction == output"]
  if {![llength $pins]} {
    return 1e9
  }
  set paths [find_timing_paths -through $pins -path_delay max -corner slow -sort_by_slack]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set all_hold $::env(ECO_FIX_ALL_HOLD)
set start_slower {}
for {set round 1} {$round <= 6} {incr round} {
  set short [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $all_hold]
  if {![llength $short]} break
  set count 0
  dict for {name cell} [prc::eco::path_cells $short 0 [dict merge $swapped $slowed $start_faster $start_slower] 0] {
    lassign $cell db_inst sta_inst
    set before [$db_inst getMaster]
    set after [prc::eco::vt_step $before slower]
    if {$after eq ""} continue
    prc::eco::swap $sta_inst $after
    if {[prc::eco::setup_through $sta_inst] < $setup_margin} {
      prc::eco::swap $sta_inst $before
      continue
    }
    if {[prc::eco::is_new $name]} {
      dict set slowed $name [list [$before getName] [$after getName]]
    } else {
      dict set start_slower $name [list [$before getName] [$after getName]]
    }
    incr count
  }
  set worst [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
  utl::info FLW 1076 [format "eco fix: all paths, hold round %d, %d endpoints under %s ps, %d gates one threshold slower, worst %.1f ps" \
    $round [llength $short] $all_hold $count $worst]
  if {$count == 0} break
}

# Slice scan output links: the link's delay cells go one step slower where
# the top's part of the path came out under ECO_SCAN_OUT_FIX ps at either
# corner after routing.
set scan_out_fix $::env(ECO_SCAN_OUT_FIX)
for {set round 1} {$round <= 3} {incr round} {
  set figures [prc::eco::scan_out_figures]
  prc::eco::report_scan_out $figures "routed, round $round,"
  set count 0
  dict for {name corners} $figures {
    set low 1e9
    dict for {corner entry} $corners {
      set low [expr {min($low, [lindex $entry 0])}]
    }
    if {$low >= $scan_out_fix} continue
    set paths [find_timing_paths -through [prc::eco::pins_of [list $name]] -path_delay min -corner fast -group_path_count 1]
    dict for {cell_name cell} [prc::eco::path_cells $paths 0 $slowed] {
      if {![string match eco_scan_out_* $cell_name]} continue
      lassign $cell db_inst sta_inst
      set before [$db_inst getMaster]
      set after [prc::eco::vt_step $before slower]
      if {$after eq ""} continue
      prc::eco::swap $sta_inst $after
      if {[prc::eco::setup_through $sta_inst] < $setup_margin} {
        prc::eco::swap $sta_inst $before
        continue
      }
      dict set slowed $cell_name [list [$before getName] [$after getName]]
      incr count
    }
  }
  if {$count == 0} break
}

# Slice port budgets: the reroute of every signal net moves the top's part
# of a slice pin's path by a ps or two, and some pins stand within a few ps
# of their budget, so flat timing's budget check is held here with room to
# spare. Where a slice pin's margin is under ECO_BUDGET_FIX ps, the gates
# on its latest path at the slow corner go one step faster, each kept only
# while every path through it keeps ECO_FIX_ALL_HOLD ps of hold at the fast
# corner, or the gates on its earliest path at the fast corner one step
# slower, each kept only while every path through it keeps ECO_FIX_SETUP ps
# of setup at the slow corner; start gates are included, flops are not,
# since they are the start's clock tree sinks. The margins are flat
# timing's, read on the top with the slice views, and so estimates: at an
# input they lie within 10 ps of flat timing's, and at an output's maximum
# up to 23 ps above, since flat timing reads an output at the slice's
# driver and so counts the slice's own wire to the pin (runs/eco-1.2.rst).
# ECO_BUDGET_FIX leaves room for the first, and an output's maximum takes
# ECO_BUDGET_OUTPUT ps more.
proc prc::eco::hold_through {sta_inst} {
  set pins [get_pins -quiet -of_objects $sta_inst -filter "direction == output"]
  if {![llength $pins]} {
    return 1e9
  }
  set paths [find_timing_paths -through $pins -path_delay min -corner fast -sort_by_slack]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# one entry a swapped cell, from its first master to its last
proc prc::eco::note_swap {variable name before after} {
  upvar 1 $variable swaps
  set first [$before getName]
  if {[dict exists $swaps $name]} {
    set first [lindex [dict get $swaps $name] 0]
  }
  dict set swaps $name [list $first [$after getName]]
}

set budget_fix $::env(ECO_BUDGET_FIX)
set budget_output $::env(ECO_BUDGET_OUTPUT)
set budgets [prc::eco::read_budgets $::env(ECO_BUDGETS)]
proc prc::eco::budget_short {budgets side margins fix output} {
  set short {}
  foreach entry $margins {
    lassign $entry name margin
    set port [lindex [split $name /] end]
    set limit $fix
    if {$side eq "max" && [lindex [dict get $budgets $port] 0] eq "output"} {
      set limit [expr {$fix + $output}]
    }
    if {$margin < $limit} {
      lappend short $name
    }
  }
  return $short
}
set budget_swaps 0
foreach side {max min} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set direction [expr {$side eq "max" ? "faster" : "slower"}]
  for {set round 1} {$round <= 4} {incr round} {
    set margins [prc::eco::budget_margins $budgets $side]
    set short [prc::eco::budget_short $budgets $side $margins $budget_fix $budget_output]
    utl::info FLW 1091 [format "eco fix: slice budgets, %s side, round %d, lowest margin %.1f ps at %s, %d pins short" \
      $side $round [lindex $margins 0 1] [lindex $margins 0 0] [llength $short]]
    if {![llength $short]} break
    # the other side's swaps stay
    if {$side eq "max"} {
      set skip [dict merge $slowed $start_slower]
    } else {
      set skip [dict merge $swapped $start_faster]
    }
    # a search frees the path ends of the one before, so each pin's path is
    # read before the next search
    set cells {}
    foreach name $short {
      set paths [find_timing_paths -through [prc::eco::pins_of [list $name]] -path_delay $side \
                   -corner $corner -group_path_count 1 -endpoint_path_count 1]
      set cells [dict merge $cells [prc::eco::path_cells $paths 0 $skip 0]]
    }
    set count 0
    dict for {name cell} $cells {
      lassign $cell db_inst sta_inst
      set before [$db_inst getMaster]
      set after [prc::eco::vt_step $before $direction]
      if {$after eq ""} continue
      prc::eco::swap $sta_inst $after
      if {($side eq "max" && [prc::eco::hold_through $sta_inst] < $all_hold)
          || ($side eq "min" && [prc::eco::setup_through $sta_inst] < $setup_margin)} {
        prc::eco::swap $sta_inst $before
        continue
      }
      set new [prc::eco::is_new $name]
      if {$side eq "max"} {
        prc::eco::note_swap [expr {$new ? "swapped" : "start_faster"}] $name $before $after
      } else {
        prc::eco::note_swap [expr {$new ? "slowed" : "start_slower"}] $name $before $after
      }
      incr count
    }
    incr budget_swaps $count
    utl::info FLW 1092 "eco fix: slice budgets, $side side, round $round, $count gates one threshold $direction"
    if {$count == 0} break
  }
  set margins [prc::eco::budget_margins $budgets $side]
  foreach entry [lrange $margins 0 4] {
    utl::info FLW 1091 [format "eco fix: slice budgets, %s side, margin %.1f ps at %s" $side [lindex $entry 1] [lindex $entry 0]]
  }
  set short [prc::eco::budget_short $budgets $side $margins $budget_fix $budget_output]
  if {[llength $short]} {
    utl::warn FLW 1093 "eco fix: [llength $short] slice pins short of their budget's $side remain"
  }
}
utl::info FLW 1092 "eco fix: slice budgets, $budget_swaps swaps in all"

set worst_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
utl::info FLW 1069 [format "eco fix: %d start gates one threshold faster, %d slower; worst hold of all paths %.1f ps (fast)" \
  [dict size $start_faster] [dict size $start_slower] $worst_hold]
if {$worst_hold < $all_hold} {
  utl::warn FLW 1077 "eco fix: paths under $all_hold ps of hold at the fast corner remain"
}

set end_setup [prc::eco::new_worst setup slow]
set end_hold [prc::eco::new_worst hold fast]
utl::info FLW 1065 [format "eco fix: %d gates faster, %d cells slower; new paths at %.1f ps of setup (slow) and %.1f ps of hold (fast)" \
  [dict size $swapped] [dict size $slowed] $end_setup $end_hold]
report_worst_slack -max
report_worst_slack -min
if {$end_setup < $setup_margin || $end_hold < $hold_margin} {
  utl::warn FLW 1066 "eco fix: new paths short of the margins ($setup_margin ps setup, $hold_margin ps hold)"
}
prc::eco::check_start $start_places

# The record counts the whole ECO again; no net is routed here.
set in [open $::env(ECO_RESULTS)/eco_record_route.txt]
set text [read $in]
close $in
if {![regexp {cells_resized (\d+)} $text -> resized]} {
  utl::error FLW 1070 "eco fix: no cells_resized in the route stage's record"
}
regsub {cells_resized \d+} $text "cells_resized [expr {$resized + [dict size $start_faster] + [dict size $start_slower]}]" text
set out [open $::env(ECO_RESULTS)/eco_record.txt w]
puts -nonewline $out $text
puts $out "fix_faster [dict size $swapped]"
puts $out "fix_slower [dict size $slowed]"
dict for {name change} $swapped {
  puts $out "fix_swap $name [join $change { }]"
}
dict for {name change} $slowed {
  puts $out "fix_swap $name [join $change { }]"
}
puts $out "fix_start_faster [dict size $start_faster]"
dict for {name change} $start_faster {
  puts $out "fix_swap $name [join $change { }]"
}
puts $out "fix_start_slower [dict size $start_slower]"
dict for {name change} $start_slower {
  puts $out "fix_swap $name [join $change { }]"
}
close $out
# The swaps go to a list that eco_fix_apply.tcl applies to the routed
# database in a session of its own: extract_parasitics drops the router's
# patches from the wires, and run 8's database written after it failed
# sign-off's routing (17,414 Min_Area on M2 and more) and LVS checks.
set out [open $::env(ECO_RESULTS)/7_3_eco_fix_swaps.tcl w]
puts $out "# Generated by eco/eco_fix.tcl: threshold swaps of the ECO's fix stage"
foreach change [list $swapped $slowed $start_faster $start_slower] {
  dict for {name masters} $change {
    puts $out [list prc::eco::apply_swap $name {*}$masters]
  }
}
close $out
