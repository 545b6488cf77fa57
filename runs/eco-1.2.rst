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

The first place stage with the step stopped in legalization (``DPL-0033``, site aligned check failed on the fifteen cells): ``insert_buffer`` appends a number to the name it is given, so the cells were taken for start cells and held. Adopted as repair cells, the development build on the rebuilt release 1.0 top placed 1,160 patch cells, 286 hold delay cells and 15 scan output cells in three rounds, with new paths at +30.8 ps of setup and +25.0 ps of hold on the placement estimate. It was not routed: the route, fix stage, sign-off and flat timing of release 1.2 have not run.
