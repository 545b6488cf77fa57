Masvingo-PRC timing constraints
===============================

Each level has one SDC, ``constraints/prc_slice.sdc`` for the hardened slice (version 2, with version 1 beside it in ``constraints/prc_slice_v1.sdc``) and ``constraints/prc_top.sdc`` for the top. Sign-off reads the same file once for each mode and names the mode in ``SIGNOFF_MODE``. Times are in ps and capacitances in fF, as in the ASAP7 libraries.

Modes
-----

The functional mode is the one the chip runs in. The shift mode times the scan chains at the tester's clock. The flow reads the SDC without ``SIGNOFF_MODE`` and gets a third mode of its own, with functional clocks and the scan controls left free, so that placement and repair see the functional paths and the shift paths together. Note that OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the gated registers are timed only through the functional mode.

=======  ========================  ======================  ==========================
Mode     core_clk                  apb_clk (top)           scan_en, test_mode
=======  ========================  ======================  ==========================
func     904.2 ps (1,105.92 MHz)   5,000 ps (200 MHz)      held at 0 by case analysis
shift    10,000 ps                 10,000 ps               held at 1 by case analysis
flow     904.2 ps                  5,000 ps                free, with a port budget
=======  ========================  ======================  ==========================

Settings in every mode
----------------------

Every clock has an uncertainty of 27 ps for setup and 8 ps for hold. Analysis is on-chip variation, with a derate of 0.95 early and 1.05 late on all cell and net delays, data and clock alike. The memories (``fakeram_256x128`` in the slice, ``fakeram7_64x256`` at the top) have a typical view only, so their cell delays are derated by 0.90 and 1.10 instead.

Every input, the clock ports included, is driven by a ``BUFx2_ASAP7_75t_L``, and every output drives 10 fF.

A port budget is the time taken outside the block. It is counted from the mean clock arrival at the block's registers, through ``at_mean_arrival`` of the sign-off command: before the clock tree the delay is set against the clock, and once the tree is built against the register nearest the mean. The file can therefore be read again after clock tree synthesis, and the flow must do so before repairing timing.

Top port budgets
----------------

The budgets of the data and register ports, and the tester's budget in shift mode, are the specification's limits. Only the functional budgets of the scan ports are chosen here.

==============================================  =========  ==========  ==========  ================
Ports                                           Clock      Max (ps)    Min (ps)    Mode
==============================================  =========  ==========  ==========  ================
beam_* (in)                                     core_clk   405         0           func, flow
meas_valid, meas_data (in)                      core_clk   495         0           func, flow
meas_ready (out)                                core_clk   495         0           func, flow
ant_* (out)                                     core_clk   360         0           func, flow
apb_psel ... apb_pwdata (in)                    apb_clk    2,500       0           func, flow
apb_prdata, apb_pready, apb_pslverr (out)       apb_clk    2,500       0           func, flow
scan_in (in)                                    core_clk   100         0           func, flow
scan_out (out)                                  core_clk   100         0           func, flow
scan_en, test_mode (in)                         core_clk   100         0           flow
every port but clocks and resets                as above   3,000       0           shift
==============================================  =========  ==========  ==========  ================

The scan ports carry nothing while ``scan_en`` is low, and the tester holds them. They are still timed in the functional mode, because sign-off leaves no port without a delay, with 100 ps each way. The chains start and end in slices across the die from the east edge, and a beam-sized budget left those wires about 320 ps short at the first top placement. The tester's budget applies in shift mode.

Slice port budgets, version 1
-----------------------------

Every slice input except ``core_clk``, ``rst_n``, ``clk_en`` and ``scan_en`` goes straight into a register, and every output comes from one. The budgets below give the top the station-to-pin net on the inputs and the strip to the die edge on the outputs. What is left is the slice's own share, which its short paths between pin and register use easily. All eight instances share one abstract, so one set is fitted to the worst of them.

In the lower row the spine is to the north. The upper row is mirrored about the x axis, so its north edge faces the spine as well, and a pin has the same distance to its column's station in both rows. The farthest pin is at a corner of the slice: half the slice width (61 um) plus half the spine height (28 um), about 90 um of wire from the station.

The figures were taken from the LVT libraries with a wire of 32 ohm and 0.17 fF per um (the flow's estimate), at the slow corner for the maximum and the fast corner for the minimum.

========================================================  ==========  ==========
Input, from a station register in the spine               Max (ps)    Min (ps)
========================================================  ==========  ==========
Station clock to output (DFFHQNx1, 3 fF)                  69          34
Driver BUFx4 into 90 um of wire (nearest pin: 28 um)      61          28
Wire, Elmore                                              24          2
Sum with the derate (1.05 late, 0.95 early)               162         61
Skew between station and slice registers                  +30         -30
Outside delay                                             192         31
Budget                                                    **200**     **0**
========================================================  ==========  ==========

The input budget leaves the slice 904.2 - 27 - 200 = 677 ps from pin to register, less the register's setup time. The minimum is set to 0 rather than 31 ps, so the slice adds the hold delay that its input paths need itself. The delay cells are then the same in every instance, and the top adds none on these nets.

========================================================  ==========  ==========
Output ant_*, to the top's port at the die edge           Max (ps)    Min (ps)
========================================================  ==========  ==========
Top budget beyond the port                                360         0
Strip buffer BUFx4 into the port's 10 fF, with derate     56          26
Wire from the slice's south edge to the strip (6 um)      1           0
Skew between slice registers and the top's mean           +30         -30
Outside delay                                             447         -4
Budget                                                    **450**     **-10**
========================================================  ==========  ==========

The output budget leaves 904.2 - 27 - 450 = 427 ps for the register's clock to output and the route to the pin. A minimum of -10 ps means that an output must not change until 10 ps after the clock edge, where 4 ps would do.

The same set applies in every mode. In the functional and flow modes the scan ports take the budget of their neighbours (``scan_in`` 200 and 0, ``scan_out`` 450 and -10), and in the flow mode ``scan_en`` and ``test_mode`` take the input budget too. In shift mode every scan port has 3,000 ps each way with a minimum of 0.

======================================================  ==========  ==========  ==========
Slice ports                                             Kind        Max (ps)    Min (ps)
======================================================  ==========  ==========  ==========
rst_n, clk_en, bcast_*, wgt_*, cfg_shift                input       200         0
ant_valid, ant_data                                     output      450         -10
scan_in (func, flow), scan_en, test_mode (flow)         input       200         0
scan_out (func, flow)                                   output      450         -10
scan_in, scan_en, test_mode (shift)                     input       3,000       0
scan_out (shift)                                        output      3,000       0
======================================================  ==========  ==========  ==========

Version 1 is kept as ``constraints/prc_slice_v1.sdc`` for the hand-off. The flows and sign-off read version 2.

Slice port budgets, version 2
-----------------------------

The first flat run (the top's second sign-off run with the slice's run5) measured, for every port group and every instance, the part of the path that lies in the top. For an input this is the arrival at the slice's first cell behind the pin, and for an output the time that the top needs after the slice's driver before the next edge. Both count from the mean register arrival inside that instance, as the budgets do. The per-instance table is in ``runs/flat/before_flat_summary.txt``, and the worst instance decides each budget below. The same table after the revision, from the clean run at d0cfb2a, is in ``runs/flat/after_flat_summary.txt``; every group keeps positive setup and hold slack in all eight instances there. An output's figure includes the 27 ps setup uncertainty, which the budget leaves out.

Every input maximum of version 1 was too small. The top as built reaches a station register about 34 ps after the slice's mean register, drives each station bit to two slices across the 56 um spine through buffers, and spreads the 192-bit bus along the whole north edge. ``cfg_shift`` comes from the register block at the west end of the spine, not from a station. The slice still met timing in every instance, because its paths behind these pins are short, but its budget did not describe the top.

==========  ======  =================  ======  ======  ================  ======
Input       v1 max  Latest, SS (ps)    v2 max  v1 min  Earliest, FF      v2 min
==========  ======  =================  ======  ======  ================  ======
rst_n       200     385.5 (g3)         300     0       91.4 (g1)         0
clk_en      200     448.3 (g3)         300     0       90.5 (g5)         0
bcast_*     200     459.9 (g1)         480     0       22.8 (g7)         0
wgt_*       200     446.8 (g1)         470     0       32.2 (g5)         0
cfg_shift   200     580.7 (g3)         600     0       50.7 (g4)         0
scan_in     200     476.1 (g0)         500     0       -3.0 (g7)         -15
==========  ======  =================  ======  ======  ================  ======

A maximum covers the latest arrival with about 20 ps of margin, and a minimum lies at least 10 ps under the earliest. The minima stay at 0 wherever the earliest arrival is more than 10 ps above it, so the slice keeps its own hold cells on those inputs. A first version 2 raised them to 10 ps under the earliest (10, 20 and 40 ps), but then the top had to hold every station bit above the slice's new hold need with its 20 to 25 ps repair margin, and the ninth top run's hold buffers along the slices' north edges overflowed global routing (GRT-0232). The scan input of g7 arrived 3 ps before the mean register clock at FF, under the version 1 minimum of 0, and was met only by the slice's own hold margin. Its new minimum of -15 ps makes the slice hold that path itself.

``rst_n`` and ``clk_en`` were the exception. One register in the spine drove them to all eight slices, and the far column's slices (g3, g7) had only 21.6 and 26.2 ps of setup left, into the slice's root clock gate, whose clock arrives about 257 ps before the mean register. A wider budget would not have helped there, so the design was changed instead. Every column station now registers its own copy of both signals (see the specification's reset section), next to the column's two slices, and the 300 ps maximum is set for a register beside the pins. The final flat run checks it.

==========  ======  =================  ======  ======  ================  ======
Output      v1 max  Latest, SS (ps)    v2 max  v1 min  Earliest, FF      v2 min
==========  ======  =================  ======  ======  ================  ======
ant_*       450     415.6 (g4)         410     -10     24.0 (g2)         -10
scan_out    450     388.0 (g0)         390     -10     33.8 (g3)         -10
==========  ======  =================  ======  ======  ================  ======

For an output the budget is the latest figure less the uncertainty, plus about 20 ps. The minimum of -10 ps stays. At ``scan_out`` the top holds it with delay cells on its side of each link, since the chains continue into the spine flops nearest the slices' scan outputs and the links alone left the earliest figure at -26.8 ps (g4, FF) in releases 1.0 and 1.1. With them, release 1.2's flat timing gives 14.4 to 36.3 ps at FF and 36.7 to 84.2 ps at SS, in every instance and both modes (the clean run at e8ea048, ``runs/clean-signoff.rst``). Release 1.2's fix stage also swaps thresholds on the top's side wherever a slice pin comes within a few ps of its budget after routing, and its flat timing holds every port group of every instance to this set.

In shift mode the top gives the tester 3,000 ps at its own ports, so the slice sees that much more. The maxima there are 3,400 ps for ``scan_in`` (3,376.1 ps latest), 3,290 ps for ``scan_out`` (3,288.0 ps) and 3,050 ps for ``ant_*`` (3,055.6 ps), and ``scan_en`` and ``test_mode`` keep 3,000 ps. Every other port has the same budget in both modes.

======================================================  ==========  ==========  ==========
Slice ports, version 2                                  Kind        Max (ps)    Min (ps)
======================================================  ==========  ==========  ==========
rst_n, clk_en                                           input       300         0
bcast_*                                                 input       480         0
wgt_*                                                   input       470         0
cfg_shift                                               input       600         0
scan_in (func, flow)                                    input       500         -15
scan_en, test_mode (flow)                               input       300         0
ant_valid, ant_data (func, flow)                        output      410         -10
scan_out (func, flow)                                   output      390         -10
scan_in (shift)                                         input       3,400       -15
scan_en, test_mode (shift)                              input       3,000       0
scan_out (shift)                                        output      3,290       -10
ant_valid, ant_data (shift)                             output      3,050       -10
======================================================  ==========  ==========  ==========

Exceptions
----------

The slice has no path exception. Its only exceptions are the case analysis of the two modes.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 60

   * - Level
     - Exception
     - Modes
     - Reason
   * - both
     - ``set_case_analysis 0`` on scan_en and test_mode
     - func
     - The scan controls are static in functional operation.
   * - both
     - ``set_case_analysis 1`` on scan_en and test_mode
     - shift
     - The tester holds both high while it shifts the chains.
   * - top
     - ``set_max_delay 900 -ignore_clock_latency`` from core_clk to apb_clk and back
     - all
     - core_clk and apb_clk meet only in the commit and status handshakes of the register block. Request and acknowledge pass two-stage synchronizers, and the data is held stable from before the request until it is acknowledged. The bound keeps the data ahead of its request.
   * - top
     - ``set_false_path -hold`` from core_clk to apb_clk and back
     - all
     - The same handshakes. Hold between unrelated clocks has no meaning there.
   * - top
     - ``set_max_delay 900 -ignore_clock_latency`` from core_rst_n and apb_rst_n to their synchronizer flops
     - all
     - Both resets are asserted asynchronously and released through a two-stage reset synchronizer, whose flops are their only loads. The release is bounded.
   * - top
     - ``set_false_path -hold`` from core_rst_n and apb_rst_n to the same flops
     - all
     - Assertion is asynchronous, so it has no hold requirement.
   * - top
     - ``set_false_path -setup`` from scan_en and test_mode
     - flow
     - The flow's own mode leaves the scan controls free, so that repair sees the shift paths' hold. Their setup at the functional period belongs to no mode: the functional mode holds them at 0 and the shift mode times them at 100 MHz. Into the apb_clk flops they would also fall under the crossing bound, which counts the core clock's latency at the launch and none at the capture. Sign-off never reads this mode.

No ``set_clock_groups`` is used, because it would remove the bound on the crossings. The crossing exceptions apply in shift mode too. The spine's scan chains must therefore stay within one clock domain, since a chain that crossed between the clocks would have no hold check.
