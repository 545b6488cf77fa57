# Slice utilization and the gaps between the slice instances of the top

set slice_odb $::env(TARGETS_SLICE_ODB)
set top_odb   $::env(TARGETS_TOP_ODB)
set figures   $::env(TARGETS_FIGURES)
set out [open $figures w]

# Each database goes into its own odb object, so that one session reads both.
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# slice utilization
# Cells, taps and macros over the core area, as the floorplan was sized.
# Fill and decap cells (CORE_SPACER) are left out and listed.
set block [open_block $slice_odb]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
array set area {cells 0.0 taps 0.0 macros 0.0 spacers 0.0 other 0.0}
array set count {cells 0 taps 0 macros 0 spacers 0 other 0 unplaced 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  switch -glob -- $type {
    CORE_SPACER  { set group spacers }
    CORE_WELLTAP { set group taps }
    BLOCK*       { set group macros }
    CORE*        { set group cells }
    default      { set group other }
  }
  if {![$inst isPlaced]} { incr count(unplaced) }
  incr count($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $out "slice_core_um [um $block [$core dx]] [um $block [$core dy]]"
puts $out "slice_core_area_um2 $core_area"
foreach group {cells taps macros spacers other} {
  puts $out "slice_${group} $count($group) $area($group)"
}
puts $out "slice_unplaced $count(unplaced)"
puts $out [format "slice_utilization_pct %.3f" \
  [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]

# slice instances in the top
set block [open_block $top_odb]
set die [$block getDieArea]
puts $out "top_die_um [um $block [$die xMin]] [um $block [$die yMin]] [um $block [$die xMax]] [um $block [$die yMax]]"
set slices {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {BLOCK BLOCK_BLACKBOX BLOCK_SOFT}} { continue }
  set box [$inst getBBox]
  set line [list [string map {\\ {}} [$inst getName]] [$master getName] [$inst getOrient] [$inst getPlacementStatus] \
    [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
  if {[$master getName] eq "prc_slice"} {
    lappend slices $line
  } else {
    lappend macros $line
  }
}
foreach line $slices { puts $out "slice_instance [join $line]" }
foreach line $macros { puts $out "macro_instance [join $line]" }

# cells in every gap between two slices of a row, counted by their boxes' centres
set cells_between {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  lappend cells_between [list [$master getType] \
    [um $block [expr {([$box xMin] + [$box xMax]) / 2}]] [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set cell_file [open "$figures.cells" w]
foreach cell $cells_between { puts $cell_file $cell }
close $cell_file
puts $out "top_cells_file $figures.cells [llength $cells_between]"
puts $out "end"
close $out
