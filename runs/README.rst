Runs
====

Each row is one run that decided something. Slack is at SS with 5% OCV and 27 ps setup uncertainty, in the sign-off functional mode unless noted. Figures that rest on a placed (not routed) slice view, or on the SRAMs' typical-only models, are estimates.

===========================  ==========  ===============  ===========  ==========  =========  ========  =========  ===================================
Run                          Commit      Stage reached    WNS (ps)     TNS (ps)    Hold (ps)  Overflow  DRC        Area
===========================  ==========  ===============  ===========  ==========  =========  ========  =========  ===================================
slice first (LVT only)       92bc266     3_place          -79.4        -7,482      .          .         .          56% util, 31,983 cells
slice base                   92bc266     3_place          -20.5        -158        .          .         .          53.8% util, 28,667 cells, 7.4% SLVT
top first (placed views)     355b11a     3_place          -331.8       -19,600     .          .         .          508 x 271 um, 36,137 own cells
slice run1 (sign-off)        aa0292c     routed, GDS      -40.1        -626        +12.2      0         0          57.7% util, 33,187 cells
top third (routed views)     5ea651a     3_place          -34.0        -166        .          .         .          508 x 271 um, 29,680 own cells
slice run2 (sign-off)        ec665b7     routed, GDS      -46.0        -687        +13.2      0         0          59.1% util, 35,441 cells, IR 0.30%
slice run3 (sign-off)        d260f7b     routed, GDS      +22.9        0           +14.4      0         0          56.8% util, 25,016 cells, IR 0.31%
top fourth (run3 views)      d260f7b     3_place          -153.1       -1,713      .          .         .          447 um wide, 29,504 own cells
top fifth (floorplan fix)    066f698     3_place          -114.1       -870        .          .         .          447 um wide
top sixth (tracker CSA)      7b7ffe1     3_place          -37.8        -72         .          .         .          447 um wide, 28,772 own cells
top seventh (sign-off run1)  4743905     routed, GDS      +1.3 func    0 func      -0.7       0         0          446.7 x 271.1 um, 35,067 cells
top eighth (sign-off run2)   5c22638     routed, GDS      -4.3         -4.3        -1.7       0         0          446.7 x 271.1 um, 36,276 cells, IR 3.73%
top ECO attempt 5            d1f4ec4     ECO routing      .            .           .          0         289        stopped, not converging
slice run5 (sign-off)        4743905     routed, GDS      +22.9        0           +14.4      0         0          same layout as run3, current top RTL
slice run6 (constraints v2)  1d9f97a     routed, GDS      +18.5        0           +12.8      0         0          FAIL: 10 slew pins at 323.5 ps
top ninth (development)      0f1acd4     global route     -32.6        -111        .          GRT-0232  .          stopped: congestion after repair
top tenth (development)      e74c128     global route     -62.3        -232        +20 (est)  0         .          detailed route stopped for time
slice clean run              e22f9e6     routed, GDS      +15.9        0           +13.2      0         0          SIGNOFF PASS, 10,920 um2
top clean run                e22f9e6     detailed route   +0.1 (GRT)   0 (GRT)     +20 (GRT)  0         198-1,292  stopped at pass 20, not converging
top eleventh (development)   155622c     routed, GDS      +6.8         0           +7.0       0         0          from the clean run's placement; clocks check fails
clean run, slice             155622c     routed, GDS      +15.9        0           +13.2      0         0          SIGNOFF PASS, same layout as e22f9e6
clean run, top               155622c     routed, GDS      +6.8         0           +7.0       0         0          FAIL: port skew, one clock slew, scan net names; IR 1.72%
clean run, slice             d0cfb2a     routed, GDS      +15.9        0           +13.2      0         0          SIGNOFF PASS, 10,920 um2
clean run, top               d0cfb2a     routed, GDS      +5.4         0           +11.6      0         0          SIGNOFF PASS, IR 1.72%, 121,088 um2
rebuild, slice               0b65d60     routed, GDS      +15.9        0           +13.2      0         0          SIGNOFF PASS, release 1.0 from a clean clone
rebuild, top                 0b65d60     routed, GDS      +5.4         0           +11.6      0         0          SIGNOFF PASS, the release's figures again
ECO run 1                    6fce697     ECO routing      -43.5 (est)  .           +15.3 est  .         .          DRT-1231 at a rotator flop's D pin
ECO run 2                    b83f93d     ECO routing      +44.1 (est)  .           +15.3 est  .         14,180     every signal net: 40 min a pass, stopped
ECO run 3                    0e3c206     ECO routing      +44.1 (est)  .           +15.3 est  .         2,982      box of 3 um, one DRT-1231 retry; pass 3
clean run, top               a169c5d     routed, GDS      +5.4         0           +11.6      0         0          SIGNOFF PASS, release 1.0's figures
clean run, ECO top           a169c5d     ECO, GDS         +6.5         0           +8.9       0         0          SIGNOFF PASS, release 1.1, 1,512 cells added
ECO 1.2 (development)        91de953     ECO, GDS         +5.5         0           +9.9       0         0          SIGNOFF PASS, flat budgets pass; scan shift FAIL
ECO 1.2 (development)        eab3a73     ECO, GDS         +6.2         0           +9.7       0         0          SIGNOFF PASS, budget step, scan shift and flat pass
clean run, ECO top           eab3a73     ECO, GDS         +6.2         0           +9.7       0         0          SIGNOFF PASS, release 1.2; flat rerun at 2626bfb
clean run, ECO top           f5d170d     ECO, GDS         +6.2         0           +9.7       0         0          SIGNOFF PASS in one piece, without the snapshot mend
ECO 1.2 (development)        3212671     ECO, GDS         +8.5         0           +6.8       0         0          FAIL: cells added 1,815 over 1,800, wire moved from record
clean run, ECO top           e8ea048     ECO, GDS         +8.5         0           +6.8       0         0          SIGNOFF PASS in one piece, release 1.2 with the snapshot mend
===========================  ==========  ===============  ===========  ==========  =========  ========  =========  ===================================

Records
-------

- ``slice-place.rst``: the MAC lanes at placement, LVT against SLVT in the floorplan repair.
- ``mutants-yosys.rst``: the mutant run's reading of a variable-index write.
- ``top-place.rst``: the first top placement on placed slice views.
- ``slice-route-run1.rst``: the slice to GDS and its two whole sign-off runs.
- ``slice-lane-rework.rst``: carry-save MAC lanes, and the slice meeting setup and hold.
- ``top-clock-tree.rst``: the top's tree balanced to the slice registers, and the tracker's late gate enable.
- ``top-signoff-run1.rst``: the top routed to GDS and its first whole sign-off run.
- ``top-signoff-run2.rst``: the second whole top run, with four checks left.
- ``top-eco-attempt.rst``: the ECO stage on the routed top, which did not finish routing.
- ``rtl-freeze.rst``: the RTL freeze, with the outlines and utilization it gives.
- ``flat-timing-first.rst``: the first flat timing across both levels, with the slice port groups' slack before the constraint revision (per-instance table in ``flat/``).
- ``slice-constraints-v2.rst``: the slice hardened with constraint set version 2, its failed and passing sign-off runs.
- ``top-ninth.rst``: the grid, clock tree, scan and routing changes judged on the ninth and tenth top runs.
- ``idle-power.rst``: idle power on the full uplink workload.
- ``clean-signoff.rst``: the clean ``make signoff`` invocations.
- ``release-1.0.rst``: release 1.0 and its ``--release`` verdicts.
- ``release-1.1.rst``: release 1.1 and its ``--release`` verdict.
- ``eco-1.2.rst``: release 1.2's APB reset and status snapshot mends and scan output delay step, the slice budget check and the fix stage's budget step, and the development builds at 91de953, eab3a73 and 3212671.
- ``flat-timing-after.rst``: flat timing with constraint set version 2, per-instance slack after the revision beside the before table.
- ``top-west-end.rst``: the top's detailed routing at the west end of the spine, and the clock check of the first routed top with that fix.
- ``eco-gate.rst``: release 1.1's innovation gate as an ECO on the routed top: the patcher's versions and the ECO runs.
