# Before global routing: SLVT for the repair, and room at the slice edges

# The stock step applies DONT_USE_CELLS again just before its repair.
set ::env(DONT_USE_CELLS) $::env(PRC_REPAIR_DONT_USE)

# The stock repair after routing runs setup and hold in one call. We split
# it so that only hold repair gets the delay cells, as after the tree.
if {[info commands ::prc_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::prc_stock_repair_timing
  proc ::repair_timing_helper {args} {
    ::prc_stock_repair_timing -setup {*}$args
    unset_dont_use [get_lib_cells $::env(PRC_HOLD_CELLS)]
    ::prc_stock_repair_timing -hold {*}$args
    set_dont_use [get_lib_cells $::env(PRC_HOLD_CELLS)]
  }
}

# The incremental routing after repair overflowed by one track in a few
# horizontal cells along the slices' north edges, where the station buses
# turn into the pins. It then dropped the tree's non-default rules on four
# apb_clk nets and stopped with GRT-0183 (heap underflow in its 3D maze).
# The horizontal layers get a smaller adjustment than the platform's 0.25,
# which the 12 to 19% average usage leaves room for.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
