Clean make signoff
==================

Each invocation below is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of the repository with an empty build folder, on the 15-core machine.

==========  ==================  =========================================================================================
Commit      Duration            Outcome
==========  ==================  =========================================================================================
e74c128     stopped at the top  slice PASS; ORFS ``finish`` cannot start the top from an empty folder (top synthesis added)
479b084     stopped at the top  ORFS under ``make -j4`` found no rule for ``2_1_floorplan.sdc`` (ORFS now runs with ``-j1``)
e22f9e6     stopped in routing  slice PASS; the top's detailed routing stopped converging and was stopped at pass 20
155622c     2 h 25 min          in one piece: slice PASS, top FAIL, scan shift and flat timing FAIL; targets and hand-off pass
d0cfb2a     2 h 34 min          in one piece: slice PASS, top PASS, and every script passes
7e30c76     stopped at the top  first run with the release 1.1 steps; slice PASS, top rebuilt equal to the 0b65d60 rebuild; stopped before the ECO steps
a169c5d     4 h 04 min          in one piece with the release 1.1 steps: slice, top and ECO top PASS, every script passes on both tops, release bars pass
245d5d3     stopped, slice      first run with the release 1.2 steps; stopped after 42 min to take the fix stage's budget step (eab3a73)
eab3a73     4 h 11 min          in one piece with the release 1.2 steps: slice, top and ECO top PASS, release bars pass; ECO flat timing FAIL on a script race, passed when rerun at 2626bfb
f5d170d     3 h 55 min          in one piece with the release 1.2 steps: slice, top and ECO top PASS, every script passes on both tops, release bars pass; before the snapshot mend
e8ea048     3 h 56 min          in one piece with the release 1.2 steps and the snapshot mend: slice, top and ECO top PASS, every script passes on both tops, release bars pass
==========  ==================  =========================================================================================

Run at e22f9e6
--------------

===========================  ==========================================================
Top stage                    Result
===========================  ==========================================================
placement                    scan chains stitched: 16 of 913 + 103, two of 1,016, one of 454
clock tree                   slices within 10.1 ps of the top's mean (602 to 619 ps at SS), top sinks 539 to 649 ps; station flops within 9.1 ps of it
repair after the tree        setup +0.047 ps (0 failing endpoints), 181 cells swapped to SLVT; hold met with the 20 ps margin (2,400 hold buffers)
global route                 no overflow, setup +0.063 ps after repair (88 more SLVT swaps), hold met (366 buffers), 78% utilization
detailed route               8,968 violations after the first pass, 198 after the 16th, then 1,292, 552 and 350 in passes 17 to 19; stopped
===========================  ==========================================================

The rotator's phase path, which had stayed 24 to 62 ps short in LVT in the development runs, closed once repair could swap its cells to SLVT. Every routing violation that remained lay in the west end of the spine, among the input pins and the hold buffers of the beam inputs (``runs/top-west-end.rst``).

Run at 155622c
--------------

This was the first ``make signoff`` to run in one piece, from 15:28 to 17:53 UTC. It has the west-end fixes: pins three tracks apart and delay cells for hold repair.

=======================  ========  ==================================================================================
Step                     Result    Figures
=======================  ========  ==================================================================================
slice sign-off           PASS      setup +15.9 ps, hold +13.2 ps, 25.97 mW, 10,920 um2 (709 s)
four-state, clock gates  pass
top layout               routed    detailed routing clean after 6 passes (31 min on 8 threads), no GRT overflow
top sign-off             FAIL      setup +6.76 ps, hold +7.02 ps, IR 1.72%, 221.5 mW; DRC, LVS, gatesim, equivalence, mutants pass
scan shift               FAIL      slice chains pass; the top stopped before simulating
targets                  pass      idle power 1.89% (2.944 of 155.693 mW), SLVT 0.49% of the top's cells, latency 20
flat timing              FAIL      every slice port group met in all eight instances but slice 5's scan output (hold -28.4 ps)
hand-off                 pass      55 files and the manifest; resolved slice SDCs match port by port
=======================  ========  ==================================================================================

The top's sign-off failed on these items::

    FAIL  structure    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.06016 ns (at most 0.04521), ...; 40 of 366 port registers over
                       fail slew/func/TT: 91.207 ps (at most 60), u_bcast/g_station[3].u_control/station_rst_n$_DFF_P_/CLK; 1 of 4148 pins over
    FAIL  slack, electrical, ir:  nothing fails under the pending row ...: remove the row

The slack, electrical and IR rows of ``signoff/pending`` were closed by this run and removed (d0cfb2a). The two clock items are fixed in the clock tree stage (800e382, ``runs/top-west-end.rst``). The driver fault came from the scan stitch: when the scan output port moved to the last spine flop after a slice's chain, the slice's net kept the port's name, and the netlist writer gave ``scan_out[0]`` to ``scan_out[15]`` two drivers. The same fault stopped the scan shift trace, after its first stop on the missing SLVT cell models, and left 32 slice scan output drivers without full parasitics in flat timing. The net is renamed now (45e0e69).

The flat hold miss runs from slice 5's last chain flop into the first spine flop after it, ``u_input/slot_timer[3]``, which sits on the ungated register tree that ran 55 ps late. That tree is brought to the mean by the same clock fix.

Run at d0cfb2a
--------------

Started at 18:09 UTC with every fix above, it ran in one piece and ended at 20:43 UTC::

    signoff: four-state passed in 2 s
    signoff: clock-gating passed in 7 s
    signoff: signoff-slice passed in 668 s
    signoff: scan-shift passed in 1052 s
    signoff: signoff-top passed in 2013 s
    signoff: flat-timing passed in 428 s
    signoff: targets passed in 1451 s
    signoff: handoff passed in 94 s
    signoff: every step passed

The slice's run gave SIGNOFF PASS with the same figures as before (setup +15.9 ps, hold +13.2 ps, 25.97 mW). The top's gave SIGNOFF PASS with 28 checks passed::

    SIGNOFF PASS prc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ==============  ==============  ============
Top figure                      155622c         d0cfb2a         limit
==============================  ==============  ==============  ============
setup slack (SS)                +6.76 ps        +5.43 ps        0
hold slack (FF)                 +7.02 ps        +11.62 ps       0
port skew                       60.2 ps         41.5 ps         45.2 ps
clock slew (TT)                 91.2 ps         42.1 ps         60 ps
clock skew                      107.1 ps        73.8 ps
static IR drop                  1.72%           1.72%           2.5%
hold cells after the tree       2,218           1,092
detailed routing passes         6               4
==============================  ==============  ==============  ============

The clock tree stage took two delay buffers off the ungated register tree, and that group ended within 2 ps of the mean (the port registers' spread was measured on the flow's SPEF before sign-off with the same result, 0 of 367 over). Flat timing passed in both modes at SS and FF with every driver annotated (``runs/flat-timing-after.rst``). The figures in ``runs/signoff.csv`` come from this run (``--record``).

Run at 7e30c76
--------------

The first ``make signoff`` with the release 1.1 steps started at 21:46 UTC in a fresh clone with an empty build folder. The slice, its views and the top were built, and the slice's sign-off passed (``signoff: signoff-slice passed in 1452 s``) with the four-state and clock gate runs. The routed top came out equal to the rebuild at 0b65d60 that ECO run 8 started from: the router went 10,892, 1,198, 810, 33 and 0 violations in both, to 326,072 um of wire and 343,433 vias, and ``6_final.v`` and ``6_final.def`` (without their header lines) have the same checksums. The run was stopped at 01:25 UTC, when the top was routed and before the ECO steps, since run 8's scripts had meanwhile found two faults in them at this commit (flat timing's hold miss at ``meas_data[6]`` and the targets' bench log name, ``runs/eco-gate.rst``) and the run could not end within the session. Release 1.0's top sign-off, scripts and the ECO steps did not run in it.

Run at a169c5d
--------------

Started at 12:25 UTC in a fresh clone with an empty build folder, on a replaced machine with nothing cached, it ran in one piece and ended at 16:29 UTC::

    signoff: four-state passed in 2 s
    signoff: clock-gating passed in 6 s
    signoff: signoff-slice passed in 701 s
    signoff: scan-shift passed in 851 s
    signoff: eco-layout passed in 3147 s
    signoff: eco-four-state passed in 8 s
    signoff: signoff-top passed in 4280 s
    signoff: flat-timing passed in 475 s
    signoff: targets passed in 1464 s
    signoff: handoff passed in 152 s
    signoff: eco-scan-shift passed in 856 s
    signoff: eco-signoff passed in 1254 s
    signoff: eco-flat-timing passed in 417 s
    signoff: eco-targets passed in 1434 s
    signoff: eco-release passed in 1659 s
    signoff: eco-handoff passed in 93 s
    signoff: every step passed

The top was routed by 14:00, with the router's passes at 10,892, 1,198, 810, 33 and 0 violations as in the rebuild at 0b65d60 and the run at 7e30c76. Release 1.0's top gave SIGNOFF PASS with its released figures (+5.43 ps setup at SS, +11.62 ps hold at FF), and its flat timing, targets, scan shift and hand-off passed. The ECO stage repeated the development build of ``runs/eco-gate.rst`` exactly: 1,512 cells added, 12 removed, 6 resized, none moved, 16 gates faster and 21 cells slower in the fix stage, and 6 start gates one threshold slower. Its sign-off and the release bars::

    SIGNOFF PASS prc_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads as not applicable in a clone without the locked files beside it, as at release 1.0.

==============================  ==============  ==============  ============
Figure                          release 1.0     release 1.1     limit
==============================  ==============  ==============  ============
setup slack (SS)                +5.43 ps        +6.48 ps        0
hold slack (FF)                 +11.62 ps       +8.93 ps        0
flat setup (SS)                 +5.4 ps         +6.5 ps         0
flat hold (FF)                  +7.3 ps         +3.6 ps         0
port skew                       41.5 ps         42.6 ps         45.2 ps
clock slew (TT)                 42.1 ps         42.3 ps         60 ps
clock skew                      73.8 ps         97.8 ps
static IR drop                  1.72%           1.72%           2.5%
power (TT)                      221.48 mW       221.51 mW
wire length                     326,072 um      347,411 um
cells added, removed, moved     .               1,512, 12, 0    own goals 1,600 added, 0 moved
nets rerouted (sign-off)        .               25,844          own goal 36,800
idle power                      1.87%           1.89%           15%
SLVT share, top                 0.49%           0.53%           28%
scan chains, longest            1,016 flops     1,096 flops     10% over the mean
==============================  ==============  ==============  ============

The ECO's scan shift passed on all 19 chains (the longest 10.0% over the mean of 996.7), its targets passed (latency 20 cycles in all eight, channels 4.032 um, slice utilization 56.84%), and the hand-off collected 55 files. The ``prc_top-eco`` rows of ``runs/signoff.csv`` come from this run (``--record``). The machine was otherwise idle but for short single-core sessions and, from 14:50 to 15:40, a development placement on five cores.

The slice budget check that flat timing gained afterwards (``FLAT_BUDGETS=1``) was read on this run's flat sessions without being part of it. On the release 1.1 top it finds the scan output minimum missed as on release 1.0 (earliest -35.6 ps in g4 at SS, -27.5 ps at FF, against -10 ps) and the ``clk_en`` maximum of 300 ps missed by 0.6 ps in g5 at SS (300.6 ps; 295.2 ps on release 1.0), which the reroute moved. Both are setup and hold inside the slices' own margins, so flat timing's slack passes, but neither instance meets the constraint set as written.


Run at 245d5d3
--------------

The first ``make signoff`` with the release 1.2 steps started at 18:15 UTC and was stopped at 18:57, in the slice stage, once a development reading of the 91de953 build showed ``clk_en`` of g5 and ``ant`` of g0 at 0.3 and 0.0 ps from their budgets, which the route could tip either way. The fix stage's budget step went in at eab3a73 (``runs/eco-1.2.rst``).

Run at eab3a73
--------------

Started at 18:57 UTC in a fresh clone with an empty build folder, it ran in one piece and ended at 23:08 UTC::

    signoff: four-state passed in 2 s
    signoff: clock-gating passed in 6 s
    signoff: signoff-slice passed in 642 s
    signoff: scan-shift passed in 828 s
    signoff: eco-layout passed in 2824 s
    signoff: eco-four-state passed in 9 s
    signoff: signoff-top passed in 3644 s
    signoff: flat-timing passed in 424 s
    signoff: targets passed in 1410 s
    signoff: handoff passed in 155 s
    signoff: eco-scan-shift passed in 891 s
    signoff: eco-signoff passed in 1318 s
    signoff: eco-flat-timing FAILED in 434 s, see build/signoff_steps/eco-flat-timing.log
    signoff: eco-targets passed in 1480 s
    signoff: eco-release passed in 1708 s
    signoff: eco-handoff passed in 94 s
    signoff: failed: eco-flat-timing

The top was routed with the router's passes at 10,892, 1,198, 810, 33 and 0 violations, as in every rebuild since 0b65d60, and release 1.0's top gave SIGNOFF PASS with its released figures (+5.43 ps setup at SS, +11.62 ps hold at FF). The ECO stage repeated the development build at eab3a73 exactly (the same fix-stage log lines, 265 budget swaps, and the same routed picture). Its sign-off and the release bars::

    SIGNOFF PASS prc_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO's flat timing stopped before its sessions were read::

    Error: 164 .../build/flat_eco/budgets/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib line 12988, syntax error
    ERROR budgets: no build/flat_eco/budgets/func.txt
    FLAT TIMING ERROR

Under ``make -j`` the func and shift budget sessions wrote their Liberty copies to the same folder, and one read a copy that the other was writing; the development builds had run them one after the other. At 2626bfb each mode has its own folder. ``make eco-flat-timing`` at 2626bfb on this run's build (a clone at 2626bfb with its build folder linked to the run's) then passed, at 22:57, before the run's ``eco-handoff`` step collected the flat reports::

    No violations.
    FLAT TIMING PASS

Its summary is the same as the development build's line for line (``runs/eco-1.2.rst``): setup +6.2 ps (SS), hold +4.1 ps (FF, at the ``meas_data`` inputs), every slice port group of every instance inside constraint set version 2, the least margins 3.9 ps (``wgt`` earliest, g3 and g6, FF) and 5.6 ps (``rst_n`` earliest, g7, FF), the scan outputs' earliest figure 15.4 to 30.9 ps at FF and 38.1 to 75.1 ps at SS.

==============================  ==============  ==============  ============
Figure                          release 1.1     release 1.2     limit
==============================  ==============  ==============  ============
setup slack (SS)                +6.48 ps        +6.24 ps        0
hold slack (FF)                 +8.93 ps        +9.74 ps        0
flat setup (SS)                 +6.5 ps         +6.2 ps         0
flat hold (FF)                  +3.6 ps         +4.1 ps         0
port skew                       42.6 ps         42.7 ps         45.2 ps
clock slew (TT)                 42.3 ps         42.3 ps         60 ps
clock skew                      97.8 ps         96.1 ps
static IR drop                  1.72%           1.72%           2.5%
power (TT)                      221.51 mW       221.51 mW
wire length                     347,411 um      347,513 um
cells added, removed, moved     1,512, 12, 0    1,528, 12, 0    own goals 1,600 added, 0 moved
cells resized                   6               274
nets rerouted (sign-off)        25,844          25,784          own goal 36,800
idle power                      1.89%           1.89%           15%
SLVT share, top                 0.53%           1.29%           28%
==============================  ==============  ==============  ============

The ECO's scan shift passed (19 chains, 18,938 flops, 10 held out, the longest chain 10.0% over the mean), its targets passed (latency 20 cycles in all eight, channels 4.032 um), and the ``prc_top-eco`` rows of ``runs/signoff.csv`` come from this run (``--record``). The run's ``make signoff`` ended with a failed step, so release 1.2 waits for one run in one piece at 2626bfb or later. The machine also ran the development build's route (12 threads, until 19:07), its sign-off (6 jobs, niced) and flat timing until 20:10, and the flat timing rerun from 22:49.

Run at f5d170d
--------------

Started at 23:54 UTC in a fresh clone with an empty build folder, with the budget sessions' fix of 2626bfb, it ran in one piece and ended at 03:49 UTC::

    signoff: four-state passed in 1 s
    signoff: clock-gating passed in 6 s
    signoff: signoff-slice passed in 663 s
    signoff: scan-shift passed in 902 s
    signoff: eco-layout passed in 2758 s
    signoff: eco-four-state passed in 8 s
    signoff: signoff-top passed in 3537 s
    signoff: flat-timing passed in 417 s
    signoff: targets passed in 1321 s
    signoff: handoff passed in 158 s
    signoff: eco-scan-shift passed in 1111 s
    signoff: eco-signoff passed in 1591 s
    signoff: eco-flat-timing passed in 528 s
    signoff: eco-targets passed in 1681 s
    signoff: eco-release passed in 1912 s
    signoff: eco-handoff passed in 101 s
    signoff: every step passed

The slice gave SIGNOFF PASS (27 checks) and release 1.0's top SIGNOFF PASS (28 checks) with their released figures (slice +15.9 ps and +13.2 ps; top +5.43 ps setup at SS, +11.62 ps hold at FF). The routed release 1.0 top and the routed ECO top have the same DEF, header lines aside, as the run at eab3a73, and the ECO's figures are the same to the last digit: setup +6.24 ps (SS), hold +9.74 ps (FF), 1,528 cells added, 12 removed, 274 resized, none moved, 25,784 nets rerouted, wire 347,513 um, 221.51 mW. ``--record`` wrote the same ``prc_top-eco`` rows of ``runs/signoff.csv`` as that run, so the file did not change. Its sign-off and the release bars::

    SIGNOFF PASS prc_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO's flat timing, with both budget sessions side by side under ``make -j``, passed with the summary of the rerun at 2626bfb line for line::

    session    setup ps   viol   hold ps   viol
    func_SS         6.2      0      10.9      0
    func_FF       130.7      0       4.1      0
    shift_SS      534.4      0      10.9      0
    shift_FF      669.6      0       4.1      0
    FLAT TIMING PASS

Every slice port group of every instance is inside constraint set version 2; the least margins are 3.9 ps (``wgt`` earliest, g3 and g6, FF) and 5.6 ps (``rst_n`` earliest, g7, FF), and the scan outputs' earliest figure is 15.4 to 30.9 ps at FF and 38.1 to 75.1 ps at SS in both modes. Scan shift on the ECO's top traced 19 chains (longest 1,096 flops, 10.0% over the mean, at the 10% limit) and every slice's root gate passed its shift pulses asleep. The targets passed (SLVT 1.29% of the top's cells, idle power 1.89%, 2.942 of 155.707 mW, latency 20 cycles in all eight), and the hand-off collected 55 files and the manifest. Release 1.2 also takes the status snapshot mend in its ECO patch, so this run is not the release's record: the release needs one clean run with that mend in.

Run at e8ea048
--------------

Started at 07:09 UTC in a fresh clone with an empty build folder, with the status snapshot mend in the ECO patch, the frozen table of its layout and the cells-added goal of 1,850, it ran in one piece and ended at 11:06 UTC::

    signoff: four-state passed in 1 s
    signoff: clock-gating passed in 6 s
    signoff: signoff-slice passed in 637 s
    signoff: scan-shift passed in 830 s
    signoff: eco-layout passed in 2988 s
    signoff: eco-four-state passed in 8 s
    signoff: signoff-top passed in 3708 s
    signoff: flat-timing passed in 435 s
    signoff: targets passed in 1425 s
    signoff: handoff passed in 174 s
    signoff: eco-scan-shift passed in 1037 s
    signoff: eco-signoff passed in 1532 s
    signoff: eco-flat-timing passed in 496 s
    signoff: eco-targets passed in 1689 s
    signoff: eco-release passed in 1938 s
    signoff: eco-handoff passed in 98 s
    signoff: every step passed

The slice gave SIGNOFF PASS (27 checks) and release 1.0's top SIGNOFF PASS (28 checks) with their released figures (slice +15.9 ps and +13.2 ps; top +5.43 ps setup at SS, +11.62 ps hold at FF). The routed release 1.0 top has the same DEF, header lines aside, as the run at f5d170d, and the routed ECO top the same as the development build at 3212671 (``runs/eco-1.2.rst``). The ECO's figures: setup +8.50 ps (SS), hold +6.82 ps (FF), 1,815 cells added, 210 removed, 280 resized, none moved, 26,391 nets rerouted, wire 357,852 um, 221.52 mW. ``--record`` wrote new ``prc_top-eco`` rows of ``runs/signoff.csv``, committed after the run. Its sign-off and the release bars::

    SIGNOFF PASS prc_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO's flat timing passed with both budget sessions side by side::

    session    setup ps   viol   hold ps   viol
    func_SS         8.5      0      17.5      0
    func_FF       130.7      0       5.8      0
    shift_SS      535.6      0      17.5      0
    shift_FF      670.1      0       5.8      0
    FLAT TIMING PASS

Every slice port group of every instance is inside constraint set version 2. The least margins are 3.9 ps (``wgt`` earliest, g3, FF), 4.3 ps (``wgt``, g6) and 5.5 ps (``rst_n`` earliest, g7, FF). The scan outputs' earliest figure is 14.4 to 36.3 ps at FF and 36.7 to 84.2 ps at SS in both modes. Scan shift on the ECO's top traced 19 chains (longest 1,073 flops, 7.6% over the mean) and every slice's root gate passed its shift pulses asleep. The targets passed (SLVT 1.35% of the top's cells, idle power 1.89%, 2.943 of 155.728 mW, latency 20 cycles in all eight), and the hand-off collected 55 files and the manifest.
