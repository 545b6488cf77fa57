# Scan chains of the spine's own flops, after global placement without pins

source $::env(PRC_COMMON_DIR)/scan.tcl

# The clock gate that drives a flop, or "free" for the root clock. After the
# tree, two trees of the top share only the root, and 5% OCV on about 600 ps
# of unshared branch left a scan input from a gated tree into a free-running
# flop 17 ps short of hold that repair could not mend. So each chain visits
# the flops of one gate together, and only a few links cross between trees.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return free
}

# Flops grouped by gate, groups in the order of their mean x (or of their
# mean distance to a point), each group in serpentine order.
proc order_by_gate {insts strips {point {}}} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [gate_of $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach inst $members {
      lassign [prc::scan::centre $inst] x y
      if {[llength $point]} {
        set sum [expr {$sum + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      } else {
        set sum [expr {$sum + $x}]
      }
    }
    lappend keyed [list $gate [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $keyed] {
    set ordered [concat $ordered [prc::scan::order [dict get $groups [lindex $entry 0]] $strips]]
  }
  return $ordered
}

# The crossing synchronizers stay out of the chains. Synthesis names only
# their first stage after the RTL (stage1), so every flop of an instance
# that holds a stage1 flop is held out. They were swapped with the rest, so
# each gets its own D on SI and scan_en on SE, which leaves it capturing D in
# both modes.
set synchronizers {}
foreach inst [prc::scan::flops] {
  if {[regexp {^(.*/)stage1} [$inst getName] -> path]} {
    dict set synchronizers $path 1
  }
}
set chained {core_clk {} apb_clk {}}
set held {}
foreach inst [prc::scan::flops] {
  set name [$inst getName]
  set synchronizer 0
  foreach path [dict keys $synchronizers] {
    if {[string first $path $name] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend held $inst
    continue
  }
  set clock [prc::scan::clock_port $inst]
  if {![dict exists $chained $clock]} {
    utl::error FLW 943 "scan flop $name is clocked from '$clock'"
  }
  dict lappend chained $clock $inst
}

set enable [prc::scan::port_net scan_en]
foreach inst $held {
  foreach pin {SE SI} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      [$inst findITerm $pin] disconnect
    }
  }
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
}
utl::info FLW 944 "scan: [llength $held] synchronizer flops held out of the chains"

# chains
# Each slice chain holds SLICE_CHAIN_FLOPS flops, against about 3,700 in the
# spine, so the spine's core_clk flops are shared out: every slice chain is
# continued at the top by the spine flops nearest its scan output pin, and
# the rest split at their median x into scan_in[16] and [17]. The 18
# core_clk chains then come out within a flop of each other, and the apb_clk
# flops stay on scan_in[18]. The slices' scan inputs stay on their ports, so
# in functional mode the slices see the same inputs as in the RTL.
set slice_chain_flops $::env(SLICE_CHAIN_FLOPS)
set core [dict get $chained core_clk]
set slice_chains 16
set target [expr {int(ceil(double([llength $core] + $slice_chains * $slice_chain_flops) / ($slice_chains + 2)))}]
set lead [expr {max(0, $target - $slice_chain_flops)}]

# Instance names may keep the netlist's escapes (g_slice\[0\].u_slice).
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prc_slice" &&
      [regexp {^g_slice\\?\[([0-7])\\?\]\.u_slice$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set entries {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  if {![dict exists $slices [expr {$chain / 2}]]} {
    utl::error FLW 945 "no slice instance for scan chain $chain"
  }
  set slice [dict get $slices [expr {$chain / 2}]]
  set pin [$slice findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach inst $core {
    lassign [prc::scan::centre $inst] x y
    lappend near [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  lappend entries [list $chain $pin [lmap entry [lsort -integer -index 1 $near] {lindex $entry 0}] [list $pin_x $pin_y]]
}

# One flop at a time to each chain in turn, so that the four chains of a
# column share the flops around their pins.
set taken [dict create]
set tails [lrepeat $slice_chains {}]
set cursors [lrepeat $slice_chains 0]
for {set step 0} {$step < $lead} {incr step} {
  foreach entry $entries {
    lassign $entry chain pin near
    set cursor [lindex $cursors $chain]
    while {[dict exists $taken [lindex $near $cursor]]} {
      incr cursor
    }
    set inst [lindex $near $cursor]
    dict set taken $inst 1
    lset cursors $chain [expr {$cursor + 1}]
    lset tails $chain [concat [lindex $tails $chain] [list $inst]]
  }
}

# The slice's scan output feeds the first flop of its tail, and the scan
# output port moves to the last.
set enable [prc::scan::port_net scan_en]
foreach entry $entries {
  lassign $entry chain pin near point
  set port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$pin getNet]
  if {$previous eq "NULL" || [$port getNet] ne $previous} {
    utl::error FLW 946 "slice pin of chain $chain does not drive scan_out\[$chain\]"
  }
  $port disconnect
  # The slice's net kept the port's name, and the netlist writer then gave
  # scan_out[$chain] two drivers.
  $previous rename "slice_scan_out_$chain"
  foreach inst [order_by_gate [lindex $tails $chain] 2 $point] {
    foreach name {SE SI} {
      if {[[$inst findITerm $name] getNet] ne "NULL"} {
        [$inst findITerm $name] disconnect
      }
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [prc::scan::output_net $inst]
  }
  $port connect $previous
  utl::info FLW 947 "chain $chain: the slice's chain, then [llength [lindex $tails $chain]] spine flops, scan_out\[$chain\]"
}

set rest {}
foreach inst $core {
  if {![dict exists $taken $inst]} {
    lappend rest [list $inst [lindex [prc::scan::centre $inst] 0]]
  }
}
set rest [lmap entry [lsort -integer -index 1 $rest] {lindex $entry 0}]
set half [expr {[llength $rest] / 2}]

prc::scan::stitch [list \
  [list {scan_in[16]} {scan_out[16]} [order_by_gate [lrange $rest 0 [expr {$half - 1}]] 2]] \
  [list {scan_in[17]} {scan_out[17]} [order_by_gate [lrange $rest $half end] 2]] \
  [list {scan_in[18]} {scan_out[18]} [prc::scan::order [dict get $chained apb_clk] 4]]] scan_en
