Idle power over a whole uplink slot
===================================

The earlier idle figure (1.98%, 3.07 of 155.2 mW) came from two short windows of the old idle case: 9,100 cycles with a tick, its pass and five measurements, and 900 quiet cycles that stood for the other 543,860 cycles of the slot. That case offered no measurements outside 600 to 9,000 cycles after each tick, so most of the slot was taken without any tracker traffic. We now take idle as the specification defines it (Masvingo-PRC specification, section "Idle power"): one whole slot of 552,960 cycles with no beam symbols, the tick's flip, prediction and weight pass, and 64 measurements spread over the slot, one per track.

These are development figures. They come from the databases of the top's second sign-off run (``build/signoff/prc_top/layout/final.v`` and ``parasitics/TT.spef``, commit 5c22638) and of the slice's run5 (``build/signoff/prc_slice/layout/final.v`` and ``parasitics/TT.spef``, the run3 layout). The final figures will come from the clean run's databases through the same ``make targets-power`` with its default paths.

Method
------

The ``idle`` case now seeds all 64 tracks, runs two short slots of 10,000 cycles and commits the reset slot length during the pass of the tick at edge 20,041. The reference model gives the ticks, and the check takes the first pair exactly 552,960 cycles apart with no subcarrier between them. Both levels' routed netlists are replayed in Verilator at zero delay (``power_replay.sv``), and OpenSTA reports power at TT with the top's SPEF and the slice's SPEF on each of the eight instances. Every leaf cell's power is written out with its group as ``report_power`` takes it, and the check fails unless the groups add up to ``report_power``'s own rows within 0.1%. Units are found by their hierarchy prefix, and the top's tool-inserted cells are grouped by their names.

=================  ===================  ============  ==========================================
Window             Edges                Cycles        At the ports
=================  ===================  ============  ==========================================
idle               19,991 to 572,951    552,960       64 measurements, 0 subcarriers, 6 APB
full load          14,620 to 37,173     22,553        2,817 subcarriers, 18 measurements
=================  ===================  ============  ==========================================

In the idle window the longest stretch without a measurement was 15,007 cycles (limit 17,280). Each slice's idle bank took 256 words, the whole pass, and the tracker SRAM took 128 writes (64 updates and the 64 words of the propagation sweep). The six APB transfers are the commit of the slot length at edge 21,041. Of 810,146 pins, 810,087 were annotated from the simulation in both windows (99.99%, minimum 95%), and the other 59 were left without activity. OpenSTA finds 1,551 drivers without parasitics, the same count that flat timing found to be drivers with no load.

Figures
-------

Standard cells include the clock tree and the clock gates. The SRAMs are listed apart and are not counted.

===================  ==========  ==========  ==========  ==========  =========  ==========  =======
Standard cells (mW)  Idle clock  Idle seq.   Idle comb.  Idle total  Full load  Idle share  Cells
===================  ==========  ==========  ==========  ==========  =========  ==========  =======
top's own cells      2.1354      0.2474      0.0765      2.4593      13.9851    17.59%      36,276
slices, all eight    0.1212      0.0635      0.2729      0.4576      141.2595   0.32%       200,128
all                  2.2566      0.3109      0.3494      2.9169      155.2445   1.88%       236,404
===================  ==========  ==========  ==========  ==========  =========  ==========  =======

By group, idle is 6.77% of full load in the clock group, 0.96% in the sequential cells and 0.39% in the combinational cells. At full load the groups are 33.3209, 32.2826 and 89.6411 mW.

==================================  =========  =========
Unit (mW)                           Idle       Full load
==================================  =========  =========
u_input                             0.1689     0.2556
u_tracker (estimate)                0.0164     0.0422
u_weightgen                         0.0398     1.6720
u_rotator                           0.0854     3.8696
u_bcast                             0.0802     1.6294
u_apb_regs                          0.0521     0.0522
clock tree from the root            1.8786     2.0798
clock trees of unit gated clocks    0.0432     3.1117
repair buffers and clones           0.0896     1.0263
port buffers                        0.0018     0.2429
reset synchronizers                 0.0034     0.0034
each slice (estimate)               0.0571     17.15 to 17.75
tracker SRAM (estimate, apart)      0.1339     0.1962
16 weight banks (estimate, apart)   2.7687     49.6744
==================================  =========  =========

Idle is 2.92 mW against 155.24 mW at full load, 1.88% against the limit of 15%. The free-running clock tree from the root takes 1.88 mW of it, almost two thirds. The cells with a net on an SRAM pin take 0.018 mW in idle and 1.14 mW at full load. Their figures, and those of the units that hold them (u_tracker and the slices), rest on the SRAMs' typical-only models and are estimates, as are the SRAMs' own figures.

=====================  ==========================================  ======================================
                       Before                                      Now
=====================  ==========================================  ======================================
idle case              short slots, measurements 600 to 9,000      one slot of 552,960 cycles, 64
                       cycles after each tick                      measurements over the whole slot
idle windows           9,100 busy and 900 quiet cycles, weighted   one window of 552,960 cycles
idle (mW)              3.07                                        2.92
full load (mW)         155.23                                      155.24
share                  1.98%                                       1.88%
split by unit          none                                        by group, level and unit
=====================  ==========================================  ======================================

The whole slot comes out slightly below the old weighted figure. The old 900-cycle quiet window, which stood for almost all of the slot, gave 2.92 mW alone. Its combinational cells drew 0.12 mW more dynamic power than they do over the whole slot now, while its clock group drew 0.11 mW less. We did not trace where that combinational activity came from. The full load moved by 0.02 mW only because the cells are now summed one by one instead of taken from ``report_power``'s total.

Checks on bad inputs
--------------------

``make targets-power-negative`` runs the check three times on bad inputs, and each must fail: a missing top SPEF, an idle case whose slot has lost its measurements (``awk`` drops every ``M`` line from edge 20,000 on), and the workload's activity taken as idle. The first two stop before any simulation, and the third fails on four counts after both analyses. All three failed as they must::

    power_target: missing file .../negative/power/missing/TT.spef
    power_target: the idle slot from edge 20041 offers 0 measurements, at least 64 needed
    idle 155.2445 mW against full load 155.2445 mW: 100.00%, limit 15%, FAIL
      FAIL idle: beam_valid is active in the idle activity file
      FAIL idle: the slices see subcarriers (bcast_start) in the idle activity file
      FAIL idle: the activity does not come from a simulation, so its transfers are not counted
      FAIL idle is 100.00% of full load

No bad input was given for the annotation share. Its minimum of 95% is checked on every run, and both windows here reach 99.99%.

Not measured
------------

- Corners other than TT, and any vectorless or glitch power. The replay runs at zero delay, so glitches are not counted.
- Uplink slots with fewer tracks or with track clears. The rate of one measurement per track per slot is derived from the tracker, not taken from a document of the estimator.
- The RTL bench ran all twelve runs and passed (the idle run takes 8.9 s, 14 s for all twelve). The bench's coverage and mutant runs, and sign-off's gate simulation, which replays every case, were not run with the longer idle case.

Clean run
---------

In the clean ``make signoff`` at d0cfb2a, ``make targets`` replayed the same workload on both levels' sign-off netlists with their TT SPEF: idle 2.916 mW against 155.672 mW at full load, 1.87% (limit 15%, 99.99% of the activity annotated). Sign-off's gate simulation in that run replayed every bench case, the long idle case included.

