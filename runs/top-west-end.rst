Top: detailed routing at the west end, and the clock check
==========================================================

The clean run's top (e22f9e6) stopped converging in detailed routing. Its three DRC snapshots were read by location: every violation lay within 25 um of the west edge, between y = 125 and 175 um, in the end of the spine where the input ports enter. Shorts and end-of-line spacing on M2 to M4 made up most of them::

    5_route_drc.rpt-5    463 violations   x < 25 um: 463
    5_route_drc.rpt-10   294 violations   x < 25 um: 294
    5_route_drc.rpt-15   200 violations   x < 25 um: 200

Cause
-----

Two things were packed into that corner. The 346 west pins sat on every second M4 track over the upper 33 um of the 54 um spine (129.4 to 162.5 um), so every horizontal track there was either a pin or a pin's neighbour. And 1,976 of the run's 5,975 hold buffers stood within the same 25 um, 1,683 of them on the beam inputs, about nine BUFx2 a bit.

The beam inputs need that much hold delay for a plain reason. Their minimum input delay is 0 ps from the mean register arrival (the locked budget), which sign-off and the flow express with a reference pin. OpenSTA removes no reconvergence pessimism between the reference pin's clock path and the capturing register's, so 5% OCV on the whole 450 ps insertion counts against hold. On top of that, the input stage's gated leaf came 60 ps after the reference register at FF. One path from the placement estimate of the clean run's routed database::

    u_tracker/_12125_/CLK  (reference)            390.3 ps (early, FF)
    u_input/sc_data[0]/CLK (capture)              515.6 ps (late, FF)
    data, port to D, nine buffers                 109.6 ps
    slack (hold)                                  -28.8 ps

Fix (155622c)
-------------

- The west pins are placed three tracks apart (``PLACE_PINS_ARGS``), so they cover 112.8 to 162.4 um and leave two free M4 tracks between neighbours.
- Hold repair runs apart from setup repair, after the tree and after global routing, and may use the kit's HB delay cells, which the platform bars with the other weak cells. HB4xp67 gives about three times BUFx2's delay at FF for 1.4 times its area.

Development run
---------------

The run restarted from the clean run's global placement without pins (same inputs). It went through detailed routing in six passes, 42 minutes on 8 threads, where the clean run had stalled after 20::

    pass        0       1      2     3    4    5    6
    violations  10,708  1,366  992   17   2    2    0

=====================================  =================  ==================
Figure                                 clean run          development run
=====================================  =================  ==================
hold cells in all                      5,975 BUFx2        3,535 HB4xp67
hold cells within 25 um of the west    1,976              789
detailed routing                       stopped, 350       0 after 6 passes
=====================================  =================  ==================

Sign-off of that database (``--only timing,layout,crossings``, drc and the function checks not run) gave setup +6.76 ps, hold +7.0 ps, static IR 1.72% against the top's 2.5%, power 221.5 mW, and passed slew, capacitance, routing, grid and crossings. So the run2 misses in slack, electrical and IR are closed on this layout, and those pending rows had to go. The clocks check failed on two items::

    fail port_skew/func/SS/core_clk: 0.06016 ns (at most 0.04521), u_core_reset_sync/rst_n_sync$_DFF_PN0_/CLK at 0.5671, mean 0.507; 40 of 366 port registers over
    fail slew/func/TT: 91.207 ps (at most 60), u_bcast/g_station[3].u_control/station_rst_n$_DFF_P_/CLK; 1 of 4148 pins over

Clock fixes (800e382)
---------------------

Port skew. All 40 port registers over the limit (the reset synchronizer, ``sc_valid``, ``meas_ready``, the input stage's counters) are on the tree builder's ungated register tree, which hangs behind a chain of 15 delay buffers that balances it against the slices' clock pins. Routed, that group arrived 55 ps after the mean. Neither estimate before routing saw it: the same group read -25 ps with placement parasitics and +100 ps with global routing parasitics. The clock tree stage now takes delay buffers off the root end of that chain until its own estimate puts the group within half a buffer of the mean. In a trial CTS run on the same placement it took two out, the late end of the top's sinks moved from 638.7 to 611.9 ps (SS, late), and hold repair after the tree needed 1,092 cells instead of 2,218. Whether the routed group then lies within the 45.2 ps is for the next routed run to show, since the estimates do not track this group.

Clock slew. The delay chain of station 3's control flops stood beside two of them, and the third (``station_rst_n``) was placed 107 um away beside the column logic it feeds. Station flops more than 20 um apart now get chains of their own.

Other fixes from this run
-------------------------

- The scan shift simulation of the whole ``make signoff`` failed at once on the first top with SLVT cells (``no model for cell BUFx4f_ASAP7_75t_SL``). It now builds models from the SLVT Liberty too.
- The targets step read the top's sign-off netlist and SPEF while the top's sign-off was still running. It now runs after it, beside flat timing.
