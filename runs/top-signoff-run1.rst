Top to GDS and its first sign-off run
=====================================

The seventh top run (commit 4743905 for the flow, 939f95a for the RTL) was the first to be routed. Global routing had no overflow (394,727 um of wire), and detailed routing reached zero violations in eight passes (11,633, 1,703, 1,278, 82, 6, 1, 1, 0) in 33 minutes on 8 threads, with a peak of 14.7 GB. The GDS has the eight slices merged. The whole sign-off run on it took about 40 minutes, 32 of them in drc.

::

    SIGNOFF FAIL prc_top (not signed off): 22 passed; failed: structure, crossings, grid, ir,
      slack, clocks, electrical, record
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  lvs          7 of 7 items passed, 437 s
    FAIL  clocks       slew/func/TT: 252.5 ps (at most 60), u_rotator/sum_i_4[9]$_DFF_P_/CLK; 141 of 4139 pins over
    FAIL  electrical   slew/func/SS: 16 pins over; worst place6217/A 0.3712 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.000677 ns, u_bcast/g_station[2].station_wgt_data[19]$_DFF_P_/QN to u_rotator/sum_q_4[8]$_DFF_P_/SI
                       setup/shift/SS: -3.0275 ns, scan_in[18] to u_apb_regs/shadow_beam_map[12]$_SDFFE_PN0P_/SI

In the functional mode setup passed at every corner (+1.3 ps at SS) and hold missed by 0.7 ps on one scan input at FF. The clock arrival at the top's registers was 557 ps at SS with 139 ps of skew, and the port skew 36 ps. Power on the sustained workload was 221.1 mW, of which 210.9 mW are the eight slices' own runs and the tracker SRAM.

Each miss and what followed:

- ``clocks``: the leaf nets of the clock tree were routed on M2 and M3. One leaf of the rotator (17 sinks, BUFx24) had 102 M2 and 45 M3 segments and only 3 on M4, and its far flops saw 253 ps of slew at SS. The slice flow keeps its clock nets on M4 and above, the top's did not. The top now does the same (``MIN_CLK_ROUTING_LAYER = M4``).
- ``electrical``: 16 signal pins over the 320 ps slew limit once extracted, on long placement buffers of the broadcast. The top's repair now keeps a 20% slew margin.
- ``slack``: the shift-mode misses came from the apb_clk chain's ports, which the shift mode timed on core_clk, so that they fell under the 900 ps crossing bound. They are now timed on apb_clk in every mode. The 0.7 ps hold miss is a scan input path; the hold margin of the repair went from 10 to 15 ps.
- ``structure``: 28 input bits that the interface leaves unused (``apb_paddr[1:0]``, ``meas_data[63:38]``) are now listed with their reason.
- ``crossings``: the commit and status synchronizers, the two reset synchronizers and the qualified shadow and status data are now listed, each with its reason.
- ``grid`` and ``ir``: the top had no feed points. The bumps are now given as feed points on the M9 straps (``tools/bump_sources.py``).
- ``record``: no row in ``runs/signoff.csv`` yet; the next whole run is recorded.

Not judged by this run: the slices' insides, which the ``levels`` check takes from the slice's own run (SIGNOFF PASS, run5), and flat timing, which is the project's own script.
