# Masvingo-PRC

Masvingo-PRC is the downlink beam-and-Doppler precoder of an air-to-ground base-station radio unit, built in ASAP7 at 1,105.92 MHz. It takes one subcarrier of eight beam symbols every eight cycles, rotates each beam by its Doppler phase, and spreads the beams over a 32-port array with steering weights from a 64-aircraft Kalman tracker. The top (`prc_top`) holds the input stage, tracker with its 64x256 SRAM, weight generator, rotator and APB registers in a spine between two rows of four hardened antenna slices (`prc_slice`, two 256x128 weight banks and four MAC lanes each).

![Top level after routing, clean run at d0cfb2a](runs/prc_top_routed.png)

Both levels are signed off: one clean `make signoff` from an empty build folder (commit d0cfb2a, 2 h 34 min on 15 cores, `runs/clean-signoff.rst`) gave **SIGNOFF PASS** for the slice with constraint set version 2 and **SIGNOFF PASS** for the top, and the four-state, clock gate, scan shift, flat timing, target and hand-off scripts passed in the same run. Figures below come from that run unless a row says otherwise. This is **release 1.0** (`runs/release-1.0.rst`): `signoff run --release` passed on both levels against that run's build. The RTL is frozen at 939f95a, with one change after the freeze, the stations' own reset and enable registers (`runs/rtl-freeze.rst`).

**Release 1.1 is signed off** (`runs/release-1.1.rst`). It adds the tracker's innovation gate (`MEAS_GATE` at 0x030, `GATE_COUNT` at 0x058, a run of outliers per track with reseeding; interface document) as an ECO on release 1.0's routed top, with release 1.0's RTL, scripts and database unchanged. One clean `make signoff` at commit a169c5d (4 h 04 min on 15 cores, `runs/clean-signoff.rst`) rebuilt both levels and release 1.0's top with its released figures, applied the ECO (1,512 cells added, 12 removed, 6 resized for hold, none moved; every signal net rerouted clean), and gave **SIGNOFF PASS** for the ECO's top (`signoff/prc_top_eco.toml`): setup +6.48 ps at SS and hold +8.93 ps at FF, flat timing +6.5 ps and +3.6 ps, port skew 42.6 ps, IR 1.72%, 221.5 mW. Scan shift, four-state, targets, flat timing and hand-off passed on the ECO's top in the same run, and so did `signoff run --release` on its build. Release 1.1 is rebuilt from a169c5d.

**Release 1.2 is signed off** (`runs/release-1.2.rst`). It brings three repairs to the routed top in one ECO layout, on top of release 1.1's patches, again from release 1.0's routed top. The APB side's copy of the core reset no longer takes the APB reset, so `STATUS` bit 1 and the refusal of a `COMMIT` write hold from the first transfer after an APB reset that ends inside a core reset (bench run `reset_both_apb_first`, which fails on release 1.1's RTL). The first status snapshot after an APB reset is no longer as old as the reset: the APB side acknowledges the first snapshot handshake after an APB reset without a copy (bench run `reset_apb`, which reads `MEAS_COUNT` back to back through a 200-cycle APB reset and fails without the mend). Both RTL changes are in `eco/rtl_apb_reset.patch`. Delay cells on the top's side of the slices' scan output links bring the top's earliest figure there back inside constraint set version 2 (releases 1.0 and 1.1: -26.8 and -27.5 ps at FF in g4, against the 0 ps that the minimum of -10 ps needs), and the fix stage keeps every other slice pin inside the set by threshold swaps. Flat timing holds every slice port group of every instance to the set (`FLAT_BUDGETS=1`). One clean `make signoff` at commit e8ea048 (3 h 56 min on 15 cores, `runs/clean-signoff.rst`) ran in one piece: it rebuilt both levels and release 1.0's top with its released figures, applied the ECO (1,815 cells added, 210 removed, 280 resized, none moved; every signal net rerouted clean) and gave **SIGNOFF PASS** for the ECO's top (`signoff/prc_top_eco.toml`): setup +8.50 ps at SS and hold +6.82 ps at FF, flat timing +8.5 ps and +5.8 ps with every slice port group inside the set (scan outputs' earliest figure +14.4 ps at FF and +36.7 ps at SS or more), port skew 42.1 ps, IR 1.72%, 221.5 mW. Scan shift, four-state, targets, flat timing and hand-off passed on the ECO's top in the same run, and so did `signoff run --release` on its build (SIGNOFF PASS, 30 checks). Release 1.1 is rebuilt from a169c5d and release 1.2 from e8ea048.

## Targets

Figures come from the runs listed in `runs/README.rst`; "clean run" is the `make signoff` at d0cfb2a, "clean run 1.1" the one at a169c5d, and "clean run 1.2" the one at e8ea048. The open items are listed in `signoff/pending` and under Open below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 115 M subcarriers/s | 138.24 | bench, workload run |
| Beam input to last antenna sample | at most 29 cycles, same in all 8 | 20 in all eight | bench and gate-level workload |
| Slice cells (synthesis) | plan 25,000, ceiling 50,000 | 21,686 | clean run |
| Top's own cells (synthesis) | plan 15,000, ceiling 30,000 | 28,660 (1.9 times the plan) | clean run |
| Slice setup and hold, SS and FF, both modes | no violation | setup +15.9 ps, hold +13.2 ps | clean run, SIGNOFF PASS |
| Top setup and hold | no violation | setup +5.43 ps (SS), hold +11.62 ps (FF), both modes | clean run, SIGNOFF PASS |
| Release 1.1 ECO top, setup and hold | no violation; new paths at least 20 ps of setup (SS) and 10 ps of hold (FF) | setup +6.48 ps (SS), hold +8.93 ps (FF), both modes; new paths +28.4 ps and +15.2 ps | clean run 1.1, SIGNOFF PASS |
| Release 1.1 ECO figures | cells moved 0, cells added at most 1,600, nets rerouted at most 36,800 (own goals) | 0 moved, 1,512 added, 12 removed, 6 resized; 25,844 nets rerouted by sign-off's count | clean run 1.1 |
| Release 1.2 ECO top, setup and hold | no violation; new paths at least 20 ps of setup (SS) and 10 ps of hold (FF) | setup +8.50 ps (SS), hold +6.82 ps (FF), both modes; new paths +26.7 ps and +20.2 ps | clean run 1.2, SIGNOFF PASS |
| Release 1.2 ECO figures | cells moved 0, cells added at most 1,850, nets rerouted at most 36,800 (own goals) | 0 moved, 1,815 added, 210 removed, 280 resized (threshold swaps); 26,391 nets rerouted by sign-off's count | clean run 1.2 |
| Flat setup and hold across both levels | no violation, every slice port group in all eight instances | setup +5.4 ps (SS), hold +7.3 ps (FF), both modes; per instance in `runs/flat/after_flat_summary.txt` | clean run, `runs/flat-timing-after.rst` |
| Release 1.1 flat setup and hold | no violation, every slice port group in all eight instances | setup +6.5 ps (SS), hold +3.6 ps (FF), both modes | clean run 1.1 |
| Release 1.2 flat setup and hold | no violation, every slice port group in all eight instances | setup +8.5 ps (SS), hold +5.8 ps (FF), both modes | clean run 1.2 |
| Slice constraint set met by the top | every port group of all eight instances inside constraint set version 2 (maximum; minimum plus 10 ps) | release 1.2: all inside, least margin 3.9 ps (`wgt` earliest, g3, FF); scan outputs' earliest +14.4 ps (FF) and +36.7 ps (SS) or more. Releases 1.0 and 1.1 miss it at `scan_out` | clean run 1.2, `make eco-flat-timing` |
| Clock slew at the top | at most 60 ps at TT | 42.1 ps | clean run |
| Top clock balance | port registers within 5% of the period of the mean | 41.5 ps (limit 45.2 ps); every slice within 11 ps of the top's mean after the tree | clean run |
| Top static IR drop | 2.5% (3% per rail in all) | 1.72% (with the slice's 0.33%, 2.05% in all) | clean run |
| DRC and LVS | clean | slice and top pass | clean run |
| Slice static IR drop | 0.5% | 0.33% | clean run |
| SLVT share | at most 28% of cells | slice 0%, top 0.49%, whole block 0.07% | clean run, `make targets` |
| Slice utilization | 54% | 54.0% at floorplan | clean run |
| Channels between slices | at most 12 um | 4.0 um | floorplan check |
| Idle standard-cell power | at most 15% of full load | 1.87% (2.916 of 155.672 mW, a whole uplink slot with 64 measurements) | clean run, `runs/idle-power.rst` |
| Scan chains | every chain shifts, no chain over 10% above the mean | all 19 chains shift, and every slice's root gate passes shift pulses while asleep; longest 1,016 flops, 3.0% over the mean | clean run, `make scan-shift` |
| Slice clock gates | stop and start as specified | all eight slices pass | `make clock-gating` |
| Coverage, lines and branches | 90% | 99.8% and 98.5% | clean run |
| Mutants | every control mutant killed or listed | 4 survivors of 50, each acting only on the slice clocks, listed | `runs/mutants-yosys.rst` |

## Required tools

OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Nothing else is installed by the build.

## Test command

    bash .ci/run

It runs the model's unit tests, checks the generated cases and sine table, runs the four-state reset check and the slice clock gate check in Icarus (each also on a bad input that must fail), runs `signoff` on the bench with coverage and mutants, applies the ECO patches (release 1.1's and release 1.2's) and runs the patched bench and the four-state run on them, takes the slice through placement with its checks, writes early slice views, synthesizes the top, and runs `signoff --early` on both levels.

`make signoff` rebuilds both levels to GDS from an empty build folder and runs `signoff` on each level, the four-state and clock gate runs, the scan shift simulation (`make scan-shift`), the target scripts (`make targets`), flat timing across both levels (`make flat-timing`) and the hand-off views (`make handoff`), each step's log in `build/signoff_steps`. It took 2 h 34 min on 15 cores (commit d0cfb2a) and runs outside CI. `make top-eco` is the ECO stage on the routed top (threshold swaps only, no wire moved), read by sign-off with `-D variant=eco`. `make signoff` also applies the ECO to the routed top (`make eco-layout`: patch, place, route and the post-route fix), beside release 1.0's sign-off and scripts once the top is routed, and then runs the ECO's sign-off, the four-state run on the patched sources, scan shift, targets, flat timing and hand-off on the ECO's top. The ECO is built on fixed thread counts (patch and placement on 4, the route on 12), its sign-off runs on 12 jobs, and with `SIGNOFF_RECORD=--record` the release bars (`make eco-release`) run on the same build beside its targets and flat timing. At a169c5d, with release 1.1's ECO, the whole run took 4 h 04 min and every step passed; at e8ea048, with release 1.2's, it took 3 h 56 min and every step passed.

## Hand-off views

`make handoff` collects them into `build/handoff` with a manifest of sources and checksums (the integration notes say what each is for).

| View | Built by |
|---|---|
| slice LEF, Liberty at SS, FF and TT | `make slice-views` |
| slice GDS and netlist | `make slice` |
| slice SPEF per corner | `make signoff-slice` (sign-off's extraction) |
| slice SDC, versions 1 and 2, and each resolved per mode and corner | `constraints/`, `make handoff` |
| top GDS with the slices as cells, flat GDS with them merged | `make top`, `make handoff` |
| top netlist and SPEF, top SDC for both modes | `make top`, `make signoff-top` |
| flat timing reports, both modes at SS and FF | `make flat-timing` |

## Layout of the repository

| Folder | Contents |
|---|---|
| eco | releases 1.1 and 1.2: RTL, model and test patches, the netlist patcher, the ECO stage |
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

- Releases 1.0 and 1.1 miss constraint set version 2 at the slices' scan outputs (earliest figure down to -35.6 ps at SS in g4, against a minimum of -10 ps) and release 1.1 also at `clk_en` of g5 (0.6 ps over 300 ps at SS). Their flat slack passes only because the slice as built holds and sets up those pins better than the set asks; a slice rebuilt to just meet the set could miss hold there. Release 1.2 is the repair.
- Release 1.2's least margins to the slice constraint set are 3.9 ps (`wgt` earliest, g3, FF), 4.3 ps (`wgt`, g6) and 5.5 ps (`rst_n` earliest, g7, FF). The fix stage reads these margins through the slice views, which put them up to 10 ps off flat timing's, so it aims at 8 ps (31 ps at an output's maximum) and could only lift the `wgt` pins from 1.4 to 3.9 ps with one threshold step on their inverters (`runs/eco-1.2.rst`).
- The ECOs of releases 1.1 and 1.2 reroute every signal net, so the start's own paths move: hold at FF +6.82 ps in release 1.2 (+8.93 ps in 1.1) against +11.62 ps in release 1.0, and the least flat hold +5.8 ps (1.1: +3.6 ps). Release 1.2's least hold is a scan link with no gate on it (`shadow_slot_cycles[14]` into SI of `status_apb[166]`), under the fix stage's 10 ps aim (`runs/eco-gate.rst`, `runs/eco-1.2.rst`).
- Release 1.2's patch is larger than its change needs. The snapshot mend changes the reset term shared by the 192 `status_apb` flops, and the netlist patcher rebuilds each changed endpoint instead of rewiring that term, so it replaces 192 gates and the place stage isolates the 192 `status_hold` nets with a buffer each. The own goal of cells added was raised to 1,850 for it after the first layout with the mend came to 1,815 (`signoff/prc_top_eco.toml`).

- The ECO stage (`make top-eco`, threshold swaps only) ran once on a routed top (155622c) and found nothing to swap; no swap has been signed off.
- The top's own logic is 1.9 times its 15,000-cell plan, within the 30,000 ceiling.
- The clock tree stage trims the ungated register tree's delay chain by its own estimate before routing, which does not track that group well (placement -25 ps, global route +100 ps, routed +55 ps before the trim; `runs/top-west-end.rst`). The routed port skew came out at 41.5 ps against 45.2 ps, so a changed design needs it checked on the routed top.
- Release 1.0's least flat hold slack is 7.3 ps at FF, on the slices' scan outputs into the spine's tail flops (`runs/flat-timing-after.rst`).
- Four mutants survive, each acting only on the slice clocks (`runs/mutants-yosys.rst`). The slice clock gate run checks that behaviour outside the sign-off bench.
- The ECO top's mutant draw (30 mutants, and 20 of control logic) leaves three survivors in each part in the clean run at e8ea048, as at f5d170d. Four are those of `runs/mutants-yosys.rst`, which act only on the slice clocks. The other two have no test yet: bit 0 of the reset value of the weight bank's `selected` inverted (`prc_weight_bank.sv`), and `valid_2` stuck at 1 in the weight generator's clock enable, which only keeps that clock running longer.
- The scan shift simulation is zero delay, and the idle power replay has no glitches.
