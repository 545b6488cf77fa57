Release 1.2 ECO: APB reset and scan output links
================================================

Release 1.2 is one ECO on release 1.0's routed top with release 1.1's patches and two repairs. Neither changes release 1.0's RTL or scripts.

STATUS bit 1 after an APB reset
-------------------------------

In ``prc_apb_regs`` the synchronizer ``u_core_reset_apb`` was cleared by the APB reset to "core not in reset" and showed a core reset again only two ``apb_clk`` edges after the APB reset ended, while ``apb_pready`` rose after the second edge. Read data and the refusal are registered one edge before a transfer completes, so the first transfers after an APB reset that ended inside a core reset saw the cleared value. ``eco/rtl_apb_reset.patch`` ties that synchronizer's reset off, since ``apb_clk`` runs during its reset. The bench run ``reset_both_apb_first`` (``eco/tests_apb_reset.patch``) has eight reset pairs, the four first transfers of the issue in both assertion orders. On release 1.1's RTL it fails with 16 errors, none outside the pairs::

    BENCH FAIL APB line 336 (edge 32152, 0x008): read 00000000, expected 00000002 under mask ffffffff
    BENCH FAIL APB line 370 (edge 34375, 0x004): write pslverr 0, expected 1
    BENCH FAIL APB line 371 (edge 34375, 0x008): read 00000003, expected 00000002 under mask ffffffff

With the mend the patched bench passes (16 of 16 items, 32 s) and so does the four-state run. The netlist patcher finds the two synchronizer flops' D inputs changed beside release 1.1's 41 endpoints.

Scan output links
-----------------

Flat timing counts the top's part of each slice output from the slice's mean register arrival. Constraint set version 2 gives ``scan_out`` a minimum of -10 ps, which needs that figure at 0 ps or more. On release 1.0's top the earliest figure is -26.8 ps at FF and -33.1 ps at SS (g4), because the chains were continued into the nearest spine flops after the set was revised. ``make flat-timing FLAT_BUDGETS=1`` now reads every port's budget from the slice SDC and holds each group to it in every instance, mode and corner. A func_FF session on the rebuilt release 1.0 top fails on g0, g1, g4, g5 and g7 ``scan_out`` and on nothing else. Read on the flat sessions of the clean run at a169c5d, release 1.1's top fails the same minimum (down to -35.6 ps at SS) and also the ``clk_en`` maximum of 300 ps in g5 at SS (300.6 ps, against 295.2 ps on release 1.0).

The ECO reads the sixteen links on the routed start with the flow's extraction (``eco/scan_out_start.tcl``) through the slice view, and the place stage puts HB2 delay cells in front of each link's spine flop until the placement estimate has risen by the link's shortfall against 15 ps at both corners. The estimate alone reads these links up to 70 ps off the routed figures, so only its rise is used. The view's figure against flat timing's, both on the rebuilt release 1.0 top, worst pin of each instance:

========  ================  ================
Slice     ECO figure, FF    flat timing, FF
========  ================  ================
g0        0.3               -2.0
g1        -9.5              -9.7
g3        -3.2              0.2
g4        -31.3             -26.8
g5        -14.7             -11.0
g7        -5.7              -1.1
========  ================  ================

The first place stage with the step stopped in legalization (``DPL-0033``, site aligned check failed on the fifteen cells): ``insert_buffer`` appends a number to the name it is given, so the cells were taken for start cells and held. Adopted as repair cells, they placed.

Development build
-----------------

The development build ran the ECO stage at 91de953 on the release 1.0 top rebuilt by the clean run at a169c5d (patch and placement on 4 threads, the route on 12), then the ECO's sign-off without ``--record`` and flat timing with the budget check. It was not a clean ``make signoff``.

==============================  ==================  ==================  ============
Figure                          release 1.1         release 1.2 (dev)   limit
==============================  ==================  ==================  ============
router passes                   7, to 0             7, to 0
cells added, resized, moved     1,512, 6, 0         1,528, 17, 0        1,600 added, 0 moved
nets rerouted (sign-off)        25,844              25,874              36,800
new paths, setup and hold       +28.4, +15.2 ps     +28.4, +16.0 ps     20, 10 ps
setup slack (SS)                +6.48 ps            +5.50 ps            0
hold slack (FF)                 +8.93 ps            +9.88 ps            0
flat setup (SS), hold (FF)      +6.5, +3.6 ps       +5.5, +4.0 ps       0
scan_out earliest, FF           -27.5 ps (g4)       +15.2 ps (g0)       0
scan_out earliest, SS           -35.6 ps (g4)       +37.7 ps (g0)       0
clk_en latest, SS               300.6 ps (g5)       299.7 ps (g5)       300 ps
ant latest less 27 ps, SS       408.5 ps (g0)       410.0 ps (g0)       410 ps
port skew                       42.6 ps             42.6 ps             45.2 ps
clock slew (TT)                 42.3 ps             43.0 ps             60 ps
static IR drop                  1.72%               1.72%               2.5%
==============================  ==================  ==================  ============

The place stage put 15 delay cells on 11 links in three rounds. After routing every link read 13.5 ps or more at FF through the slice view, so the fix stage slowed none of them; it slowed 17 start gates for hold on all paths (worst 9.9 ps at FF, under its 10 ps aim). The ECO's sign-off gave::

    SIGNOFF PASS prc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing passed in both modes at both corners with every slice port group inside constraint set version 2. Two groups pass with almost nothing left, both moved by the reroute of every signal net: ``clk_en`` of g5 at 0.3 ps under its maximum (release 1.0: 4.8 ps) and ``ant`` of g0 exactly at its maximum (release 1.0: 1.4 ps under). A reroute that moves them further would fail the check.

Targets passed on the development build (SLVT 0.56% of the top, latency 20 cycles in all eight, idle power 1.89%). Scan shift failed::

    trace: scan flop u_apb_regs/u_core_reset_apb/q$_SDFF_PN0_ is on no chain
    SCAN-SHIFT FAIL

The synchronizers are held out of the chains with SI on their own D. The patch moved D of both stages to the new logic and left SI on the old net, and the place stage's hold repair then put a delay cell in front of ``q``'s D alone. The ECO now moves SI with a rewired D where the two shared a net, and its hold repair gives such a pair one delay cell with both pins as loads. The place stage run again with both changes left both stages with SI on D (``q`` through its delay cell, with the same 286 hold cells, 15 scan output cells and new-path figures as before); the routed layout and its scan shift have not run.

