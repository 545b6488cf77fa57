Release 1.1 ECO: the innovation gate
====================================

The innovation gate goes into release 1.0's routed top as an ECO (``make eco-layout``). The base is release 1.0 rebuilt from a clean clone of 0b65d60 with ``make signoff``, whose slice and top came out with the release's figures (slice setup +15.9 ps, hold +13.2 ps). The stage has five steps, each with its own output in ``build/eco`` or the ``gate`` variant of the top:

=============  ===========================================================================  ==========
Step           What it does                                                                 Time
=============  ===========================================================================  ==========
eco-synth      the patched RTL through the top's synthesis, changed modules spliced into     3 min
               release 1.0's netlist (``eco/splice_synth.py``)
eco-patch      both netlists dumped, the patch found and proved (``eco/netlist_patch.py``)   5 min
eco-place      patch applied, new cells placed with every start cell locked, scan, clock    4 min
               leaves, repair of new cells, delay cells for hold
eco-route      wires taken off, detailed routing, fill, the record                           see below
eco-fix        threshold swaps found on the flow's extraction, made on the routed           13 min
               database in a session of their own, final report, GDS (run 8 on)
=============  ===========================================================================  ==========

Finding the patch
-----------------

The patcher simulates both netlists on the same biased random values at the common sources (ports, registers by name, macro pins) and takes a new net for a database net with the same signature once z3 proves them equal (ABC's ``cec`` settles what z3 leaves undecided after 10 s). Nets whose gates match the release synthesis gate for gate are taken without a proof. These runs were made against release 1.0's synthesized netlist before the routed top existed:

============================================  ============  =============  ============================================
Patcher version                               Cells added   Cells removed  Note
============================================  ============  =============  ============================================
signatures only                               1,418         528            ``prdata[29]`` judged unchanged: a decode of one word address is 1 in about one pattern of 1,000, so signatures alone are not a proof
signatures and proofs, whole resynthesis      1,908         697            23 min. The rotator and weight generator also differ: Yosys numbers its wires over the whole design, so a change in one module moves ABC's mapping of the others
changed modules spliced, structural matches   1,487         598            5 min; the carry-save trees of the tracker's multiplier settled by ABC
MEAS_GATE and GATE_COUNT decoded apart         1,067         10             ``prc_gate_read`` keeps the release 1.0 read multiplexer whole, so the 32 ``prdata`` cones are not copied
no more than 4 new loads on a start net       1,106         12             against the routed top (placement had given 32 more loads to the tracker's ``transfer`` net)
gate loaded on ``meas_ready``                 1,100         12             the patch of the signed-off run
============================================  ============  =============  ============================================

The patch rewires 39 start endpoints (the 32 ``prdata`` bits and ``pslverr``, two state bits, ``term_sum_valid``, one of the tracker's unnamed state registers and the SRAM's ``wd_in[129:128]``) and adds 196 flops.

Run 1: patch with the gate loaded at the transfer
--------------------------------------------------

The place stage added 1,106 cells and 22 clock leaves, with no placement failure and at most 10.5 um of displacement. Every new flop went in front of a chained flop of its own clock gate, and the chains came out at 1,016 to 1,096 flops (APB chain 518), within 10% of the mean of 996.7. With placement parasitics the new paths' worst setup was -43.5 ps, all 32 on the captured gate::

    [INFO FLW-1040] eco: new paths, worst setup -43.5 ps, 32 under 20 ps

That is the path of the gains beside them (``meas_valid`` at 495 ps, then ``transfer``), which read -43.4 ps at the same estimate and meets sign-off routed. The first patch had hung the 32 gate flops on the gains' ``transfer`` net, doubling its load, which gave -214.7 ps. The patcher then copies a gate rather than add more than four loads to a start net.

The route stage took the wires off the 10,617 nets with a pin on a new cell, a lost pin or a wire within 3 um of a new cell, and stopped in its first iteration::

    [ERROR DRT-1231] Pin u_rotator/g_field\[3\].field\[18\]$_DFF_P_/D does not have access point

That flop is far from the patch, and its net had been stripped for a wire that crossed a box: among the kept wires its pin had no access point left, as in the earlier ECO attempts (``runs/top-eco-attempt.rst``).

Fixes: the gate is loaded whenever ``meas_ready`` is high (the capture clock runs only with ``meas_valid`` high or in a multiply, where ``meas_ready`` is low, so it still loads at exactly the transfers), and the route stage takes the wires off every signal net and routes them on their kept guides, keeping every clock net's wires but those that gained a pin.

Run 2
-----

The place stage added 1,100 patch cells, 22 clock leaves and 80 delay cells. The new paths' worst setup was +44.1 ps with placement parasitics and their hold +15.3 ps after the delay cells::

    [INFO FLW-1040] eco: new paths, worst setup 44.1 ps, 0 under 20 ps
    [INFO FLW-1041] eco: hold round 4, 2 endpoints under 15 ps, 80 delay cells in all
    [INFO FLW-1040] eco: new paths, worst hold 15.3 ps, 0 under 10 ps

Setup repair found 128 start endpoints under 0 ps with placement parasitics, which it could not touch (every start cell and net is dont_touch) and which met sign-off routed. It resized nothing.

The route stage took the wires off 35,894 nets (every signal net and the new ones) and kept the clock nets'. The router's first pass over the die took 40 minutes on 8 threads, with the machine shared with release 1.0's sign-off, and ended with 14,180 violations; its second had reached 30% after 10 minutes::

    [INFO DRT-0199]   Number of violations = 14180.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 10895 violations.

The run was stopped there, since six passes would not have ended within the session. The route stage went back to the box of 3 um, and now answers a DRT-1231 by taking the wires off the nets around the pin's cell and starting the router again, up to six times.

Run 3
-----

From run 2's placed database, the route stage took the wires off the 9,928 nets with a pin on a new cell or a lost pin, or with a wire within 3 um of a new cell, kept every other wire, and stopped on the same pin::

    [INFO FLW-1030] eco: wires taken off 9928 nets
    [ERROR DRT-1231] Pin u_rotator/g_field\[3\].field\[18\]$_DFF_P_/D does not have access point
    [INFO FLW-1035] eco: DRT-1231 at u_rotator/g_field\[3\].field\[18\]$_DFF_P_, wires taken off 322 more nets, attempt 2

That flop's D net (``u_rotator/_00961_``, eight ``field[18]`` flops) had lost its wires for a wire within the box, and no new cell lies within 5 um of the flop. With the 322 nets around it stripped too, the second attempt went past that point and was routing.

The router's first pass over the die ended with 15,801 violations, more than with every signal net stripped (14,180), since the stripped nets now route between kept wires::

    [INFO DRT-0199]   Number of violations = 15801.
    [INFO DRT-0195] Start 1st optimization iteration.

The following passes came down slowly, about 16 minutes each on 10 threads::

    [INFO DRT-0199]   Number of violations = 3540.
    [INFO DRT-0199]   Number of violations = 2982.

Run 3 was still in its fourth pass when the session ended, so it has no routed database. At that rate it would not have converged within the next hour. The two routes differ in cost, not only in nets: with the box, the 9,928 stripped nets and the patch's own route around kept wires, and the router's passes still cover the whole die.

Run 4: every signal net, on a machine of its own
------------------------------------------------

Run 2's route was repeated from the same placed database with the machine otherwise idle (8 threads). It took the wires off the same 35,894 nets and gave the same first pass, now in 26 minutes, and then came down in eight passes over 2 h 10 min::

    [INFO DRT-0199]   Number of violations = 14180.
    [INFO DRT-0199]   Number of violations = 2388.
    [INFO DRT-0199]   Number of violations = 1765.
    [INFO DRT-0199]   Number of violations = 763.
    [INFO DRT-0199]   Number of violations = 684.
    [INFO DRT-0199]   Number of violations = 626.
    [INFO DRT-0199]   Number of violations = 582.
    [INFO DRT-0199]   Number of violations = 534.

Release 1.0's own route went 10,892, 1,198, 810, 33 and 0. The report after the fifth pass (626 violations) put every one of them in a window of 14 by 6 um at (48.9, 143.6) to (62.4, 149.1), over the APB registers, mostly end-of-line keep-out and shorts on M2 to M4 between ``u_apb_regs`` nets, ``eco_net_*``, ``apb_clk`` and the rails. The placed database had 481 start cells and 187 new cells there (AO22, AND2 and inverters of the ``GATE_COUNT`` and ``MEAS_GATE`` read, 16 flops, four leaf buffers), filling 87% of the area with 36 pins a square micron, twice the area around it (52%, 18 pins)::

    box 48 143 63 150: util 0.87, old 481 new 187 (new area 23.5 of 105.0 um2), pins 3866 (36.0 /um2)
    box 30 130 80 165: util 0.52, old 5499 new 483 (new area 79.0 of 1750.0 um2), pins 32207 (18.0 /um2)

The seeds put each new cell at the mean of the pins it joins, so the read cells sat on the ``prdata`` flops, and the legalizer then filled the nearest free sites. Run 4 was stopped after its eighth pass at about 50 violations a pass. A repeat of the box route (run 3) at 7 threads gave the same first pass (15,801) and was stopped for run 4. A variant of the strip that kept the database's guides instead of touching each net inside an incremental global route gave the same first pass as run 4 (14,180), so the incremental global route leaves the guides as they were. It was stopped too.

Fix: the place stage moves each new cell from its seed to the nearest bin of 4 um by 14 rows whose cells, start cells and macros included, stay under a cap, before the first legalization.

Runs 5 and 6: new cells spread
------------------------------

==========================  ===============  ================
Figure                      cap 65% (run 5)  cap 55% (run 6)
==========================  ===============  ================
new cells moved by spread   881, at most     1,049, at most
                            16.5 um          22.0 um
new paths, setup (est)      +27.6 ps         +20.7 ps
new paths, hold (est)       +15.4 ps         +15.4 ps
delay cells                 67               106
nets stripped               35,881           35,941
==========================  ===============  ================

With a cap of 65% the window of run 4 holds 102 new cells at 74% and 31 pins a square micron (its start cells alone fill 65%)::

    box 48 143 63 150: util 0.74, old 481 new 102 (new area 9.8 of 105.0 um2), pins 3324 (31.0 /um2)

Both were routed side by side (7 and 8 threads). Their first routes read run 2's placed database through a linked results folder, since ``base/..`` of a linked ``base`` is the link target's parent, and were stopped once their first pass equalled run 4's. The experiment folders then got a ``base`` of linked files.

Run 5's route was then stopped after its first pass (12,883, then 1,565 violations after the second), so that run 6 had the machine. Run 6's route (``make eco-route``, 8 threads) went 12,051, 1,362, 963, 48 and 0 violations in five passes, 88 minutes of detailed routing. Its record: 1,253 cells added (goal at most 1,300), 12 removed, 0 resized, 0 moved, 45 clock leaves, 35,941 nets rerouted by the record (25,478 by sign-off's count), chains of 1,016 to 1,096 flops and 518. The added cells by kind: 170 INVx1, 106 HB1xp67, 90 NAND2, 83 BUFx2, 66 AND2, 54 AO21, 54 NOR2, 45 BUFx24 (leaves), 41 OA211, 40 AO22x1 and fewer of the rest. The flow's final report read -14.8 ps of setup. Scan shift (``make eco-scan-shift``) on its routed netlist passed: 19 chains, 18,938 flops, the longest 1,096, 10.0% over the mean of 996.7.

First sign-off of the ECO (run 6)
---------------------------------

``make eco-signoff`` on run 6: SIGNOFF FAIL, 26 checks passed, four failed. It was not recorded.

- slack: setup at SS -14.8 ps, three endpoints. The worst is a start path, the core reset (``u_core_reset_sync/rst_n_sync``) to the weight generator's clock gate enable: the reset flop's output went from one load (6.3 fF, 83.8 ps) to two (11.3 fF, 106.8 ps), since the patch hung a distant new load on it. The other two (-2.6 and -2.5 ps) start at ``u_tracker/innovation[15]``, whose output gained 25 new loads (35 in all, 488 ps of slew, 242 ps of delay); one ends at a start flop, one at a new one. ``meas_ready`` to its port kept +32.6 ps, against +148.9 ps in release 1.0, after the patch gave its flop's output 18 loads. Hold at FF: +7.5 ps (a start path, ``meas_data[6]``), and the new paths +15.8 ps at least.
- electrical: 267 pins over the slew limit at SS. 197 are the new flops' scan enables (9.9 ns): the stitch joined them to the ``scan_en`` port's own net, which release 1.0 buffers, and the port's net then read 1.0 ns. The rest are loads of the overloaded start nets above. ``port_buffers``: ``apb_paddr[4]``, ``apb_paddr[5]`` and ``apb_pwdata[0]`` reached new logic without their input buffer, since the patcher matched a new net to the port's net, which it ranked before the buffer's.
- crossings: 64 crossings between ``apb_clk`` and ``core_clk`` had no entry, and the entry for ``u_apb_regs.shadow_meas_gate`` matched nothing, since the new registers were named ``eco_cell_N`` and not as the RTL names them.
- frozen: 109 names of the ``except`` list matched no change: ``FILLER*``, which sign-off does not count as a change, and the delay cells, which ``eco_*`` had already matched.

Fixes for run 7, all in the patch and the place stage: each start net that the patch gives new loads drives them through one new buffer (``eco_iso_N``) that starts at the net's driver, so the start net gains one pin beside its driver and the repair sizes the rest; the stitch takes each new flop's scan enable from its chain neighbour's; a new load of an input port goes on the port's buffer, whichever way the patcher reached the port's net; new registers keep their names from the resynthesized netlist; the ``except`` list names only what ``eco_*`` does not match, without fill.

Run 7: start nets behind their own buffers
------------------------------------------

Place (``make eco-place``, 3.5 minutes): 60 start nets drive their 266 new loads through a BUFx2 each, and 15 scan enable branches their 192 new flops; 1,054 new cells spread to bins under 55% (at most 19.3 um). The first place run showed that the new-path report and the hold repair had found only 9 of 431 endpoints: a list of escaped names passed to ``get_pins`` at once finds only those without brackets, which run 6's rewired ``prdata`` endpoints had too. They are now looked up one at a time, and a name that finds no pin stops the stage. A second place run buffered all 159 start nets with new loads; the one on ``u_tracker/_07482_`` then held a new path to +19.9 ps, so single new loads on gates' nets go unbuffered, as in run 6, where none of them slowed a start path. The placement estimate of the third: new paths at +30.8 ps of setup and +15.2 ps of hold after 104 delay cells. A trial sign-off of crossings, equivalence and structure on the placed database passed. The slew of the shared scan enable branches was then read on that estimate (one went from 32 to 64 loads, 360 ps), which gave the scan enable buffers of the fourth place run, the one routed.

Route (``make eco-route``, 12 threads): 12,157, 1,441, 1,013, 20, 1, 1 and 0 violations in seven passes, 57.5 minutes of detailed routing and 68.7 minutes for the stage with its report and GDS. Record: 1,331 cells added, 12 removed, 0 resized, 0 moved, 50 clock leaves, 36,017 nets rerouted (25,629 by sign-off's count), chains of 1,016 to 1,096 flops and 518. Added by kind: 196 SDFHx1, 171 INVx1, 152 BUFx2, 104 HB1xp67, 90 NAND2x1, 66 AND2x2, 55 AO21x1, 54 NOR2x1, 50 BUFx24 (leaves), 42 AND3x1, 41 OA211x2, 40 XNOR2x2, 40 AO22x1, 36 OR3x1 and fewer of the rest.

Sign-off (``make eco-signoff``): SIGNOFF FAIL, 28 checks passed, among them crossings, electrical, equivalence, clocks (port skew 43.0 ps against 45.2), DRC (54 minutes), LVS and IR (1.72%). Setup at SS +0.87 ps, on a start path (``u_input/slot_tick`` to ``u_weightgen/flip_count[15]``, against +5.43 ps in release 1.0, since every signal net was routed again); power 221.5 mW. Failed:

- slack: hold at FF -7.3 ps from the new ``u_tracker/reseed`` flop into ``u_tracker/pred_beam[0]``'s scan input, which the stitch had moved onto the new flop; the hold repair covered new flops' inputs and rewired pins, not the start scan inputs that the stitch moved. Three endpoints, 9.5 ps in all.
- frozen: six ``except`` names matched no change: two repair buffers and four delay cells with hierarchical names. Added gates and buffers are no change to ``placement`` or ``clock_tree``; the table now names only the new registers (new clock sinks) and the swept cells.

The flow's own extraction of the routed top, read for each corner, gave the new paths +9.6 ps of setup (``reseed`` and ``outlier``, +30.8 ps at placement) and +0.9 ps of hold (``status_hold[208]``, +15.2 ps at placement) besides the scan input. A post-route stage then put 31 delay cells in front of the short endpoints and routed their nets incrementally; its first detailed routing pass stood at 711,015 violations at 60% and was stopped. Threshold swaps alone on the same database (``eco/eco_fix.tcl``, no wire moved) brought setup to +25.8 ps (16 gates faster) and hold to +2.4 ps (38 cells slower), with five endpoints left under 15 ps.

Fixes for run 8: the place stage repairs hold to 25 ps (was 15) on the new endpoints and the moved scan inputs (285 delay cells at the estimate), and ``eco/eco_fix.tcl`` runs after the route: new gates faster where new paths are under 25 ps of setup, new cells slower where they are under 15 ps of hold, and any gate one step faster on a path under 3 ps of setup.

Run 8: hold repaired to 25 ps, post-route swaps
-----------------------------------------------

Place (``make eco-place``, 4 minutes): the same 60 start-net and 15 scan enable buffers; hold repaired to 25 ps on the new endpoints and the moved scan inputs with 285 delay cells (run 7: 104 at 15 ps); new paths at +30.8 ps of setup and +25.0 ps of hold at the estimate.

Route and fix (``make eco-route``, 12 threads, 79.5 minutes with the fix, report and GDS): 12,598, 1,534, 1,004, 24, 4, 4 and 0 violations in seven passes, 65.1 minutes of detailed routing. The fix stage read the new paths at +12.6 ps of setup and +4.4 ps of hold on the flow's extraction, swapped 16 new gates one threshold faster (setup +28.4 ps) and 20 new cells one slower (hold +15.2 ps), and found no path under 3 ps of setup, so no start gate was swapped; the least hold of all paths read +5.2 ps at the fast corner. The flow's final report: setup +6.48 ps, no negative slack. Record: 1,512 cells added (goal at most 1,600), 12 removed, 0 resized, 0 moved, 50 clock leaves, 36,198 nets rerouted (goal at most 36,800), chains as in run 7. Added by kind: 285 HB1xp67, 196 SDFHx1, 171 INVx1, 152 BUFx2, 90 NAND2x1, 66 AND2x2, 55 AO21x1, 54 NOR2x1, 50 BUFx24 (leaves), 42 AND3x1, 41 OA211x2, 40 XNOR2x2, 40 AO22x1, 36 OR3x1 and fewer of the rest. ``runs/prc_top_eco_routed.png`` showed its layout until release 1.2's replaced it.

Sign-off of run 8 (``make eco-signoff``, 10 jobs) was stopped after 25 minutes with routing and LVS failed: sign-off's routing check found 17,414 Min_Area violations on M2, 1,997 Corner_Spacing on M3 and more, and LVS five database wires missing from the GDS, because the fix stage had written the database after ``extract_parasitics``, which drops the router's patches. Every other check that had finished passed: slack (setup +6.48 ps at SS on ``u_input/slot_tick`` to ``u_weightgen/flip_count[15]``, hold +4.07 ps at FF on ``meas_data[6]`` to ``u_tracker/meas_angle[6]``, both start paths), electrical, frozen, crossings, equivalence, clocks, gatesim, power (221.5 mW), IR, mutants, coverage, bench. On sign-off's own extraction, read with ``eco/eco_procs.tcl``'s endpoint list (445 new endpoints, the 14 moved scan inputs among them), the new paths had +28.4 ps of setup at SS (``u_tracker/state[7]``) and +15.2 ps of hold at FF (``u_apb_regs/cfg_meas_gate[24]``'s scan input). Scan shift (``make eco-scan-shift``) passed on the routed netlist. The fix stage now writes its swaps to a list, and ``eco/eco_fix_apply.tcl`` makes them on the routed database in a session with no extraction; run again so, it made the same 36 swaps.

Partial sign-off of the corrected run 8 database (``signoff run signoff/prc_top_eco.toml --only routing,lvs,slack,electrical,frozen,placement,goals``, 21 minutes): routing, LVS, slack (setup +6.48 ps at SS, hold +4.07 ps at FF), electrical, frozen and placement passed, and the ECO's goals (1,512 cells added against 1,600, 0 moved, 25,844 nets rerouted by sign-off's count against 36,800); the two bench goals erred only for want of the bench in a partial run. A whole sign-off run, with DRC, of this database has not run.

Run 8: the scripts, and a hold step in the fix stage
----------------------------------------------------

The release 1.0 scripts then ran on the corrected run 8 database (scripts at 7e30c76), with the partial sign-off's netlist and SPEF:

- ``make eco-flat-timing``: FAIL in func_FF and shift_FF, hold -1.3 ps on ``meas_data[6]`` to ``u_tracker/meas_angle[6]``, one endpoint; setup +137.3 ps at FF, and no other violation. The top's own sign-off gave that path +4.07 ps. Flat timing counts the input budget from the mean register arrival over both levels, 295.6 ps at FF, where the top's sign-off counts it from the top's, 300.9 ps, so an input's hold path reads 5.3 ps shorter at the flat level. Release 1.0 had +11.6 ps on this path at the top; the reroute of every signal net took it to +4.1 ps.
- ``make eco-targets``: FAIL in latency only, since the script looked for ``run.test=workload.log`` and the patched design's bench names its logs ``run.test=workload,cases=cases.log``. SLVT share (top 0.53%), slice utilization (56.84%), channels (4.032 um) and idle power (1.89%, 2.940 of 155.702 mW) passed. The log's name is now set by ``eco/eco.mk``; ``make targets-latency`` on that run's bench log then gave 20 cycles in every slice (limit 29).

The fix stage now has a hold step over all paths (``ECO_FIX_ALL_HOLD``, 10 ps at the fast corner on its extraction): gates on a path under it go one threshold slower, start gates included and counted as resized, each kept only while every path through it keeps ``ECO_FIX_SETUP`` (25 ps) at the slow corner. 10 ps covers the 5.3 ps between the two levels' mean arrivals and the 1.1 ps by which the fix stage's extraction read run 8's least hold above sign-off's.

The fix stage ran again on run 8's routed database (``make eco-fix ECO_VARIANT=gatefix``, 14 minutes with report and GDS): the same 16 gates faster and 20 new cells slower, and in the new step three endpoints under 10 ps, seven gates one threshold slower (one new delay cell, and the port buffers ``input381`` and ``input414``, two AND3x1 and two BUFx3 on the ``meas_data[6]`` and ``meas_data[10]`` paths, LVT to RVT), least hold of all paths +10.0 ps; 43 swaps made on the routed database, 6 cells resized. On that database:

- partial sign-off (``--only slack,frozen,placement,routing,lvs,electrical,clocks,goals``, 15 minutes): slack, frozen, placement, routing, LVS, electrical and clocks passed; setup +6.48 ps at SS, hold +8.93 ps at FF (release 1.0: +5.43 and +11.62 ps); the two bench goals erred only for want of the bench in a partial run.
- ``make eco-flat-timing``: PASS in all four sessions, no violation, least setup +6.5 ps (func_SS, ``u_input/slot_tick`` to ``u_weightgen/flip_count[15]``), least hold +3.6 ps (func_FF and shift_FF, ``meas_data[9]`` to ``u_tracker/meas_angle[9]``); release 1.0's flat run gave +5.4 and +7.3 ps.
- ``make eco-handoff``: PASS, 55 files and the manifest, every resolved SDC matching (largest difference 0.004 ps), 694 s on two jobs.

Run 8 with the hold step: whole sign-off and every script
---------------------------------------------------------

The ``gatefix`` database (run 8's route, fixed by the fix stage at dd15ad6) then had a whole sign-off run (``signoff run`` on ``signoff/prc_top_eco.toml`` with that variant's database and GDS, 8 jobs, 76 minutes, DRC the longest check at 75 minutes)::

    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ==============  ==============  ============
Figure                         release 1.0     ECO (gatefix)   limit
=============================  ==============  ==============  ============
setup slack (SS)               +5.43 ps        +6.48 ps        0
hold slack (FF)                +11.62 ps       +8.93 ps        0
flat setup slack               +5.4 ps         +6.5 ps         0
flat hold slack                +7.3 ps         +3.6 ps         0
port skew                      41.5 ps         42.6 ps         45.2 ps
clock slew (TT)                42.1 ps         42.3 ps         60 ps
clock skew                     73.8 ps         97.8 ps
power                          221.5 mW        221.5 mW
static IR drop                 1.72%           1.72%           2.5%
cells added / removed          -               1,512 / 12      1,600
cells resized / moved          -               6 / 0           - / 0
nets rerouted (sign-off)       -               25,844          36,800
=============================  ==============  ==============  ============

Release 1.0's figures are from its clean run at d0cfb2a. The clock skew grew with the 50 new leaves; the clocks check passed. The scripts on the same database: ``make eco-scan-shift`` PASS (19 chains, 18,938 flops, the longest 10.0% over the mean), ``make eco-targets`` PASS (SLVT 0.53% of the top's cells, slice utilization 56.84%, widest channel 4.032 um, latency 20 cycles in all eight slices, idle power 1.89%), ``make eco-flat-timing`` and ``make eco-handoff`` PASS as above. These ran on a development build outside ``make signoff``; release 1.1 needs them in one clean run.

The clean run at 7e30c76 (``runs/clean-signoff.rst``) rebuilt release 1.0's top equal, file for file, to the start of run 8, so ``make signoff`` now builds the ECO on the threads that run 8 used (patch and placement on 4, the route on 12) so that it can repeat this database; that it does has not yet been seen. With that run's figures written to ``runs/signoff.csv`` (``--record``, not committed, since the file holds the clean runs' figures), the release bars on the same build (``--release``, 14 jobs, 42 minutes) passed too::

    SIGNOFF PASS prc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

A release run of the slice (``signoff run signoff/prc_slice.toml --release``) passed with the project's own rows in ``signoff/pending``, so those rows do not hold a release back.

Spare cells
-----------

Run 8 added 196 scan flops, 171 inverters, 152 BUFx2 (75 of them the start nets' and scan enables' buffers), 50 clock leaf buffers, 285 delay cells and about 660 gates of 30 kinds (90 NAND2, 66 AND2, 55 AO21, 54 NOR2, 42 AND3, 41 OA211, 40 XNOR2, 40 AO22, 36 OR3 and fewer of the rest). To make it metal-only, the base layers would have needed about 1,500 spare cells within the 20 um leaf span of the tracker's and the APB registers' flops: some 200 SDFHx1, 50 clock buffers of the leaf size, 300 HB1 delay cells, 330 INVx1 and BUFx2, and 650 two- to four-input gates spread over NAND2, NOR2, AO21, AND2, AND3, OA211, AO22 and XNOR2. That is 5.3% of the top's 28,660 cells, where a spare set is usually sized at 1 to 3%, so this change would have needed its own resynthesis even with spares.

Run time
--------

Against a full top rebuild (97 minutes from synthesis to the final report in the rebuild at 0b65d60, 57 of them in detailed routing, 8 threads), run 8 took 4 minutes for the patch (synthesis kept), 4 for placement and 79.5 for routing, fix, report and GDS at 12 threads: about 88 minutes. The route stage takes the wires off every signal net, so it costs nearly a full detailed route; the box mode, which strips fewer nets, had not converged after three passes (run 3).
