# Procedures of the ECO stage (eco.tcl)

namespace eval prc::eco {
  variable nets {}
  variable cells {}
  variable flops {}
  variable leaves {}
  variable removed {}
  variable rewired {}
  variable touched {}
  variable stripped_names {}
  variable anchors {}
}

# Start nets that lost a pin keep wires to it, so they are routed again.
proc prc::eco::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# patch commands, as netlist_patch.py writes them

proc prc::eco::net {name} {
  variable nets
  dict set nets $name [odb::dbNet_create [ord::get_db_block] $name]
}

proc prc::eco::find_net {name} {
  variable nets
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1001 "eco: no net $name"
  }
  return $net
}

proc prc::eco::find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1002 "eco: no cell $name"
  }
  return $inst
}

# A plain flop of the new netlist becomes the scan flop of the same drive
# and flavour, as in the flow's scan swap.
proc prc::eco::cell {name master source} {
  variable cells
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    utl::error FLW 1003 "eco: no master $master"
  }
  odb::dbInst_create [ord::get_db_block] $found $name
  dict set cells $name $source
}

proc prc::eco::connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1004 "eco: $inst has no pin $pin"
  }
  $iterm connect [find_net $net]
}

# A synchronizer is held out of the chains with SI on its own D, so SI
# follows a rewired D there.
proc prc::eco::rewire {inst pin net} {
  variable rewired
  set iterm [[find_inst $inst] findITerm $pin]
  set moved [list $iterm]
  set old [$iterm getNet]
  if {$pin eq "D" && $old ne "NULL"} {
    set scan_in [[find_inst $inst] findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq $old} {
      lappend moved $scan_in
      lappend rewired "$inst/SI"
    }
  }
  if {$old ne "NULL"} {
    touch $old
  }
  foreach moved_iterm $moved {
    if {[$moved_iterm getNet] ne "NULL"} {
      $moved_iterm disconnect
    }
    $moved_iterm connect [find_net $net]
  }
  lappend rewired "$inst/$pin"
}

proc prc::eco::rewire_port {port net} {
  utl::error FLW 1005 "eco: the patch rewires port $port, which the ECO keeps"
}

proc prc::eco::flop {name clock} {
  variable flops
  dict set flops $name $clock
}

proc prc::eco::remove {name} {
  variable removed
  set inst [find_inst $name]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    touch [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Nets that the sweep left without pins
proc prc::eco::drop_empty_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr count
    }
  }
  utl::info FLW 1031 "eco: $count nets without pins removed"
}

proc prc::eco::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc prc::eco::is_new {name} {
  variable cells
  variable leaves
  return [expr {[dict exists $cells $name] || [dict exists $leaves $name]}]
}

# A start net that the patch gave two or more new loads, or any new load
# when a register or a port drives it, drives them through one new buffer,
# which starts at the net's driver. The start net then gains one pin beside
# its driver, and the repair sizes and buffers the new net: the first
# sign-off of the ECO found the start's paths slowed by new loads on such
# nets (a tracker flop's output with 25 more, the core reset flop's with one
# distant load), and by none of the single new loads on gates' nets, where
# the buffer would only lengthen the new path.
proc prc::eco::isolate {master_name} {
  variable cells
  variable nets
  variable anchors
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1050 "eco: no master $master_name"
  }
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  if {$input eq "" || $output eq ""} {
    utl::error FLW 1053 "eco: $master_name is no buffer"
  }
  set count 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $cells [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_master [[$driver getInst] getMaster]
      if {[string match TIE* [$driver_master getName]]} continue
      if {[llength $loads] == 1 && [$driver_master findMTerm CLK] eq "NULL"} continue
      set place [pin_centre $driver]
    } elseif {[llength [$net getBTerms]]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      utl::error FLW 1051 "eco: start net [$net getName] has new loads and no driver"
    }
    incr count
    set name "eco_iso_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    dict set nets ${name}_net $out_net
    dict set cells $name isolate
    dict set anchors $name $place
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect $out_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
      incr moved
    }
    touch $net
  }
  utl::info FLW 1052 "eco: $count start nets drive their $moved new loads through a $master_name each"
}

# placement
# Each new cell starts at the mean of the placed pins it is joined to, and
# the new cells are pulled together for some rounds, so that a cone sits
# between its sources and its endpoints. Nets of more than 16 pins (enables,
# resets) are left out of the mean.
proc prc::eco::seed_places {} {
  variable cells
  variable anchors
  set block [ord::get_db_block]
  set insts [lmap name [dict keys $cells] {$block findInst $name}]
  set positions {}
  foreach inst $insts {
    dict set positions [$inst getName] {}
  }
  dict for {name place} $anchors {
    dict set positions $name $place
  }
  for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $insts {
      if {[dict exists $anchors [$inst getName]]} {
        dict set next [$inst getName] [dict get $anchors [$inst getName]]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach other $pins {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set other_name [$other_inst getName]
          if {[dict exists $positions $other_name]} {
            set place [dict get $positions $other_name]
            if {![llength $place]} continue
            lassign $place x y
          } else {
            lassign [pin_centre $other] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        dict set next [$inst getName] [dict get $positions [$inst getName]]
      }
    }
    set positions $next
  }
  set unplaced {}
  foreach inst $insts {
    set place [dict get $positions [$inst getName]]
    if {![llength $place]} {
      lappend unplaced [$inst getName]
      continue
    }
    lassign $place x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $unplaced]} {
    utl::error FLW 1011 "eco: [llength $unplaced] new cells have no placed neighbour: [lrange $unplaced 0 4]"
  }
}

# The seeds pile a cone's cells onto its endpoints: the APB read cells went
# into the registers' 15 x 7 um at 87% with 36 pins a square micron, which
# the router could not clear. Each new cell therefore goes to the nearest
# bin of 4 um by 14 rows whose cells, start cells and macros included, stay
# under the cap.
proc prc::eco::spread {cap} {
  variable cells
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_w [expr {4 * [$block getDbUnitsPerMicron]}]
  set bin_h [expr {14 * $row_height}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0) / $bin_w + 1}]
  set rows [expr {([$core yMax] - $y0) / $bin_h + 1}]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[is_new [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set bx0 [expr {max(0, ([$box xMin] - $x0) / $bin_w)}]
    set bx1 [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $bin_w)}]
    set by0 [expr {max(0, ([$box yMin] - $y0) / $bin_h)}]
    set by1 [expr {min($rows - 1, ([$box yMax] - 1 - $y0) / $bin_h)}]
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
      set left [expr {max([$box xMin], $x0 + $bx * $bin_w)}]
      set right [expr {min([$box xMax], $x0 + ($bx + 1) * $bin_w)}]
      for {set by $by0} {$by <= $by1} {incr by} {
        set bottom [expr {max([$box yMin], $y0 + $by * $bin_h)}]
        set top [expr {min([$box yMax], $y0 + ($by + 1) * $bin_h)}]
        dict incr used "$bx,$by" [expr {($right - $left) * ($top - $bottom)}]
      }
    }
  }
  set room [expr {$cap * $bin_w * $bin_h}]
  set moved 0
  set farthest 0.0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set area [expr {[$box getDX] * [$box getDY]}]
    lassign [$inst getLocation] x y
    set home_x [expr {min($columns - 1, max(0, ($x - $x0) / $bin_w))}]
    set home_y [expr {min($rows - 1, max(0, ($y - $y0) / $bin_h))}]
    set best {}
    for {set ring 0} {$ring < 40 && ![llength $best]} {incr ring} {
      set best_distance 1e18
      for {set bx [expr {$home_x - $ring}]} {$bx <= $home_x + $ring} {incr bx} {
        for {set by [expr {$home_y - $ring}]} {$by <= $home_y + $ring} {incr by} {
          if {max(abs($bx - $home_x), abs($by - $home_y)) != $ring} continue
          if {$bx < 0 || $by < 0 || $bx >= $columns || $by >= $rows} continue
          set taken [expr {[dict exists $used "$bx,$by"] ? [dict get $used "$bx,$by"] : 0}]
          if {$taken + $area > $room} continue
          set distance [expr {hypot(($bx - $home_x) * $bin_w, ($by - $home_y) * $bin_h)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $bx $by]
          }
        }
      }
    }
    if {![llength $best]} {
      utl::error FLW 1037 "eco: no bin under [expr {int($cap * 100)}]% within 40 bins of $name"
    }
    lassign $best bx by
    dict incr used "$bx,$by" $area
    if {$bx != $home_x || $by != $home_y} {
      set new_x [expr {$x + ($bx - $home_x) * $bin_w}]
      set new_y [expr {$y + ($by - $home_y) * $bin_h}]
      $inst setLocation [expr {int($new_x)}] [expr {int($new_y)}]
      incr moved
      set farthest [expr {max($farthest, hypot($new_x - $x, $new_y - $y))}]
    }
  }
  utl::info FLW 1038 [format "eco: %d new cells moved to bins under %d%%, at most %.1f um" \
    $moved [expr {int($cap * 100)}] [expr {$farthest / [$block getDbUnitsPerMicron]}]]
}

# Every start cell is locked while the new ones are legalized, so only new
# cells move.
proc prc::eco::legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repair buffers join the new cells.
proc prc::eco::adopt_repair {start_places} {
  variable cells
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] && ![is_new $name]} {
      dict set cells $name repair
    }
  }
}

# clock and scan

# The clock gate or port that clocks a flop, traced through the tree's
# buffers
proc prc::eco::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "gate:[$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Flops of each chain, traced back from its scan output port. A slice on
# the way counts with its own chain's length.
proc prc::eco::chain_members {} {
  set block [ord::get_db_block]
  set members {}
  for {set chain 0} {$chain < 19} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set slice 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "prc_slice"} {
        set slice 1
        break
      }
      # port and hold buffers on the chain
      if {[regexp {^(BUF|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {![string match SDFH* $master]} break
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    }
    dict set members $chain [list $slice [lreverse $flops]]
  }
  return $members
}

proc prc::eco::chains {} {
  set sizes {}
  dict for {chain entry} [chain_members] {
    lassign $entry slice flops
    dict set sizes $chain [expr {[llength $flops] + ($slice ? $::env(SLICE_CHAIN_FLOPS) : 0)}]
  }
  return $sizes
}

# Each new flop goes into the chain of its nearest chained flop on the same
# clock, in front of that flop, while the chain stays within the limit.
proc prc::eco::stitch {limit} {
  variable flops
  set block [ord::get_db_block]
  set sizes [chains]
  set candidates {}
  dict for {chain entry} [chain_members] {
    foreach inst [lindex $entry 1] {
      lappend candidates [list $inst $chain [clock_root $inst] {*}[pin_centre [$inst findITerm CLK]]]
    }
  }
  set scan_enable [prc::scan::port_net scan_en]
  dict for {name clock} $flops {
    set inst [$block findInst $name]
    lassign [pin_centre [$inst findITerm CLK]] x y
    set best {}
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate other chain root ox oy
      if {$root ne $clock || [dict get $sizes $chain] >= $limit} continue
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      utl::error FLW 1013 "eco: no chain with room for $name on $clock"
    }
    lassign $best other chain
    set si [$other findITerm SI]
    set previous [$si getNet]
    touch $previous
    $si disconnect
    [$inst findITerm SI] connect $previous
    # The scan enable comes from the neighbour's own branch of the enable's
    # tree, not from the port, which the flow buffers.
    set enable [[$other findITerm SE] getNet]
    if {$enable eq "NULL"} {
      set enable $scan_enable
    }
    [$inst findITerm SE] connect $enable
    $si connect [prc::scan::output_net $inst]
    dict incr sizes $chain
    lappend candidates [list $inst $chain $clock $x $y]
    utl::info FLW 1014 [format "eco: %s into chain %d in front of %s (%.1f um)" $name $chain [$other getName] \
      [expr {$best_distance / 1000.0}]]
  }
  utl::info FLW 1015 "eco: chain sizes [dict values $sizes]"
}

# New flops take their scan enable from a chain neighbour's branch, and
# many of them share a neighbour's branch: one of release 1.0's went from
# 32 to 64 loads and 360 ps of slew (placement estimate). Each start branch
# that gains two or more new scan enables drives them through one new
# buffer at their centre, which the repair then sizes and buffers.
proc prc::eco::isolate_scan_enables {master_name} {
  variable cells
  variable flops
  variable nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1050 "eco: no master $master_name"
  }
  set loads {}
  foreach name [dict keys $flops] {
    set iterm [[$block findInst $name] findITerm SE]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict lappend loads [$net getName] $iterm
  }
  set count 0
  set moved 0
  dict for {net_name iterms} $loads {
    if {[llength $iterms] < 2} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr count
    set name "eco_scan_enable_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    dict set nets ${name}_net $out_net
    dict set cells $name isolate
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $out_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out_net
      incr moved
    }
    $buffer setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 1055 "eco: $count scan enable branches drive their $moved new loads through a $master_name each"
}

# Leaf nets under a clock gate or port: nets that reach flops and are
# driven by a buffer of the tree.
proc prc::eco::leaves_of {root} {
  set block [ord::get_db_block]
  if {[string match gate:* $root]} {
    set start [[[$block findInst [string range $root 5 end]] findITerm GCLK] getNet]
  } else {
    set start [[$block findBTerm [string range $root 5 end]] getNet]
  }
  set found {}
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKBUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks && $driver ne "NULL" && [regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend found $net
    }
  }
  return $found
}

proc prc::eco::span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc prc::eco::sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_centre $iterm]
    }
  }
  return $points
}

# A new flop joins a leaf of its own clock that has room under the tree's
# leaf rule (sinks and span). The rest are clustered under copies of the
# nearest leaf buffer, driven from the same net, so a new leaf sits at the
# depth of its neighbours.
proc prc::eco::clock_flops {leaf_sinks leaf_span} {
  variable flops
  variable leaves
  set block [ord::get_db_block]
  set by_clock {}
  dict for {name clock} $flops {
    dict lappend by_clock $clock $name
  }
  dict for {clock names} $by_clock {
    set tree [leaves_of $clock]
    if {![llength $tree]} {
      utl::error FLW 1016 "eco: no leaf buffer under $clock"
    }
    set waiting {}
    foreach name $names {
      set pin [[$block findInst $name] findITerm CLK]
      set point [pin_centre $pin]
      set best ""
      set best_distance 1e18
      foreach leaf $tree {
        set points [sink_points $leaf]
        if {[llength $points] >= $leaf_sinks} continue
        if {[span [concat $points [list $point]]] > $leaf_span} continue
        lassign [pin_centre [$leaf getFirstOutput]] lx ly
        set distance [expr {abs($lx - [lindex $point 0]) + abs($ly - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $pin connect $best
        utl::info FLW 1018 "eco: $name clocked from [$best getName]"
      } else {
        lappend waiting [list $name {*}$point]
      }
    }

    # clusters for new leaves, greedily along x
    set clusters {}
    set current {}
    foreach entry [lsort -real -index 1 $waiting] {
      set points [lmap member [concat $current [list $entry]] {lrange $member 1 2}]
      if {[llength $current] < $leaf_sinks && [span $points] <= $leaf_span} {
        lappend current $entry
      } else {
        lappend clusters $current
        set current [list $entry]
      }
    }
    if {[llength $current]} {
      lappend clusters $current
    }
    foreach cluster $clusters {
      set cx [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / [llength $cluster]}]
      set best ""
      set best_distance 1e18
      foreach leaf $tree {
        lassign [pin_centre [$leaf getFirstOutput]] lx ly
        set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set driver [[$best getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      set index [dict size $leaves]
      set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_leaf_$index"]
      set net [odb::dbNet_create $block "eco_clock_leaf_${index}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach member $cluster {
        [[$block findInst [lindex $member 0]] findITerm CLK] connect $net
        utl::info FLW 1018 "eco: [lindex $member 0] clocked from [$net getName]"
      }
      $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
      $buffer setPlacementStatus PLACED
      dict set leaves [$buffer getName] [list [$driver getName] [$parent getName]]
      utl::info FLW 1017 [format "eco: leaf %s copies %s on %s, %d flops" [$buffer getName] [$driver getName] \
        [$parent getName] [llength $cluster]]
    }
  }
}

# checks against the start

proc prc::eco::check_start {start_places} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    utl::error FLW 1021 "eco: [llength $moved] start cells moved: [lrange $moved 0 9]"
  }
}

# routing

# Boxes around every cell that the ECO added, in a grid of 20 um buckets
proc prc::eco::new_boxes {margin} {
  set buckets {}
  set step 20000
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new [$inst getName]]} continue
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set bx [expr {[lindex $entry 0] / $step}]} {$bx <= [lindex $entry 2] / $step} {incr bx} {
      for {set by [expr {[lindex $entry 1] / $step}]} {$by <= [lindex $entry 3] / $step} {incr by} {
        dict lappend buckets "$bx,$by" $entry
      }
    }
  }
  return $buckets
}

proc prc::eco::hits {buckets x0 y0 x1 y1} {
  set step 20000
  for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
    for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} continue
      foreach box [dict get $buckets "$bx,$by"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Nets with a shape in a box lose their wires. Each is then touched
# (one pin taken off and put back) inside an incremental global route, so
# that it gets guides for the detailed router.
proc prc::eco::strip_near_new {margin {mode box}} {
  set buckets [new_boxes $margin]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set stripped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend stripped $net
      continue
    }
    set joined 0
    foreach iterm [$net getITerms] {
      if {[is_new [[$iterm getInst] getName]]} {
        set joined 1
        break
      }
    }
    if {$joined || [dict exists $::prc::eco::touched [$net getName]]} {
      lappend stripped $net
      continue
    }
    if {[$net getSigType] eq "CLOCK"} continue
    if {$mode eq "signal"} {
      lappend stripped $net
      continue
    }
    # the pins' box, widened by a gcell, stands in for the wire's box
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x0 > $x1} continue
    set pad 2000
    if {![hits $buckets [expr {int($x0) - $pad}] [expr {int($y0) - $pad}] [expr {int($x1) + $pad}] [expr {int($y1) + $pad}]]} continue
    set hit 0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[hits $buckets [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend stripped $net
    }
  }
  global_route -start_incremental
  foreach net $stripped {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  foreach net $stripped {
    dict set ::prc::eco::stripped_names [$net getName] 1
  }
  return [dict size $::prc::eco::stripped_names]
}

# run record: cells added by kind, removed, resized, moved; chains; leaves
proc prc::eco::record {start_places start_chains stripped path} {
  variable cells
  variable leaves
  variable removed
  set block [ord::get_db_block]
  set kinds {}
  set resized 0
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_places $name]} {
      dict set present $name 1
      if {$master ne [lindex [dict get $start_places $name] 3]} {
        incr resized
      }
    } elseif {![string match FILLER* $name] && ![string match *FILL* $master] && ![string match DECAP* $master]} {
      regsub {_ASAP7_75t_\w+$} $master {} kind
      dict incr kinds $kind
    }
  }
  set gone 0
  dict for {name place} $start_places {
    if {![dict exists $present $name] && ![string match *FILL* [lindex $place 3]] && ![string match DECAP* [lindex $place 3]]} {
      incr gone
    }
  }
  set out [open $path w]
  puts $out "cells_added [tcl::mathop::+ 0 {*}[dict values $kinds]]"
  puts $out "cells_removed $gone"
  puts $out "cells_resized $resized"
  puts $out "cells_moved 0"
  puts $out "clock_leaves_added [dict size $leaves]"
  puts $out "nets_rerouted $stripped"
  puts $out "chains_before [join [dict values $start_chains] { }]"
  puts $out "chains_after [join [dict values [chains]] { }]"
  foreach kind [lsort [dict keys $kinds]] {
    puts $out "added $kind [dict get $kinds $kind]"
  }
  foreach entry $removed {
    puts $out "removed [join $entry { }]"
  }
  dict for {name entry} $leaves {
    puts $out "leaf $name [join $entry { }]"
  }
  dict for {name source} $cells {
    if {$source eq "repair"} {
      puts $out "repair_cell $name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
  }
  # added cells whose names are not the ECO's own (eco_*): the new
  # registers, named as the RTL names them, and the repair's buffers
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] || [string match eco_* $name]} continue
    if {[string match FILLER* $name] || [string match *FILL* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    puts $out "named_cell $name"
  }
  close $out
}

# Slack at every endpoint that the ECO added or rewired: new flops' data
# and scan inputs, and the start pins that the patch moved to new logic.
proc prc::eco::report_new_paths {path} {
  variable cells
  variable flops
  variable rewired
  set names {}
  foreach name [dict keys $flops] {
    lappend names $name/D $name/SI
  }
  set names [concat $names $rewired [stitched_inputs]]
  set pins [pins_of $names]
  set out [open $path w]
  puts $out "endpoints [llength $names], found [llength $pins]"
  # times are in ps, the kit's Liberty unit
  foreach {delay label limit} {max setup 20 min hold 10} {
    set worst ""
    set below 0
    foreach timing_path [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 \
                           -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $timing_path slack]
      set endpoint [get_full_name [get_property $timing_path endpoint]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < $limit} {
        incr below
      }
      puts $out [format "%s %s %.1f ps" $label $endpoint $slack]
    }
    utl::info FLW 1040 [format "eco: new paths, worst %s %s ps, %d under %.0f ps" $label \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $below $limit]
  }
  close $out
}

# The endpoints that the ECO added or rewired: the new flops' data and
# scan inputs, the start pins that the patch moved to new logic, and the
# scan inputs that the stitch moved onto a new flop's output
proc prc::eco::new_endpoints {} {
  variable flops
  variable rewired
  set names {}
  foreach name [dict keys $flops] {
    lappend names $name/D $name/SI
  }
  return [pins_of [concat $names $rewired [stitched_inputs]]]
}

proc prc::eco::stitched_inputs {} {
  variable flops
  set block [ord::get_db_block]
  set names {}
  foreach name [dict keys $flops] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" && ![dict exists $flops [$inst getName]]} {
          lappend names "[$inst getName]/SI"
        }
      }
    }
  }
  return $names
}

# Timing pins of database pin names, one name at a time: a list of names
# with escaped brackets passed to get_pins at once finds only those without
# brackets. A name that finds no pin stops the stage.
proc prc::eco::pins_of {names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
      utl::error FLW 1054 "eco: pin $name found [llength $found] times"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Delay cells in front of each new endpoint under the hold margin, one a
# round at every such endpoint, until none is left or ten rounds are done.
proc prc::eco::repair_new_hold {margin cell parasitics} {
  variable cells
  set block [ord::get_db_block]
  unset_dont_use [get_lib_cells */$cell]
  set master [lindex [get_lib_cells */$cell] 0]
  set added 0
  for {set round 1} {$round <= 10} {incr round} {
    set short {}
    foreach timing_path [find_timing_paths -to [new_endpoints] -path_delay min -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max $margin] {
      lappend short [get_property $timing_path endpoint]
    }
    if {![llength $short]} break
    # A held-out synchronizer's D and SI share a net, and one delay cell
    # serves both, so that SI stays on D.
    set groups {}
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      set key [get_full_name $pin]
      set loads [list $pin]
      if {$pin_name in {D SI}} {
        set other [$inst findITerm [expr {$pin_name eq "D" ? "SI" : "D"}]]
        if {$other ne "NULL" && [$other getNet] eq [$iterm getNet]} {
          set key "[$inst getName]/D+SI"
          set loads [pins_of [list "[$inst getName]/D" "[$inst getName]/SI"]]
        }
      }
      dict set groups $key $loads
    }
    dict for {key loads} $groups {
      lassign [pin_centre [sta::sta_to_db_pin [lindex $loads 0]]] x y
      set name "eco_hold_[incr added]"
      insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      dict set cells $name hold
    }
    estimate_parasitics -$parasitics
    utl::info FLW 1041 "eco: hold round $round, [llength $short] endpoints under $margin ps, $added delay cells in all"
  }
}

proc prc::eco::protect_start {start_places on} {
  variable nets
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]] || [string match eco_* [$net getName]]} continue
    $net setDoNotTouch $on
  }
}

# State of the place stage for the route stage
proc prc::eco::save_state {start_places start_chains path} {
  set out [open $path w]
  foreach name {nets cells flops leaves removed rewired touched} {
    set value [set ::prc::eco::$name]
    if {$name eq "nets"} {
      set value [dict keys $value]
      puts $out [list set ::prc::eco::net_names $value]
    } else {
      puts $out [list set ::prc::eco::$name $value]
    }
  }
  puts $out [list set start_places $start_places]
  puts $out [list set start_chains $start_chains]
  close $out
}

# Slice scan output links
# The slice budget counts the top's part of a scan output's path from the
# slice's mean register arrival: that mean less the time until which the
# spine flop needs the slice pin held. Its minimum of -10 ps needs the
# figure at 0 ps or more in every instance and at both corners. Here the
# figure is read through the slice view at one corner. The mean is the clock
# pin's arrival, midway between early and late, and the view's late
# register arrival taken back to nominal through its 5% derate.
proc prc::eco::slice_insertion {corner} {
  set path $::env(SLICE_VIEWS)/prc_slice_${corner}_clock.txt
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {register_mean_late_ps ([0-9.]+)} $text -> late]} {
    utl::error FLW 1081 "eco: no register_mean_late_ps in $path"
  }
  return [expr {$late / 1.05}]
}

proc prc::eco::scan_out_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "prc_slice"} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]]} {
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $names] != 16} {
    utl::error FLW 1082 "eco: [llength $names] slice scan outputs, not 16"
  }
  return [pins_of [lsort $names]]
}

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc prc::eco::clock_arrival {pin corner} {
  set values {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set timing_path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$timing_path tag] -> path_corner clock mark]} continue
      if {$path_corner eq $corner && $mark eq "^"} {
        lappend values [expr {[$timing_path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    utl::error FLW 1084 "eco: no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# {figure endpoint} of one scan output at one corner, in ps
proc prc::eco::scan_out_figure {pin corner insertion} {
  set ends [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 1083 "eco: no hold path through [get_full_name $pin] at $corner"
  }
  set end [lindex $ends 0]
  set first [lindex [get_property $end points] 0]
  if {[get_full_name [get_property $first pin]] ne [get_full_name $pin]} {
    utl::error FLW 1087 "eco: hold path through [get_full_name $pin] at $corner does not start there"
  }
  set slice [get_full_name [get_cells -of_objects $pin]]
  set mean [expr {[clock_arrival [pins_of [list $slice/core_clk]] $corner] + $insertion}]
  set required [expr {[get_property $first arrival] - [get_property $end slack]}]
  return [list [expr {$mean - $required}] [get_property $end endpoint]]
}

proc prc::eco::scan_out_figures {} {
  set figures {}
  foreach corner {slow fast} {
    set insertion [slice_insertion $corner]
    foreach pin [scan_out_pins] {
      lassign [scan_out_figure $pin $corner $insertion] figure endpoint
      dict set figures [get_full_name $pin] $corner [list $figure $endpoint]
    }
  }
  return $figures
}

proc prc::eco::report_scan_out {figures label} {
  dict for {name corners} $figures {
    set line {}
    dict for {corner entry} $corners {
      lappend line [format "%s %.1f" $corner [lindex $entry 0]]
    }
    utl::info FLW 1085 "eco: $label scan output $name to [get_full_name [lindex [dict get $corners fast] 1]]: [join $line {, }] ps"
  }
}

# Delay cells in front of the spine flop of each link short of the target on
# the routed start, one a round at each such link, until the placement
# estimate has risen by the shortfall at both corners or eight rounds are
# done. The estimate reads these links up to 70 ps off the routed figures,
# but the cells' own delay well, so only its rise is used. insert_buffer
# appends a number to each name, so the caller adopts the cells as repair.
proc prc::eco::delay_scan_out_links {target cell parasitics start_file} {
  set stream [open $start_file]
  set needed {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name corner figure
    dict set needed $name $corner [expr {$target - $figure}]
  }
  close $stream
  if {[dict size $needed] != 16} {
    utl::error FLW 1088 "eco: $start_file gives [dict size $needed] scan outputs, not 16"
  }
  unset_dont_use [get_lib_cells */$cell]
  set master [lindex [get_lib_cells */$cell] 0]
  set added 0
  set before [scan_out_figures]
  set figures $before
  for {set round 1} {$round <= 8} {incr round} {
    set short {}
    dict for {name corners} $figures {
      dict for {corner entry} $corners {
        lassign $entry figure endpoint
        set rise [expr {$figure - [lindex [dict get $before $name $corner] 0]}]
        if {$rise < [dict get $needed $name $corner]} {
          dict set short [get_full_name $endpoint] $endpoint
        }
      }
    }
    if {![dict size $short]} break
    dict for {name pin} $short {
      lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
      set cell_name "eco_scan_out_[incr added]"
      insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $cell_name -net_name ${cell_name}_net \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    estimate_parasitics -$parasitics
    set figures [scan_out_figures]
    utl::info FLW 1086 "eco: scan output round $round, [dict size $short] links short of $target ps, $added delay cells in all"
  }
  dict for {name corners} $figures {
    set line {}
    dict for {corner entry} $corners {
      set start [expr {$target - [dict get $needed $name $corner]}]
      set rise [expr {[lindex $entry 0] - [lindex [dict get $before $name $corner] 0]}]
      lappend line [format "%s %.1f + %.1f" $corner $start $rise]
    }
    utl::info FLW 1085 "eco: scan output $name, routed start and estimated rise: [join $line {, }] ps"
  }
}

# Slice port budgets of the functional mode, as flow/flat/slice_budgets.tcl
# writes them from the slice SDC: port -> {direction maximum minimum}
proc prc::eco::read_budgets {path} {
  set budgets {}
  set stream [open $path]
  foreach line [split [string trim [read $stream]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 1] ni {input output}
        || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      utl::error FLW 1089 "eco: budget line '$line' of $path not understood"
    }
    dict set budgets [lindex $fields 0] [lrange $fields 1 3]
  }
  close $stream
  if {![dict size $budgets]} {
    utl::error FLW 1089 "eco: no budget in $path"
  }
  return $budgets
}

# A pin's rise and fall values of a timing property, in the SDC's unit (ps)
proc prc::eco::pin_value {pin property} {
  set values {}
  foreach edge {rise fall} {
    set text [get_property $pin ${property}_$edge]
    if {[scan $text %f value] == 1 && abs($value) < 1e20} {
      lappend values $value
    }
  }
  return $values
}

# Margin of the top's part of each timed slice pin to its budget, in ps, as
# flat timing counts it from the slice's mean register arrival: side max
# at the slow corner gives the maximum less an input's latest arrival at
# the pin, or less an output's time before the next edge without the setup
# uncertainty; side min at the fast corner gives an input's earliest
# arrival, or the earliest time an output must hold, less the minimum and
# 10 ps. {pin margin}, lowest first.
proc prc::eco::budget_margins {budgets side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  # a search brings the arrivals up to date for the vertex iterators
  find_timing_paths -path_delay $side -corner $corner
  set insertion [slice_insertion $corner]
  set period [get_property [get_clocks core_clk] period]
  set margins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "prc_slice"} continue
    set slice [$inst getName]
    set mean [expr {[clock_arrival [pins_of [list $slice/core_clk]] $corner] + $insertion}]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {![dict exists $budgets $port] || [$iterm getNet] eq "NULL"} continue
      lassign [dict get $budgets $port] direction maximum minimum
      set pin [pins_of [list $slice/$port]]
      set arrival [pin_value $pin arrival_$side]
      if {![llength $arrival]} continue
      if {$side eq "max"} {
        if {$direction eq "input"} {
          set need [expr {[tcl::mathfunc::max {*}$arrival] - $mean}]
        } else {
          set slack [pin_value $pin slack_max]
          if {![llength $slack]} continue
          set required [expr {[tcl::mathfunc::max {*}$arrival] + [tcl::mathfunc::min {*}$slack]}]
          set need [expr {$mean + $period - $required - 27.0}]
        }
        set margin [expr {$maximum - $need}]
      } else {
        if {$direction eq "input"} {
          set early [expr {[tcl::mathfunc::min {*}$arrival] - $mean}]
        } else {
          set slack [pin_value $pin slack_min]
          if {![llength $slack]} continue
          set required [expr {[tcl::mathfunc::min {*}$arrival] - [tcl::mathfunc::min {*}$slack]}]
          set early [expr {$mean - $required}]
        }
        set margin [expr {$early - $minimum - 10.0}]
      }
      lappend margins [list [get_full_name $pin] $margin]
    }
  }
  if {![llength $margins]} {
    utl::error FLW 1090 "eco: no timed slice pin with a budget"
  }
  return [lsort -real -index 1 $margins]
}
