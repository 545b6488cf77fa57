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

# slice register arrival
# A slice's registers are clocked at its clock pin's arrival plus the
# insertion delay that its view gives. The session holds both corners, so
# the late arrival at SS is compared with the view's late clock tree path.
set view [open $::env(SLICE_VIEWS)/prc_slice_slow.lib]
set text [read $view]
close $view
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
if {![regexp $pattern $text -> slice_insertion]} {
  utl::error FLW 955 "no max_clock_tree_path in the slice's slow view"
}

proc prc::clock::report {insertion} {
  estimate_parasitics -placement
  set slices {}
  set top {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$cell eq "prc_slice"} {
      lappend slices [expr {$arrival + $insertion}]
      utl::info FLW 956 [format "clock: %s %.1f ps, its registers %.1f ps" [get_full_name $pin] $arrival [expr {$arrival + $insertion}]]
    } else {
      lappend top $arrival
      if {[string match fakeram* $cell]} {
        utl::info FLW 957 [format "clock: SRAM %s %.1f ps" [get_full_name $pin] $arrival]
      }
    }
  }
  set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  utl::info FLW 958 [format "clock, late at SS: slice registers %.1f to %.1f ps (mean %.1f), top sinks %.1f to %.1f ps (mean %.1f, %d sinks)" \
    [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] $slice_mean \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean [llength $top]]
  return [expr {$slice_mean - $top_mean}]
}

# balance
# The tree builder balances the slices' clock pins against the top's
# registers with the view's insertion delay, and left the top's sinks about
# 30 ps late. Each slice gets the same buffers in front of its clock pin
# until the two means are within half a buffer. The other way, the top's
# tree would have to be cut, and that is left as a reported offset.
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
set offset [prc::clock::report $slice_insertion]
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "prc_slice"} {
    lappend slices $inst
  }
}
# A buffer is taken as 25 ps until the first one is measured.
set added 0
set step 25.0
while {$offset < -$step / 2.0 && $added < 4} {
  foreach inst $slices {
    prc::clock::delay_slice $inst
  }
  detailed_placement
  incr added
  set before $offset
  set offset [prc::clock::report $slice_insertion]
  set step [expr {$offset - $before}]
  if {$step < 1.0} {
    utl::warn FLW 962 [format "clock: a buffer at each slice moved them by %.1f ps only" $step]
    break
  }
}
utl::info FLW 959 [format "clock: %d buffers in front of each slice, top sinks %.1f ps behind the slice registers" $added [expr {-$offset}]]

# budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(PRC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
prc::clock::report $slice_insertion
