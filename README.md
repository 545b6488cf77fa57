# Masvingo-PRC

Masvingo-PRC is the downlink beam-and-Doppler precoder of an air-to-ground base-station radio unit, built in ASAP7 at 1,105.92 MHz. It takes one subcarrier of eight beam symbols every eight cycles, rotates each beam by its Doppler phase, and spreads the beams over a 32-port array with steering weights from a 64-aircraft Kalman tracker. The top (`prc_top`) holds the input stage, tracker with its 64x256 SRAM, weight generator, rotator and APB registers in a spine between two rows of four hardened antenna slices (`prc_slice`, two 256x128 weight banks and four MAC lanes each).

![Top level after routing, eighth run](runs/prc_top_routed.png)

The design is **not signed off**. The slice gives **SIGNOFF PASS** at its own level (run5, on the layout of commit d260f7b with the current RTL). The top is routed to GDS with the eight slices merged, and its whole sign-off run (run2, commit 5c22638) ends in **SIGNOFF FAIL** on four checks: clock slew, setup and hold by a few ps, one signal slew, and static IR drop. DRC, LVS, equivalence, crossings, gate simulation and power pass. The RTL is frozen at commit 939f95a (`runs/rtl-freeze.rst`).

## Targets

Figures come from the runs listed in `runs/README.rst`, at the commits named there (92bc266 to 5c22638). The open items are listed in `signoff/pending`. Top figures are from its sign-off run2 unless noted.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 115 M subcarriers/s | 138.24 | bench, workload run |
| Beam input to last antenna sample | at most 29 cycles, same in all 8 | 20 in all eight | bench and gate-level workload |
| Slice cells (synthesis) | plan 25,000, ceiling 50,000 | 21,686 | slice run3 |
| Top's own cells (synthesis) | plan 15,000, ceiling 30,000 | 28,628 (1.9 times the plan) | top run2 |
| Placed setup at SS (trial bound) | within 45 ps of the period | slice 0.0 ps (run3); top -37.8 ps (sixth run, 7b7ffe1), 0.0 ps (eighth run) | `runs/top-place.rst` |
| Slice setup and hold, SS and FF, both modes | no violation | setup +22.9 ps, hold +14.4 ps | slice run5, SIGNOFF PASS |
| Top setup, SS, functional | no violation | -4.3 ps (1 endpoint, open) | top run2 |
| Top hold, FF, both modes | no violation | -1.7 ps (1 endpoint, open) | top run2 |
| Flat setup and hold across both levels | no violation | setup -4.3 ps at SS, hold -1.7 ps at FF, the top's own paths; every slice port group passes in all eight instances | `make flat-timing`, `runs/flat-timing-first.rst` |
| Clock slew at the top | at most 60 ps at TT | 132.6 ps, 109 of 4,139 pins (open) | top run2 |
| Top clock balance | top sinks at the slice register arrival | 559 ps top mean against 522 to 550 ps in the slices (flat, SS) | `runs/flat-timing-first.rst` |
| DRC and LVS | clean | pass at both levels | slice run5, top run2 |
| Static IR drop | 1.0% slice, 2.0% top, 3% per rail in all | slice 0.31%; top 3.73% VDD, 3.50% VSS (open) | slice run5, top run2 |
| SLVT share | at most 28% of cells | 0% at both levels | `make targets` |
| Slice utilization | 54% | 54.0% at floorplan, 56.8% routed | slice run3, `make targets` |
| Channels between slices | at most 12 um | 4.0 um | `make targets` |
| Idle standard-cell power | at most 15% of full load | 1.98% (3.07 of 155.2 mW, slot-weighted) | `make targets`, top run2 netlist |
| Power, sustained workload | none | 221.1 mW (slices and SRAMs 210.9 mW) | top run2 |
| Scan chains | every chain shifts, a sleeping slice too | 2 slice chains of 913; 19 top chains | `make scan-shift` |
| Coverage, lines and branches | 90% | 99.8% and 98.5% | top run2 |
| Mutants | 26 of 30, 14 of 20 in control | pass, 5 survivors listed | signoff mutants |

## Required tools

OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

## Test command

    bash .ci/run

It runs the model's unit tests, checks the generated cases and sine table, runs the four-state reset check in Icarus (and its failure without a reset), runs `signoff` on the bench with coverage and mutants, takes the slice through placement with its checks, writes early slice views, synthesizes the top, and runs `signoff --early` on both levels.

`make signoff` rebuilds both levels to GDS and then runs `signoff` on each level, flat timing (`make flat-timing`), the scan shift simulation (`make scan-shift`), the four-state run, the target scripts (`make targets`) and the hand-off views (`make handoff`). It takes several hours and runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl | SystemVerilog, one module per file; `macros/` holds our SRAM simulation models |
| tb | the top testbench |
| model | the Python reference model |
| tests | case generator, model tests, generated cases in `tests/cases`, the four-state run, the scan shift simulation |
| constraints | SDC per level, modes by `SIGNOFF_MODE` |
| flow | ORFS configurations and hooks for the slice and the top, the top's ECO stage, view scripts, checks, flat timing, hand-off |
| signoff | sign-off configurations and the locked limits |
| doc | specification, interface, constraints, design review, verification plan |
| tools | generators (sine table, bump feed points), the target scripts, picture scaling |
| runs | run table, records and pictures |

## Open

- The top misses clock slew at TT on 18 leaves of its clock tree, setup by 4.3 ps and hold by 1.7 ps on one path each, and one signal slew by 3 ps. The ECO stage (`make top-eco`, `flow/top/eco.tcl`, not yet part of `make signoff`) splits the leaves and repairs the rest. Its detailed routing first stopped on a pin without an access point (DRT-1231), and once the wires around that pin were taken off it ran but stopped converging at 289 violations (`runs/top-eco-attempt.rst`), so no ECO database has been signed off.
- The top's static IR drop is 3.73% against its 2.0% share. The M7 to M9 straps are too thin at 1.8 W/mm2; widening them needs a new floorplan and everything after it.
- The slice constraint set is still version 1. Its one revision from the flat slack (`runs/flat-timing-first.rst`) is not made yet.
- The top's own logic is 1.9 times its 15,000-cell plan (rotator 6,900, tracker 6,300, weight generator 4,700, stations 3,000), within the 30,000 ceiling.
- Five surviving mutants are listed in `runs/mutants-yosys.rst`. The bench is weak against errors of a few LSBs in the accumulator.
- `make signoff` was not run from a clean checkout in one piece; its steps were run one by one in this session.
