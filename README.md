# Masvingo-PRC

Masvingo-PRC is the downlink beam-and-Doppler precoder of an air-to-ground base-station radio unit, built in ASAP7 at 1,105.92 MHz. It takes one subcarrier of eight beam symbols every eight cycles, rotates each beam by its Doppler phase, and spreads the beams over a 32-port array with steering weights from a 64-aircraft Kalman tracker. The top (`prc_top`) holds the input stage, tracker with its 64x256 SRAM, weight generator, rotator and APB registers in a spine between two rows of four hardened antenna slices (`prc_slice`, two 256x128 weight banks and four MAC lanes each).

![Top level after placement, sixth run](runs/prc_top_place.png)

The design is **not signed off**. The slice alone gives **SIGNOFF PASS** (run4 at commit d260f7b, 27 checks: setup +22.9 ps and hold +14.4 ps at every mode and corner, DRC, LVS, gate simulation, power and IR among them). The top is synthesized at full size and placed at the real clock within the trial bound (-37.8 ps, sixth run at 7b7ffe1). Its clock tree, routing and GDS, flat timing, the block's IR drop and idle power, and its own sign-off run are the next work.

## Targets

Figures come from the runs listed in `runs/README.rst`, at the commits named there (92bc266 to 7b7ffe1). The open items are listed in `signoff/pending`. A dash means not measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 115 M subcarriers/s | 138.24 | bench, workload run |
| Beam input to last antenna sample | at most 29 cycles, same in all 8 | 20 in all eight | bench, workload run |
| Slice cells (synthesis) | plan 25,000, ceiling 50,000 | 21,686 | slice run3 |
| Top's own cells (synthesis) | plan 15,000, ceiling 30,000 | 28,608 (1.9 times the plan) | top sixth run |
| Slice setup at SS, placed | within 45 ps of the period | 0.0 ps (met) | slice run3, 3_place |
| Top setup at SS, placed | within 45 ps of the period | -37.8 ps (met) | top sixth run, `runs/top-place.rst` |
| Slice setup and hold at SS and FF, both modes, routed | no violation | setup +22.9 ps, hold +14.4 ps | slice run4, signoff PASS |
| Setup and hold, SS and FF, both modes, flat | no violation | - | |
| Slice DRC and LVS | clean | pass | slice run4, signoff |
| Slice static IR drop | at most 1.0% | 0.31% | slice run4, signoff |
| SLVT share | at most 28% of cells | slice 0% (run3, 25,016 cells), top 0% | slice run3 netlist, top config |
| Slice utilization | 54% | 54.0% at floorplan, 56.8% routed | slice run3 |
| Channels between slices | at most 12 um | 4.0 um | top fourth run |
| Idle power against full load | at most 15% | - | |
| Static IR drop, whole block | at most 3% (1.0% slice, 2.0% top) | - (top not routed) | |
| Coverage, lines and branches | 90% | pass | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | pass, 5 survivors listed | signoff mutants |

## Required tools

OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

## Test command

    bash .ci/run

It runs the model's unit tests, checks the generated cases and sine table, runs the four-state reset check in Icarus (and its failure without a reset), runs `signoff` on the bench with coverage and mutants, takes the slice through placement with its checks, writes early slice views, synthesizes the top, and runs `signoff --early` on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl | SystemVerilog, one module per file; `macros/` holds our SRAM simulation models |
| tb | the top testbench |
| model | the Python reference model |
| tests | case generator, model tests, generated cases in `tests/cases` |
| constraints | SDC per level, modes by `SIGNOFF_MODE` |
| flow | ORFS configurations and hooks for the slice and the top, view scripts, checks |
| signoff | sign-off configurations and the locked limits |
| doc | specification, interface, constraints, design review, verification plan |
| runs | run table, records and pictures |

## Open

- The top has no clock tree, routing or GDS yet, so flat timing, IR drop, idle power and the top's sign-off run are not done.
- The scan shift simulation through the chains is not written yet.
- The top's own logic is 1.9 times its 15,000-cell plan (rotator 6,900, tracker 6,300, weight generator 4,700, stations 3,000), within the 30,000 ceiling.
- Five surviving mutants are listed in `runs/mutants-yosys.rst`.
