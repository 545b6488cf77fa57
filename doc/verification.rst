Verification plan
=================

The top testbench ``tb/prc_top_tb.sv`` is written from the interface document. It replays a stimulus file for each run and compares every antenna word with the expected file that the Python reference model (``model/prc_model.py``) made from the same stimulus. It also checks on its own what the model does not describe: the latency in each instance, unknown values, held outputs, and the APB and reset rules.

``tests/gen_cases.py`` writes both files of every run into ``tests/cases``. The files are generated and committed with their generator, so the bench needs no Python at run time.

Stimulus and expected files
---------------------------

Both are text, one event a line, ordered by edge. Numbers are hexadecimal without a prefix, except edges and lengths, which are decimal. A line that starts with ``#`` is a comment. Edge n is the n-th rising edge of ``core_clk``, counting the first edge after time 0 as edge 0.

At time 0 both resets are asserted. ``core_rst_n`` rises between edges 39 and 40, so the first subcarrier can be captured at edge 42. ``apb_rst_n`` rises 5 ns after ``core_rst_n``. ``apb_clk`` first rises at 2.5 ns, so a transfer can be placed at a given ``apb_clk`` edge.

==========================================  ===============================================================
Line                                        Meaning
==========================================  ===============================================================
``B edge flags data``                       ``beam_valid`` high at that edge; flags bit 0 ``beam_sym_start``, bit 1 ``beam_slot_start``; data is 48 digits
``M edge data``                             offer a measurement from that edge on, until it transfers; a later ``M`` waits for the one before
``W edge addr data err``                    APB write, started at the first ``apb_clk`` edge after that core edge and after the APB operation before; ``apb_pslverr`` must equal err
``R edge addr data mask err``               APB read; ``apb_prdata & mask`` must equal ``data & mask``
``S edge 048 err``                           APB read of ``MEAS_COUNT`` (ECO bench only), checked by the bench's age rule below, not against the model
``P edge addr mask value limit``            APB reads until ``apb_prdata & mask`` equals value, at most limit reads (decimal)
``X edge C length``                         assert ``core_rst_n`` 0.3 ns after that edge for length core cycles
``X edge A length``                         assert ``apb_rst_n`` 0.3 ns after that core edge for length ``apb_clk`` cycles
``E edge``                                  end of the run at that edge
==========================================  ===============================================================

The expected file has one line ``A edge slice data`` (data is 32 digits) for every antenna word. ``ant_valid[slice]`` must be high at exactly the listed edges and at no other, with ``ant_data`` of that slice equal to data there. An edge is the one at which the output register changed, so a word's edge is its subcarrier's capture edge plus 20. A line ``O edge slice data`` marks a word that may or may not appear (one due in the first three edges after a core reset is asserted). If it appears at that edge, its data must match.

Runs
----

Each run is selected by ``+test=NAME`` and reads ``tests/cases/NAME.stim`` and ``NAME.exp``. All runs together stay under 40 seconds, and each has a watchdog.

===============  ===============================================================================
Run              What it shows
===============  ===============================================================================
workload         sustained input at one subcarrier every eight cycles over full symbols and several slots, with tracks and flips; prints ``FIGURE subcarriers_per_us`` and ``FIGURE latency_cycles``; latency checked in every instance
idle             uplink slots: no beam symbols, measurements, the prediction and the weight pass of every slot (activity for the idle power)
uplink_gap       a downlink slot, uplink slots, then downlink: weights, Doppler and map are those predicted for the new slot, and the Doppler phase advanced through the gap
late_pass        a slot marker that comes before the pass completes: that slot keeps the old set, the next flips (abandoned pass counted)
weight_routing   a distinct weight on every array port: port 4i+p reaches slice i alone, with a squint whose bits 0 and 1 change the weights
after_reset      subcarriers right after reset: zero words at the regular time, no unknown value
saturation       full-scale fields at 45 degrees, port 0 at broadside, output saturation, the shift, sums one LSB from a rounding step in every lane at shifts 0 and 1 and in lanes 1 to 3 at shift 4, and a shift commit while zero fields flow (every word is zero with either value)
tracks           seeding, updates, back-to-back measurements for one track, clears, a beam on an invalid track
apb              every register, reset values, errors, commits, writes during a pending commit
reset_core       core reset alone in mid-traffic and in each cycle of a commit handshake, at its minimum length, cutting subcarriers at every stage from the rotator to the output, with a subcarrier and a measurement in the first cycle after it
reset_apb        APB reset alone in mid-traffic and during a commit, with an access in the first cycle after it
reset_both       both resets together, at their minimum lengths, from a running state
===============  ===============================================================================

Release 1.1 bench
~~~~~~~~~~~~~~~~~

The ECO's bench is the same testbench on the patched sources (``make eco-src`` writes them into ``build/eco/src``, ``designs/prc_top_eco.json`` runs them). The bench allows twelve runs, so ``after_reset`` and ``apb`` play as one run, ``after_reset_apb``: after the release 1.0 ``after_reset`` case, a core reset of 39 cycles and an APB reset of 8 cycles repeat the first reset, and the ``apb`` case follows 700 edges later. Its probes of undefined addresses moved from 0x030 and 0x058, which release 1.1 defines, to 0x034 and 0x05C. Likewise ``reset_both`` and a new case of APB resets that end first play as one run, ``reset_both_apb_first``, behind the same repeated reset. Release 1.2's patch adds to ``reset_apb`` an APB reset of 200 ``apb_clk`` cycles while measurements are offered every 13 edges, with 16 ``MEAS_COUNT`` reads back to back from one that waits through the release, and 4 more 600 edges later. These are ``S`` lines, whose value the model cannot give: the bench counts the measurements it has transferred since the last core reset, and an ``S`` read must give 0 or a count that it held within the last 68 ``apb_clk`` cycles (the interface's 64, and 4 for the read's own register and the count's place in the tracker). On release 1.1's snapshot logic the run fails (``MEAS_COUNT`` 34 where the last 68 cycles held 92 to 121). The other eight cases are those of release 1.0, byte for byte.

====================  ==========================================================================
Run                   What it shows
====================  ==========================================================================
reset_both_apb_first  after the release 1.0 ``reset_both`` case, eight pairs of resets in which the APB reset of 8 to 10 cycles ends while the core stays in reset, four with each reset asserted first. The first transfer after the APB reset is a ``STATUS`` read or a ``COMMIT`` write set up at the first ``apb_clk`` edge with ``apb_pready`` high, a ``COMMIT`` write that waits through the release, or a ``STATUS`` read that waits the same way followed by a ``COMMIT`` write. ``STATUS`` must read 2, the commit must be refused with ``apb_pslverr`` and none left pending, and ``MEAS_COUNT`` and ``TRACK_VALID1`` read 0. After each core reset a subcarrier, a measurement and a commit go through, and after the last pair a committed configuration flips.
gate                  the innovation gate: each gate alone and both at \|e\| equal to the gate (applied) and one above (rejected), on both signs; ea of -32768; a rejection then an update from the state it left; three outliers, an inlier and three more (no reseed); four in a row (reseed); a track drifting out of the gate and reacquired; the run kept across a tick and restarted by a clear; seeds with the gate set; gate and gains committed while measurements flow, checked outside the window; ``MEAS_GATE`` read back and written during a pending commit; ``GATE_COUNT`` after a core reset. Each key measurement must change some antenna word, and ``GATE_COUNT``, ``MEAS_COUNT`` and ``TRACK_VALID`` are read against hand-computed values.
====================  ==========================================================================

Not tested: the 16-bit wrap of each ``GATE_COUNT`` field, which takes 65,536 rejections. The counts reach 35 rejections and 3 reseeds.

Scan shift
----------

``make scan-shift`` shifts every chain of the slice netlist, then of the top netlist with its eight slices. It runs in Verilator at zero delay, with cell models that Yosys writes from the kit's Liberty and the project's clock gate model, and a 10 ns shift clock on ``core_clk`` and ``apb_clk``. It therefore says nothing about hold or skew while shifting, which the shift mode of sign-off times. The chains' order, length and inversion parity are traced from the netlist (``tests/scan_shift/trace_chains.py``), and the trace fails on any driver in a chain that is not a scan flop, buffer or inverter.

A pseudo-random stream goes into every ``scan_in`` at once. It must come out of its ``scan_out`` after exactly the chain's length, with the chain's parity, and every flop's output is compared on every cycle, so a chain that bypasses its flops fails as well. The second shift follows a core reset with no traffic. Every slice's ``clk_en`` must then be low and its root clock still for 16 cycles before ``scan_en`` rises, and the root clock must pulse on every shift cycle after that (review row R5).

The top's chains must also be balanced: the run fails when the longest chain holds more than 10% over the mean of all 19.

``make scan-shift-negative`` breaks one flop of slice chain 0 in two copies of the netlist, once with its SI on its own D and once with its SE tied low. Both runs must fail. It also moves 200 flops between two of the top's traced chains, and the balance check must then fail.

=========================  ==================  =========================
Level                      Chains              Flops per chain
=========================  ==================  =========================
slice                      2                   913 and 913
top, through the slices    16 (two a slice)    913 in the slice and 103 in the spine
top, own flops             3                   1,016, 1,016 and 454
=========================  ==================  =========================

The ten synchronizer flops of the register block are held out of the chains, so that no chain ends on a first stage. The figures above come from the routed slice (run3 layout) and the routed top of sign-off run2, where every chain passed, the eight sleeping slices included.

Slice clock gates
-----------------

The sign-off bench may not look inside the design, so ``make clock-gating`` checks the slices' root clock gates in an Icarus run of its own (``tests/clock_gating``) that probes each slice's ``clk_en`` and ``rst_n`` and the output of its root gate. It drives a reset, a long idle stretch, a lone subcarrier, a weight pass and a second core reset, and checks in all eight slices that the gated clock stops after E13 and stays still while idle, that ``clk_en`` is registered high at C+1 and low at C+25 for a subcarrier captured at C, with a gated edge on every edge from C+2 to C+25 and none after, that the gate runs while ``rst_n`` is low, and that every gated edge follows ``clk_en`` or not ``rst_n`` from the edge before. The edge at which ``clk_en`` falls after a weight pass is reported (edge 13484, 8 to 36 edges after each slice's last weight), since the documents give no number for it. ``make clock-gating-negative`` runs it expecting the fall one edge early, and with one slice's ``clk_en`` forced high, and both runs must fail.

Flat timing
-----------

``make flat-timing`` times both levels as one netlist in OpenSTA. It reads the top's and the slice's final netlists from their sign-off runs, links the eight slice instances, and reads each level's extracted SPEF, the slice's once per instance with its path. Each mode and corner (functional and shift, SS and FF) runs in a session of its own, with the top's SDC read after ``::clock_tree_built`` is set, so the port budgets count from the mean register arrival as at sign-off. The shift mode reads run-time copies of the kit's sequential views without the clock gates' ``when`` condition on GCLK, which OpenSTA cannot resolve once SE is held at 1.

For each instance and each slice port group it also splits the worst path at the slice pin, counted from that instance's mean register arrival as the slice's budgets count: an input's arrival at the slice's first cells behind the pin, and the time an output's driver leaves the top before the next edge. These figures set version 2 of the slice constraint set. With ``FLAT_BUDGETS=1``, which the ECO's flat timing sets, the summary also holds them to that set in every instance, mode and corner: it reads each port's budget from the slice SDC in a short sta session of its own, and fails where an input's latest arrival is over its maximum, an output's latest figure less the 27 ps setup uncertainty is over its maximum, or any earliest figure lies less than 10 ps above its minimum. Release 1.0's flat timing runs without it, since its top misses the scan output minimum (``runs/flat-timing-after.rst``).

For each instance and each slice port group (``rst_n``, ``clk_en``, ``bcast_*``, ``wgt_*``, ``cfg_shift*``, ``scan_in*``, ``ant_*``, ``scan_out*``) it records the worst setup and hold slack of the paths through those pins, and for the top and each slice the clock arrival at the registers. The summary fails on a violation, an unconstrained endpoint, more than five loaded drivers without parasitics, or a session whose output is missing a section. ``make flat-timing-negative`` gives it a missing SPEF, a slice that does not link, a cut output and a scan output minimum raised to 100 ps, and each must fail.

Targets the command does not measure
------------------------------------

``make targets`` covers the SLVT share per level and in total, the slice utilization, the channels between slices, the latency in every instance (from the bench's log) and the idle power.

Idle power is measured over one whole uplink slot of 552,960 cycles, between two slot ticks with no subcarrier between them. The idle case carries the slot's flip, its prediction, the whole weight pass and 64 measurements, one per track, spread over the slot at the rate given in the specification's idle power section. The gate-level netlists replay the idle case and the sustained workload in Verilator (``tools/targets/power_replay.sv``, zero delay), and OpenSTA reports the standard-cell power at TT with each level's SPEF, by group, level and unit, with the SRAMs apart. The script checks the measurements, the pass and the share of pins annotated from simulation before it gives a figure. ``make targets-negative`` gives each script a bad input that must fail.
