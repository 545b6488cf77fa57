# After the tree: SRAM clock, balance to the slice registers, budgets, repair

namespace eval prc::clock {}

# sinks of a clock net through the tree's buffers and inverters
proc prc::clock::sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc prc::clock::pin_position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tracker SRAM on the nearest leaf of its register tree
set block [ord::get_db_block]
foreach {sram_name net_name} $::prc_sram_clocks {
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  lassign [prc::clock::pin_position $clock_pin] sram_x sram_y
  set best ""
  set best_distance 1e12
  foreach sink [prc::clock::sinks [$block findNet $net_name]] {
    if {[[$sink getMTerm] getName] ne "CLK"} continue
    lassign [prc::clock::pin_position $sink] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no flop under $net_name to clock $sram_name from"
  }
  $clock_pin connect [$best getNet]
  utl::info FLW 954 [format "SRAM %s on %s, beside %s (%.1f um)" $sram_name [[$best getNet] getName] \
    [[$best getInst] getName] [expr {$best_distance / 1000.0}]]
}

# station control flops on their station's beam gate clock
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bcast/g_station\\?\[([0-3])\\?\]\.u_beam_gate/u_icg$} [$inst getName] -> station]} {
    dict set gates $station [[$inst findITerm CLK] getNet]
  }
}
foreach {name station} $::prc_station_clocks {
  if {![dict exists $gates $station]} {
    utl::error FLW 965 "no beam gate found for station $station"
  }
  set net [dict get $gates $station]
  [[$block findInst $name] findITerm CLK] connect $net
  utl::info FLW 966 "clock: $name on [$net getName]"
}

# slice register arrival
# A slice's registers are clocked at its clock pin's arrival plus the mean
# late arrival inside the slice at SS, which the slow view's session wrote
# beside the view. The session here holds both corners, so the late arrival
# at the clock pin is the slow one.
set stream [open $::env(SLICE_VIEWS)/prc_slice_slow_clock.txt]
set text [read $stream]
close $stream
if {![regexp {register_mean_late_ps ([0-9.]+)} $text -> slice_insertion]} {
  utl::error FLW 955 "no register_mean_late_ps in the slice's clock file"
}
utl::info FLW 963 [format "clock: slice registers %.1f ps after the slice clock pin (mean, late, SS)" $slice_insertion]

proc prc::clock::report {insertion} {
  estimate_parasitics -placement
  set slices {}
  set top {}
  set offsets {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$cell eq "prc_slice"} {
      lappend slices [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival + $insertion}]]
      utl::info FLW 956 [format "clock: %s %.1f ps, its registers %.1f ps" [get_full_name $pin] $arrival [expr {$arrival + $insertion}]]
    } else {
      lappend top $arrival
      if {[string match fakeram* $cell]} {
        utl::info FLW 957 [format "clock: SRAM %s %.1f ps" [get_full_name $pin] $arrival]
      }
    }
  }
  set values [lmap entry $slices {lindex $entry 1}]
  set slice_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  utl::info FLW 958 [format "clock, late at SS: slice registers %.1f to %.1f ps (mean %.1f), top sinks %.1f to %.1f ps (mean %.1f, %d sinks)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $slice_mean \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean [llength $top]]
  foreach entry $slices {
    dict set offsets [lindex $entry 0] [expr {[lindex $entry 1] - $top_mean}]
  }
  set ::prc_clock_top_mean $top_mean
  return $offsets
}

# balance
# Each slice's registers are brought to the mean of the top's sinks on
# their own, since the top's tree reaches the eight clock pins up to 28 ps
# apart. A slice whose registers run more than half a buffer ahead gets one
# more buffer in front of its clock pin, for at most four rounds. A slice
# that runs late would need the top's tree cut, and is left as a reported
# offset.
proc prc::clock::delay_slice {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm core_clk]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set count 0
  while {[$block findInst "[$inst getName]_clock_delay_$count"] ne "NULL"} {
    incr count
  }
  set name "[$inst getName]_clock_delay_$count"
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $pin connect $delayed
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]

# ungated registers
# The tree builder gives the registers outside the clock gates a tree of
# their own (clkbuf_regs_*), behind a chain of delay buffers that balances
# it against the slices' clock pins. In the first top routed with this
# tree, the chain left those registers about 60 ps after the other sinks at
# SS, and 40 port registers (the reset synchronizer, sc_valid, meas_ready)
# broke sign-off's port skew of 5% of the period. Buffers are taken off the
# root end of the chain until the group is within half a buffer of the
# mean of the top's sinks.
proc prc::clock::register_pins {net} {
  set pins {}
  foreach sink [prc::clock::sinks $net] {
    set inst [$sink getInst]
    if {[regexp {^(ICG|prc_slice|fakeram)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$sink getMTerm] getName]"]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc prc::clock::mean_arrival {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc prc::clock::top_mean {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![regexp {^(ICG|prc_slice)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return [prc::clock::mean_arrival $pins]
}

# Takes the delay buffer that drives the root out of the chain.
proc prc::clock::shorten_chain {root} {
  set input [$root findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return 0
  }
  set buffer [$driver getInst]
  if {![string match *delaybuf* [$buffer getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set upstream [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

estimate_parasitics -placement
foreach root [$block getInsts] {
  if {![string match clkbuf_regs_*core_clk [$root getName]]} continue
  set pins [prc::clock::register_pins [[$root findITerm Y] getNet]]
  set removed 0
  for {set round 0} {$round < 10} {incr round} {
    set offset [expr {[prc::clock::mean_arrival $pins] - [prc::clock::top_mean]}]
    if {$offset < 12.5 || ![prc::clock::shorten_chain $root]} break
    incr removed
    estimate_parasitics -placement
  }
  utl::info FLW 969 [format "clock: %d registers under %s %.1f ps from the top's mean, %d delay buffers taken out" \
    [llength $pins] [$root getName] [expr {[prc::clock::mean_arrival $pins] - [prc::clock::top_mean]}] $removed]
}

set offsets [prc::clock::report $slice_insertion]
set slice_insts {}
foreach cell [get_cells -filter "ref_name == prc_slice"] {
  dict set slice_insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
# A buffer is taken as 25 ps until the first one is measured.
set step 25.0
for {set round 0} {$round < 4} {incr round} {
  set ahead {}
  dict for {name offset} $offsets {
    if {$offset < -$step / 2.0} {
      lappend ahead $name
    }
  }
  if {![llength $ahead]} break
  foreach name $ahead {
    prc::clock::delay_slice [dict get $slice_insts $name]
  }
  detailed_placement
  set before $offsets
  set offsets [prc::clock::report $slice_insertion]
  set moved [lmap name $ahead {expr {[dict get $offsets $name] - [dict get $before $name]}}]
  set step [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
  utl::info FLW 964 [format "clock: round %d, a buffer at %d slices, %.1f ps each" [expr {$round + 1}] [llength $ahead] $step]
  if {$step < 1.0} {
    utl::warn FLW 962 [format "clock: a buffer at each slice moved them by %.1f ps only" $step]
    break
  }
}
dict for {name offset} $offsets {
  utl::info FLW 959 [format "clock: %s registers %.1f ps from the top's mean" $name $offset]
}

# station control flops
# Hung on their beam gate's clock pin, they run well ahead of the top's
# sinks, since the tree builder clocks the gates early. Each station gets
# buffers in front of its three flops until they are within half a buffer
# of the top's mean.
proc prc::clock::delay_pins {iterms name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set count 0
  while {[$block findInst "${name}_$count"] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $master ${name}_$count]
  set delayed [odb::dbNet_create $block ${name}_${count}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  set box [[lindex $iterms 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc prc::clock::station_arrival {names} {
  set values {}
  foreach name $names {
    set pin [get_pins -quiet "$name/CLK"]
    if {![llength $pin]} {
      utl::error FLW 967 "no clock pin $name/CLK in the timing graph"
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A station's flops can lie far apart (one sat 107 um from the other two,
# and its clock pin had 91 ps of slew at TT), so flops within 20 um of each
# other share a chain, and the others get chains of their own.
set station_groups {}
foreach {name station} $::prc_station_clocks {
  lassign [prc::clock::pin_position [[$block findInst $name] findITerm CLK]] x y
  set group 0
  while {[dict exists $station_groups ${station}_$group]} {
    lassign [dict get $station_groups ${station}_$group] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) < 20000} break
    incr group
  }
  if {[dict exists $station_groups ${station}_$group]} {
    dict set station_groups ${station}_$group [list $group_x $group_y [concat $members [list $name]]]
  } else {
    dict set station_groups ${station}_$group [list $x $y [list $name]]
  }
}
set step 25.0
dict for {group entry} $station_groups {
  set names [lindex $entry 2]
  for {set round 0} {$round < 10} {incr round} {
    set offset [expr {[prc::clock::station_arrival $names] - $::prc_clock_top_mean}]
    if {$offset > -$step / 2.0} break
    prc::clock::delay_pins [lmap name $names {[$block findInst $name] findITerm CLK}] u_bcast_station_${group}_clock_delay
    estimate_parasitics -placement
  }
  utl::info FLW 968 [format "clock: station group %s, %d control flops %.1f ps from the top's mean, %d buffers" $group \
    [llength $names] [expr {[prc::clock::station_arrival $names] - $::prc_clock_top_mean}] $round]
}
detailed_placement

# budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(PRC_SDC)

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(PRC_REPAIR_DONT_USE)
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair may use the kit's delay cells, which the platform bars with
# the other weak cells. With BUFx2 alone, the beam inputs took about nine
# buffers a bit in the west end of the spine, and detailed routing did not
# converge there.
unset_dont_use [get_lib_cells $::env(PRC_HOLD_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(PRC_HOLD_CELLS)]
detailed_placement
check_placement -verbose
prc::clock::report $slice_insertion
