Top, second sign-off run
========================

The eighth top run (5c22638) took the fixes of the first sign-off run: clock nets on M4 and above, a 20% slew margin and a 15 ps hold margin in repair, the apb_clk chain's ports timed on apb_clk, the crossings and unused inputs listed, and the bumps given as feed points. Placement then met setup (0.0 ps), the clock tree left the top's sinks 1.9 ps behind the slice registers by the views, and detailed routing reached zero violations in eight passes, as before. The whole run (drc 1,788 s) gave::

    SIGNOFF FAIL prc_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical
    FAIL  electrical   slew/func/SS: 1 pins over; worst u_bcast/_1915_/Y 0.3232 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.0043 ns, u_core_reset_sync/rst_n_sync$_DFF_PN0_/QN to u_bcast/g_station[3].u_beam_gate/u_icg/ENA
                       hold/func/FF: -0.001694 ns, u_bcast/g_station[2].station_wgt_data[19]$_DFF_P_/QN to u_rotator/sum_q_4[8]$_DFF_P_/SI
    FAIL  clocks       slew/func/TT: 132.65 ps (at most 60), u_bcast/g_station[0].station_wgt_data[13]$_DFF_P_/CLK; 109 of 4139 pins over
    FAIL  ir           drop/VDD: 3.7326 % (at most 2), 26.1 mV at g_slice[3].u_slice (390.696, 56.037)
                       drop/VSS: 3.4966 % (at most 2), 24.5 mV at g_slice[5].u_slice (167.592, 215.427)

==================  ====================  ====================
Figure              run1 (4743905)        run2 (5c22638)
==================  ====================  ====================
failed checks       8                     4
setup, func SS      +1.3 ps               -4.3 ps
hold, func FF       -0.7 ps               -1.7 ps
setup, shift SS     -3,027.5 ps           +633.1 ps
clock slew at TT    252.5 ps, 141 pins    132.6 ps, 109 pins
signal slew pins    16                    1
IR drop VDD / VSS   not fed               3.73% / 3.50%
placed cells        35,067                36,276
power               221.1 mW              221.1 mW
==================  ====================  ====================

Keeping the clocks off M2 and M3 halved the worst clock slew, but 18 leaves of 7 to 22 flops still spread too far for one buffer, most of them in the broadcast stations. They are split by the ECO stage (``flow/top/eco.tcl``), which also repairs the last slew and timing misses.

The drop is the top's own grid: the worst points lie inside slices 3 and 5, where the slices' current enters the top's M7 straps, and the bumps feed only the M9 straps. At 1.8 W/mm2 the M8 and M9 straps of 1.6 um every 25 um and the M7 straps of 0.544 um every 10.8 um are too thin for the 2.0% share. The grid must be rebuilt with wider straps, which means a new floorplan and everything after it; that was not done in this session.
