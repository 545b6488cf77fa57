Masvingo-PRC specification
==========================

Masvingo-PRC is the downlink beam-and-Doppler precoder of an air-to-ground base-station radio unit. It takes one subcarrier of eight beam symbols at most every eight cycles of a 1,105.92 MHz core clock, applies each beam's Doppler phase, and spreads the eight beams over a 32-port array with per-port, per-subband steering weights. The weights come from a constant-gain Kalman tracker that follows up to 64 aircraft from uplink measurements. At eight cycles a subcarrier the block delivers 138.24 M subcarriers/s, against the 114.7 M bins/s of a 100 MHz NR carrier (4,096 bins at 28,000 symbols/s).

The design is built in ASAP7 as two levels. The hardened slice ``prc_slice`` is placed eight times. The top ``prc_top`` holds the shared logic and the tracker SRAM in a spine between two rows of four slices. Each slice serves four antenna ports and owns its weight banks, so the memories sit against the multipliers that read them.

What is seen at the ports and registers, with every number that verification needs, is in the interface document. This document explains how the design does it.

Levels and units
----------------

===========  ==================  ===============================================================
Level        Unit                Function
===========  ==================  ===============================================================
prc_top      prc_apb_regs        APB registers, commit handshake, status snapshots
prc_top      prc_input           input register, spacing check, subcarrier index, slot timer
prc_top      prc_tracker         64 tracks in the 64x256 SRAM, updates, propagation, prediction
prc_top      prc_weightgen       weight passes into the idle banks, set completion and flips
prc_top      prc_rotator         per-beam Doppler phase, one shared complex multiplier
prc_top      prc_bcast           broadcast root stations, weight bus, slice enables and resets
prc_slice    prc_weight_bank     two 256x128 banks, write assembly, loaded flags
prc_slice    prc_mac_lane        complex multiply-accumulate for one antenna port (four lanes)
prc_slice    prc_slice_ctrl      frame sequencing, bank addressing, output rounding, saturation
===========  ==================  ===============================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``prc_sram_256x128``, ``prc_sram_64x256``, ``prc_clock_gate``, ``prc_sync``, ``prc_reset_sync``). The package ``prc_pkg`` holds the sizes. ``MAC_LANES`` is 4, since a slice of two lanes needs 16 cycles a subcarrier and serves only a 50 MHz carrier.

The slice drops the plan's ``bcast_slot_start`` port. The flip is decided in the top and reaches the slice as ``bcast_bank``, so the slice has no use for the marker.

Memories
--------

==================  ==========  =====  ======================  =====================================
Macro               Words/bits  Count  Place                   Contents
==================  ==========  =====  ======================  =====================================
fakeram_256x128     256 x 128   16     slice, east/west edges  address {subband, beam}, port p in bits 32p+31..32p
fakeram7_64x256     64 x 256    1      top spine               one track per word
==================  ==========  =====  ======================  =====================================

A tracker word holds a in bits 31..0, ar in 63..32, d in 95..64 and dr in 127..96. Bits 255..128 are written as zero. The track valid bits are 64 resettable flops beside the SRAM, so a core reset invalidates every track whatever the SRAM holds.

Both macros have typical-only timing, so their arcs carry a 10% derate and every figure that rests on them is an estimate. The kit ships no model of the 64x256 and one that ORs its writes for the 256x128, so we keep our own behavioural models in ``rtl/macros``. They read the addressed word at the clock edge with ``ce_in`` high (before a write at that edge), write ``wd_in`` whole when ``we_in`` is also high, and hold ``rd_out`` otherwise.

Pipeline and latency
--------------------

Edge 0 is the capture edge of a subcarrier. A slot tick registered at edge E takes effect in the rotator and the set control at E+1, which is why the rotator reads beam b first at edge 2+b.

=====  ===============  ==============================================================
Edge   Where            Step
=====  ===============  ==============================================================
0      prc_input        input register, markers, subband, slot tick decision
1      top              tick effects (phase bases, flip)
2+b    prc_rotator      operands of beam b: field, phase from base, step and symbol
3+b    prc_rotator      cosine and sine from the table
4+b    prc_rotator      products summed in carry-save form
5+b    prc_rotator      rounded, saturated field b into the broadcast root
3      prc_rotator      control (start, subband, bank) into the broadcast root
6+b    prc_bcast        column station
5      prc_slice        S: boundary register for control, bank address for beam 0 follows
7+b    prc_slice        boundary register for field b, bank read of word {subband, b}
8+b    prc_mac_lane     lane operands (field b, weight of port p)
9+b    prc_mac_lane     partial products
10+b   prc_mac_lane     complex products
11+b   prc_mac_lane     accumulate, last at edge 18
19     prc_slice_ctrl   rounding shift
20     prc_slice_ctrl   saturation into the output register, ``ant_valid``
=====  ===============  ==============================================================

The latency is 20 cycles against the limit of 29, the same in all eight instances because every instance has the same stages. A stage added later is added on every path.

Internal interfaces
-------------------

All top units run on ``core_clk`` and gate their own clocks through ``prc_clock_gate``, except ``prc_apb_regs``, which also runs on ``apb_clk``. Their resets are synchronous and active low (``rst_n``), taken from the core reset synchronizer. Every gate enable is ORed with the reset, so a reset always gets clock edges. Pulses are registered and high for one cycle.

prc_input
~~~~~~~~~

The input register is gated on ``beam_valid``. The slot timer, the spacing counter and the symbol counters run on the free clock.

==================  ===  =====  ===========================================================
Port                Dir  Width  Use
==================  ===  =====  ===========================================================
beam_*              in   .      top ports
cfg_slot_cycles     in   20     from the committed configuration
cfg_sb_shift        in   3      from the committed configuration
sc_valid            out  1      pulse after the capture edge
sc_data             out  192    fields of the last accepted subcarrier, held
sc_sym_index        out  4      its symbol index, held
sc_subband          out  5      its subband, held
slot_tick           out  1      pulse after the tick edge
slot_count          out  32     ticks since reset
overrun_count       out  32     dropped subcarriers
==================  ===  =====  ===========================================================

prc_rotator
~~~~~~~~~~~

Holds ``base_b`` and the active ``step_b``. At ``slot_tick`` every base advances by 14 steps; at ``flip`` (which only comes with ``slot_tick``) each step loads the staged value from ``prc_weightgen``. It writes the broadcast root, which it owns as its output register.

==================  ===  =====  ===========================================================
Port                Dir  Width  Use
==================  ===  =====  ===========================================================
sc_*                in   .      from prc_input
slot_tick, flip     in   1      tick and flip pulses
staged_step         in   128    eight staged Doppler steps, beam b in bits 16b+15..16b
active_bank         in   1      bank of the active set (from prc_weightgen)
root_data           out  192    rotated fields, field b written at edge 5+b
root_start          out  1      pulse at edge 3
root_subband        out  5      with root_start
root_bank           out  1      with root_start
==================  ===  =====  ===========================================================

prc_tracker
~~~~~~~~~~~

Takes measurements, applies clears, and after each tick runs the propagation sweep and the eight predictions, during which ``meas_ready`` is low. The SRAM wrapper, the valid bits and one shared multiplier sit here. Its datapath clock is gated whenever it has neither a measurement nor tick work.

==================  ===  =====  ===========================================================
Port                Dir  Width  Use
==================  ===  =====  ===========================================================
meas_valid          in   1      top port
meas_data           in   64     top port
meas_ready          out  1      top port, ANDed outside with the reset synchronizer output
cfg_gain_angle      in   32     ka, kar
cfg_gain_doppler    in   32     kd, kdr
cfg_beam_map        in   64     BEAM_MAP1 and BEAM_MAP0
clear_valid         in   1      pulse from a commit
clear_mask          in   64     tracks to clear
slot_tick           in   1      pulse
pred_valid          out  1      one pulse per beam, beams 0 to 7 in order
pred_beam           out  3      beam
pred_enable         out  1      beam enabled and track valid
pred_psi            out  16     predicted angle
pred_step           out  16     predicted Doppler step
pred_done           out  1      pulse after the last prediction
track_valid         out  64     valid bits
meas_count          out  32     transfers
==================  ===  =====  ===========================================================

prc_weightgen
~~~~~~~~~~~~~

Owns the set control: the active bank, the completion flag and the staged steps. At a tick it flips a complete set, abandons a pass in flight, and waits for ``pred_done`` to start the next pass. A pass sends beam 0 to 7, subband 0 to 31 and port 0 to 31 in that order, one weight a cycle, and marks the set complete after its last weight has left.

==================  ===  =====  ===========================================================
Port                Dir  Width  Use
==================  ===  =====  ===========================================================
slot_tick           in   1      pulse
pred_*              in   .      from prc_tracker
cfg_squint          in   16     from the committed configuration
flip                out  1      pulse with the tick's effects (edge E+1)
active_bank         out  1      bank of the active set
staged_step         out  128    steps of the idle set
wgt_valid           out  8      one per slice
wgt_bank            out  1      idle bank
wgt_addr            out  8      {subband, beam}
wgt_port            out  2      port within the slice
wgt_data            out  32     weight
wgt_busy            out  1      a pass is running (for the slice enables)
flip_count          out  16     flips since reset
late_count          out  16     abandoned passes
==================  ===  =====  ===========================================================

prc_bcast
~~~~~~~~~

Registers the root outputs and the weight bus once more in the station of each column, drives the two slices of the column, and makes each slice's ``clk_en`` and ``rst_n`` from the station's own registers (``prc_station_control``, one instance a station, so that synthesis cannot merge the four copies). For a lone subcarrier captured at edge C, ``clk_en`` is registered high at C+1 and low at C+25, so the slice clock runs on edges C+2 to C+25 and stops five edges after the antenna word at C+20. It is also high while a weight for the slice is in flight, and after a core reset until the slice clock's last edge at E13, the thirteenth rising edge of ``core_clk`` after ``core_rst_n`` rises.

prc_apb_regs
~~~~~~~~~~~~

Holds the shadows, the commit handshake (a four-phase request and acknowledge through ``prc_sync``), and the status snapshots, which the core side captures and sends with the same handshake in the other direction. Its core side gives the committed configuration to the units and a ``clear_valid`` pulse with the clear mask.

Clocks, resets and modes
------------------------

===========  =========  ========================  ==========
Clock        Port       Functional                Scan shift
===========  =========  ========================  ==========
core_clk     core_clk   0.9042 ns (1,105.92 MHz)  10 ns
apb_clk      apb_clk    5.0 ns (200 MHz)          10 ns
===========  =========  ========================  ==========

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both, with 5% OCV. The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at 1). Only ``prc_sync`` carries signals between the domains, and every crossing is a four-phase request and acknowledge whose data is held while it crosses. These paths keep a ``set_max_delay`` of 0.9 ns with ``set_false_path -hold``, and so do the asynchronous reset inputs.

Each domain has its own reset, asserted asynchronously and released through ``prc_reset_sync``. Behind it every flop has a synchronous reset, since ASAP7's scan flops have none. The synchronized core reset drives the spine's units directly, and each column station registers its own copy of it. The station's copy resets the station's registers and opens its clock gates, and a second register in the station gives that column's two slices their ``rst_n``. One register for all four columns had to reach every station's gate enable across the spine and missed setup by 4.3 ps in the second top sign-off run. So the stations leave reset one edge after the spine and the slices two edges after it, as the slices did before, and the slice clock enable ``clk_en`` is also registered once per station.

The minimum lengths in the interface document cover these pipelines and the handshakes. Counting the first edge that sees the synchronized reset low as the first, the stations' registers are reset at the second edge and the slices' registers at the fourth, as before the change, since the pipelines delay the reset but do not shorten it. A core reset alone must also last long enough for the APB side to see it and drop a pending commit or status request. The APB side sees the reset at its second ``apb_clk`` edge and drops the request at its third, so that takes 3 ``apb_clk`` cycles (15 ns), or 4 (20 ns) when the first synchronizer stage resolves a cycle late. 32 core cycles (28.9 ns) cover that with margin, so the minimum stays at 32. An APB reset of 8 ``apb_clk`` cycles clears the request and lets the core drop its acknowledge before the APB side leaves reset.

Floorplan
---------

The slice core is sized from the 54% utilization target, counted as standard cells, taps and macros over the core area. At 25,000 cells (about 3,200 um2 with scan flops) and two banks of 16.72 x 84 um (2,809 um2 together), that is about 11,100 um2, or 112 um wide and 100 um high. The floorplan script sizes the core from the synthesized netlist. With the carry-save MAC lanes that gave a core of 106.5 x 100.4 um (die 107.6 x 101.5 um) at 54.0%, and 56.8% once routed. The banks stand against the west edge (mirrored, pins facing east) and the east edge (pins facing west), flush with the core edge so that no short rows form beside them. Data flows from the north edge (boundary registers, write assembly, bank addresses) through the four lanes between the banks to the output registers along the south edge. Signals route on M1 to M6 with pins on M5. Power uses M1 and M2 rails, M5 and M6 straps, and M6 straps as the slice's supply pins.

The top was planned at about 464 by 270 um, from four slices of 112 um and three channels of about 4 um in a row of 460 um. With the slice as built the die is 446.7 x 271.1 um, and the flow computes it from the slice's abstract. Two rows of 100 um, a spine of about 56 um and two strips of 6 um along the north and south die edges make the height. The lower row's slices are placed R0 and the upper row's MX, so every slice takes its inputs from the spine and drives its outputs at its outer edge, and pin order along the spine is the same in both rows. The channels are 4.0 um wide and hold no cells, well under the 12 um limit. The strips hold the output buffers of ``ant_*``. The spine holds from west to east the APB registers and crossings, the input stage, the tracker and its SRAM, the weight generator, the rotator with the broadcast root at the centre, and one station at the centre of each column. The top routes signals on M1 to M7 (over the slices only M7), and M8 and M9 carry power.

Clock tree and gating
---------------------

The core clock enters at the west end of the spine. Each slice has a root clock gate at its clock pin, so an idle slice stops its whole tree. The top's tree brings every top ``core_clk`` sink, the stations and the tracker SRAM included, to the slice register arrival, which is the arrival at a slice's clock pin plus the mean late arrival at the slice's registers behind that pin (257 ps at SS, written beside the slice views). The first routed tops were balanced to the views' late clock tree path instead, which is the slice's latest register, and flat timing then showed the slices' registers 10 to 37 ps ahead of the top's.

The tree builder gets leaves of at most 10 sinks within 20 um and a 45 ps slew target at SS, because leaves of up to 22 flops over 50 um left 18 clock pins at 133 ps at TT (limit 60 ps) in the second top run. Our clock-tree hook then does four things. It takes delay buffers off the chain in front of the tree builder's ungated register tree until that group is within half a buffer of the top's mean, since that chain left the reset synchronizer and 39 other port registers about 55 ps late once routed, over the port skew limit of 5% of the period. It clocks the tracker SRAM from a leaf of the tracker's register tree, because the tree builder would give it a macro tree of its own. It hangs the stations' reset and enable registers on their beam gate's clock and adds buffers in front of them until they reach the top's mean, one chain for each group of flops within 20 um of each other, since they are the only free-running flops east of the centre and the tree builder reached them through a long wire about 100 ps late. And it adds buffers in front of each slice's clock pin, slice by slice, until that slice's registers are within half a buffer of the top's mean, since the tree reaches the eight clock pins up to 29 ps apart. Gate test enables are driven by ``scan_en``.

Power and IR
------------

The top's grid is an M7, M8 and M9 mesh fed at the bumps. Each rail has a bump every 50 um in both directions, on its own M9 straps, and the VSS array is offset from the VDD array by 25 um in x and in y. A 16 um pad lands on one strap of its rail, so the IR check feeds each bump at three points along that strap, 6 um apart (``tools/bump_sources.py`` writes them into ``signoff/prc_top_bumps.toml``). M7 straps carry the current down to the slices' M6 pins and the spine's M5 and M6 straps. The 3% static drop is shared between the levels, since the two add: 0.5% for the slice's own grid, which measured 0.31%, and 2.5% for the top. For IR analysis each 256x128 adds 5 mW and the 64x256 adds 3 mW.

The grid is sized from the second top sign-off run, which measured 3.73% on VDD and 3.50% on VSS with M8 and M9 straps of 1.6 um every 25 um and M7 straps of 0.544 um every 10.8 um. The worst points lay inside slices 3 and 5, where each slice's 37 mA enters the M7 straps. The block draws about 316 mA a rail (221 mW at 0.7 V) over 0.121 mm2. M7 to M9 have about 0.4 ohm a square, so a mesh of straps of width w at pitch p (one strap of each rail a pitch) spreads the current like a sheet of 0.4 p / w ohm a square in the straps' direction. That was 6.25 ohm on M8 and M9 and 7.9 ohm on M7.

=====  ==============================  ==============================  ===================
Layer  Second run                      Now                             Sheet (ohm a square)
=====  ==============================  ==============================  ===================
M7     0.544 um every 10.8 um          0.544 um every 5.4 um           7.9 to 4.0
M8     1.6 um every 25 um              2.0 um every 10 um              6.25 to 2.0
M9     1.6 um every 25 um              2.0 um every 10 um              6.25 to 2.0
=====  ==============================  ==============================  ===================

The kit allows no M7 strap wider than 0.544 um and no M8 or M9 strap wider than 2.0 um, so the pitch closes instead. M8 and M9 carry no signals. M7 over the slices carries almost none, and in the spine the straps take a fifth of its tracks. The drop through the mesh falls with the sheet resistance, by 3.1 times on M8 and M9 and 2 times on M7. Even if the whole of the old drop fell only by 2 times, the top would come out at 1.9%, and with the M8 and M9 share falling by 3.1 times it comes out near 1.4%. That leaves 0.6 to 1.1 points of margin under the top's 2.5%. Each crossing of M8 and M9 takes a 17 by 17 array of V8 cuts at the 0.114 um pitch that the deck needs, and M6 to M7 cuts stand 0.078 um apart, so the vias add well under a millivolt. OpenROAD's own grid analysis on the placed top gives a development estimate before routing, and sign-off's IR check on the routed top gives the figure.

Idle power
----------

In an uplink slot no beam symbols arrive, but the block keeps working. The slot timer ticks, every beam's phase base advances, the tracker propagates its tracks and predicts the coming slot, and a weight pass writes 8,192 weights into the idle banks for the next slot. Measurements from the uplink estimator keep arriving throughout the slot. The slices sleep behind their root clock gates except while a weight for them is in flight. Idle standard-cell power is the average over such a slot, and it must be at most 15% of the power under the sustained workload.

The interface gives no rate for the estimator, so we derive one from the tracker. The tracker follows up to 64 aircraft, and its state keeps the angle and Doppler rates per slot, propagated once at every tick. A track is therefore kept current by one measurement per slot, and one 64-bit transfer carries exactly one measurement. With all 64 tracks in use that makes 64 measurements per slot of 552,960 cycles (0.5 ms), or 128,000 per second. Each takes the tracker at most 12 cycles, so the measurements keep it busy for about 770 of the slot's 552,960 cycles. The rate is a parameter of the check (``TARGETS_MEASUREMENTS_PER_SLOT``).

The ``idle`` case of the testbench carries this slot. It seeds all 64 tracks and runs two short slots of 10,000 cycles, so that a complete set exists, and then commits the reset slot length of 552,960 cycles during the pass of the tick at edge 20,041. That slot has a flip, its prediction and its whole pass, and 64 measurements, one per track in random order, each at a random edge within its own 1/64 of the slot (the first 600 cycles after the tick and the last 200 before the next one are left out, to keep clear of the tick's ordering rules). The next tick comes at edge 573,001, and the case then returns to short slots so that the set predicted from those measurements reaches the antenna words of a closing burst.

The check replays both levels' routed netlists in Verilator at zero delay and reports power in OpenSTA at TT with each level's extracted SPEF, the slice's once per instance. The idle window starts 50 edges before the tick and spans exactly one slot. Full load is the workload case from its first to its last antenna word of sustained input. Standard cells include the clock tree and the clock gates, and the SRAMs are reported apart. The figures of the SRAMs, and of the cells whose nets reach an SRAM pin, rest on the SRAMs' typical-only models and are estimates. The check fails when either window is missing or unreadable, or when any of the following is not met.

==================================  ===============================================================
Item                                Requirement
==================================  ===============================================================
idle window                         one slot of 552,960 cycles between two ticks, no subcarrier
measurements in the idle window     at least 64 transferred, every one offered also transferred
spread of the measurements          no stretch of more than 17,280 cycles (twice 8,640) without one
weight pass in the idle window      at least 256 bank words written in every slice
tracker in the idle window          at least one write to the tracker SRAM
annotation                          at least 95% of the pins from the simulation, in both windows
idle share                          at most 15% of the full-load standard-cell power
==================================  ===============================================================

Test
----

Full scan with clock gating. The top has 19 chains. Each slice has two chains of 913 flops, and at the top each of these 16 chains continues through the 103 spine flops nearest the slice's scan output before it reaches its ``scan_out`` port. The other spine ``core_clk`` flops form two chains of 1,016, and the ``apb_clk`` flops one chain of 454. So every ``core_clk`` chain holds 1,016 flops, and the longest chain is 3% over the mean of all 19, where the spine's two chains of 1,836 flops had set the shift time at almost twice that before. The slices' scan inputs stay on their ports, so the slices see the same inputs in functional mode as in the RTL. No chain mixes clock domains, and reset and crossing synchronizers stay out of the chains. The flow swaps flops for scan flops and stitches the chains by location. Scan ports stand in the RTL, with outputs tied low until the chains are stitched.
