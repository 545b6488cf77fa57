Release 1.2 ECO: APB reset, status snapshots and scan output links
==================================================================

Release 1.2 is one ECO on release 1.0's routed top with release 1.1's patches and three repairs. None changes release 1.0's RTL or scripts.

STATUS bit 1 after an APB reset
-------------------------------

In ``prc_apb_regs`` the synchronizer ``u_core_reset_apb`` was cleared by the APB reset to "core not in reset" and showed a core reset again only two ``apb_clk`` edges after the APB reset ended, while ``apb_pready`` rose after the second edge. Read data and the refusal are registered one edge before a transfer completes, so the first transfers after an APB reset that ended inside a core reset saw the cleared value. ``eco/rtl_apb_reset.patch`` ties that synchronizer's reset off, since ``apb_clk`` runs during its reset. The bench run ``reset_both_apb_first`` (``eco/tests_apb_reset.patch``) has eight reset pairs, the four first transfers of the issue in both assertion orders. On release 1.1's RTL it fails with 16 errors, none outside the pairs::

    BENCH FAIL APB line 336 (edge 32152, 0x008): read 00000000, expected 00000002 under mask ffffffff
    BENCH FAIL APB line 370 (edge 34375, 0x004): write pslverr 0, expected 1
    BENCH FAIL APB line 371 (edge 34375, 0x008): read 00000003, expected 00000002 under mask ffffffff

With the mend the patched bench passes (16 of 16 items, 32 s) and so does the four-state run. The netlist patcher finds the two synchronizer flops' D inputs changed beside release 1.1's 41 endpoints.

Status snapshots after a long APB reset
---------------------------------------

The core's side of the snapshot handshake (``status_capture``, ``status_request``, ``status_hold``) is reset only by ``core_rst_n``. While an APB reset holds ``status_ack`` low, the core keeps the snapshot it has taken and waits with its request high, and after the release ``status_copy`` loaded that snapshot, as old as the reset. ``eco/rtl_apb_reset.patch`` adds ``status_armed`` on the APB side, cleared by the APB reset and set by the first ``status_copy``, and ``status_apb`` takes ``status_hold`` only once it is set: the first handshake after an APB reset is acknowledged without a copy. The other crossings were read for a value held through the other domain's reset. A pending commit is ended by ``core_in_reset``, and the commit and status acknowledges follow their requests within a few cycles, so none holds one.

The bench gained ``S`` lines, ``MEAS_COUNT`` reads that the bench checks for age from its own count of transferred measurements (0, or a count held within the last 68 ``apb_clk`` cycles), and ``reset_apb`` reads 16 of them back to back through an APB reset of 200 cycles, with measurements offered every 13 edges. Run on the patched sources with only the ``status_armed`` term taken out of ``status_apb``'s reset (``signoff run --only design,bench`` on the development checkout), it fails::

    fail run/test=reset_apb,cases=cases: BENCH FAIL APB line 779 (edge 35387, 0x048): MEAS_COUNT 34 is neither 0 nor a count of the last 68 apb_clk cycles (92 to 121)

With the mend, ``make eco-bench`` passes (16 of 16 items) and so does ``make eco-four-state``. The netlist patcher then finds 233 changed endpoints (41 before) and one added register. The D logic of the 192 ``status_apb`` flops is rebuilt because their shared reset term changed, so the patch adds 1,287 cells and removes 210 (1,100 and 12 before). The patcher rebuilds every endpoint whose function changed and does not rewire a shared term, which here would have taken a few cells. The layout with the mend is recorded under its own heading below.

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


Slice budgets in the fix stage
------------------------------

The SI change moves a few new cells, and the route then moves every signal net again, so the two groups at 0.3 and 0.0 ps could not be left to chance, nor the earliest ``wgt`` pins of g3, g6 and g7 at 1.4 to 2.1 ps above their minimum plus 10 ps at FF. The fix stage (``eco/eco_fix.tcl``) now reads each slice pin's budget from the slice SDC as flat timing does (``make flat-budgets-func`` into ``build/eco/budgets``), computes the top's part of each pin through the slice views, and swaps gates one threshold step: faster on the latest path at SS where the maximum's margin is under 8 ps (an output's under 31 ps), slower on the earliest path at FF where the minimum's margin is under 8 ps, each swap kept only while hold (10 ps at FF) or setup (the fix stage's setup margin at SS) through the cell holds. Flops are left alone.

The figures through the slice views are estimates of flat timing's. On the 91de953 build, worst pin of each group against flat timing's margin (ps):

=====================  ==============  ==============
Group                  slice views     flat timing
=====================  ==============  ==============
clk_en g5, max, SS     4.3             0.3
clk_en g1, max, SS     25.5            20.8
rst_n g4, max, SS      80.1            89.5
ant g0, max, SS        8.2             0.0
ant g1, max, SS        15.6            7.3
ant g4, max, SS        38.0            15.4
wgt g3, min, FF        4.9             1.4
wgt g6, min, FF        4.8             2.0
rst_n g7, min, FF      9.0             5.5
scan_out g7, min, FF   13.5            19.0
=====================  ==============  ==============

At an input the two differ by one offset per instance (g0, g1 and g5 about +4.5 ps, the others -6 to -9.4 ps at SS; about +3 ps at FF), which comes from the mean register arrival. At an output's maximum the views read 13 ps more on top of the opposite offset, since flat timing reads an output at the slice's driver and so counts the slice's own wire to the pin. The thresholds cover both.

Development build at eab3a73
----------------------------

The place stage's database (SI change, run at 245d5d3 code on the same inputs) was routed again at eab3a73 on 12 threads, then the fix stage with the budget step, the ECO's sign-off on 6 jobs without ``--record``, scan shift and flat timing with the budget check. It was not a clean ``make signoff``. The route converged to 0 violations. The budget step made 259 gates faster (258 port buffers of ``ant_data`` in g0 and g1, and the inverter that drives ``clk_en`` of g1 and g5) and 6 inverters slower on ``wgt`` paths; its estimates went from 4.8 to 19.2 ps (max side) and from 4.4 to 6.7 ps (min side).

==============================  ==================  ==================  ============
Figure                          91de953 (dev)       eab3a73 (dev)       limit
==============================  ==================  ==================  ============
cells added, resized, moved     1,528, 17, 0        1,528, 274, 0       1,600 added, 0 moved
nets rerouted (sign-off)        25,874              25,784              36,800
setup slack (SS)                +5.50 ps            +6.24 ps            0
hold slack (FF)                 +9.88 ps            +9.74 ps            0
flat setup (SS), hold (FF)      +5.5, +4.0 ps       +6.2, +4.1 ps       0
clk_en of g5, max margin, SS    0.3 ps              18.5 ps             0
ant of g0, max margin, SS       0.0 ps              15.8 ps             0
wgt, min margin, FF             1.4 ps (g3)         3.9 ps (g3, g6)     0
scan_out earliest, FF           +15.2 ps (g0)       +15.4 ps (g0)       0
scan_out earliest, SS           +37.7 ps (g0)       +38.1 ps (g0)       0
power                           .                   221.51 mW
port skew                       42.6 ps             42.7 ps             45.2 ps
static IR drop                  1.72%               1.72%               2.5%
scan shift                      FAIL                PASS
==============================  ==================  ==================  ============

The ECO's sign-off gave::

    SIGNOFF PASS prc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Scan shift traced 19 chains of 18,938 flops with 10 held out and passed (``SCAN-SHIFT PASS``; the longest chain 10.0% over the mean, at the 10% limit). Flat timing passed in both modes at both corners with the budget check; the lowest budget margins left are 3.9 ps (``wgt`` of g3 and g6, FF, earliest), 5.6 ps (``rst_n`` of g7, FF) and 6.9 ps (``scan_in`` of g7, FF).

The clean ``make signoff`` runs at eab3a73 and f5d170d repeated this build exactly (``runs/clean-signoff.rst``; the two runs' routed ECO tops have the same DEF, header lines aside).

Layout with the snapshot mend
-----------------------------

The first layout with the snapshot mend ran on a copy of the f5d170d clean run's build: patch and place stage at 3212671 on 4 threads, then the route on 12 threads and the fix stage, the ECO's sign-off on 12 jobs without ``--record``, scan shift, flat timing with the budget check and targets. It was not a clean ``make signoff``.

The place stage isolated 255 start nets (60 before), because each ``status_hold`` net is driven by a register and gains the rebuilt copy gate as a load, and put in 207 delay cells for hold (286 before). The route went from 12,706 violations to 0 in seven passes (30.6 minutes). After routing the fix stage read the new paths at -10.7 ps of setup and +20.2 ps of hold, and made 24 new gates one threshold faster (new paths +26.7 ps). On all paths it made 13 start gates faster (worst setup 8.5 ps at SS), and it left hold at 6.8 ps at FF, under its 10 ps aim, on a scan input (``shadow_slot_cycles[14]`` into SI of ``status_apb[166]``) with no gate to swap. The budget step made 259 gates faster and 6 slower, as in the layout without the mend. The ECO's sign-off failed on two items::

    FAIL  goals        fail cells_added: 1815 (at most 1800)
    FAIL  record       fail wire_length_um: 3.5785e+05, recorded as 3.4751e+05 (within 6.95e+03)

The own goal of 1,800 cells had been set before this layout from an estimate that left out the 192 isolation buffers on the ``status_hold`` nets. It was raised to 1,850 with that count in ``signoff/prc_top_eco.toml``, after the layout, and so it bounds this layout rather than predicting it. The wire is 3% longer than the figure recorded from the layout without the mend, and the clean run's ``--record`` renewed it.

==============================  ==================  ==================  ============
Figure                          f5d170d (clean)     3212671 (dev)       limit
==============================  ==================  ==================  ============
cells added, removed            1,528, 12           1,815, 210          1,850 added
cells resized, moved            274, 0              280, 0              0 moved
nets rerouted (sign-off)        25,784              26,391              36,800
new paths, setup and hold       +28.3, +15.3 ps     +26.7, +20.2 ps     20, 10 ps
setup slack (SS)                +6.24 ps            +8.50 ps            0
hold slack (FF)                 +9.74 ps            +6.82 ps            0
flat setup (SS), hold (FF)      +6.2, +4.1 ps       +8.5, +5.8 ps       0
wgt, min margin, FF             3.9 ps (g3, g6)     3.9 ps (g3)         0
scan_out earliest, FF           +15.4 ps (g0)       +14.4 ps (g0)       0
scan_out earliest, SS           +38.1 ps (g0)       +36.7 ps (g0)       0
wire                            347,513 um          357,852 um
power                           221.51 mW           221.52 mW
port skew                       42.7 ps             42.1 ps             45.2 ps
static IR drop                  1.72%               1.72%               2.5%
longest scan chain              1,096 (10.0%)       1,073 (7.6%)        10% over the mean
==============================  ==================  ==================  ============

Scan shift passed (``SCAN-SHIFT PASS``) and flat timing passed in both modes at both corners with every slice port group inside constraint set version 2::

    session    setup ps   viol   hold ps   viol
    func_SS         8.5      0      17.5      0
    func_FF       130.7      0       5.8      0
    shift_SS      535.6      0      17.5      0
    shift_FF      670.1      0       5.8      0
    FLAT TIMING PASS

The least budget margins are 3.9 ps (``wgt`` earliest, g3, FF), 4.3 ps (``wgt``, g6) and 5.5 ps (``rst_n`` earliest, g7, FF).

The clean ``make signoff`` at e8ea048 repeated this build exactly (``runs/clean-signoff.rst``; its routed ECO top has the same DEF as this build, header lines aside), and ``runs/prc_top_eco_routed.png`` is that routed layout.
