Masvingo-PRC interface
======================

This document gives what is seen at the ports and registers of ``prc_top`` and of the hardened slice ``prc_slice``. A testbench and the reference model are written from it alone. Times are counted in rising edges of ``core_clk`` unless a port belongs to ``apb_clk``.

Number formats
--------------

Samples and weights are two's complement. A complex value is packed with I in the upper half and Q in the lower half.

=================  =====  ============================================
Quantity           Bits   Format
=================  =====  ============================================
beam field         24     12-bit I above 12-bit Q, integers
rotated field      24     as the beam field, saturated to +/-2047
weight             32     16-bit I above 16-bit Q, Q1.15, +/-32767
antenna sample     32     16-bit I above 16-bit Q, saturated to +/-32767
phase              16     unsigned turns, 2^16 to a full turn
angle (psi)        16     signed turns of phase step between adjacent ports
Doppler step       16     signed turns of carrier phase per OFDM symbol
=================  =====  ============================================

Saturation is symmetric everywhere: a value below the negative limit becomes the negative limit, so -2048 and -32768 never appear at an output.

Top ports
---------

Slices 0 to 3 form the lower row (west to east) and slices 4 to 7 the upper row.

=====================  ===  =====  ========  =====================================================
Port                   Dir  Width  Clock     Use
=====================  ===  =====  ========  =====================================================
core_clk               in   1      .         1,105.92 MHz core clock
core_rst_n             in   1      async     core domain reset, active low
beam_valid             in   1      core_clk  a subcarrier of eight beam fields is presented
beam_sym_start         in   1      core_clk  first subcarrier of an OFDM symbol
beam_slot_start        in   1      core_clk  first subcarrier of a slot (implies beam_sym_start)
beam_data              in   192    core_clk  beam b in bits 24b+23..24b
meas_valid             in   1      core_clk  uplink measurement offered
meas_data              in   64     core_clk  measurement, see below
meas_ready             out  1      core_clk  the tracker takes the measurement at this edge
ant_valid              out  8      core_clk  slice i has a new antenna word
ant_data               out  1024   core_clk  slice i in bits 128i+127..128i
apb_clk                in   1      .         200 MHz register clock
apb_rst_n              in   1      async     APB domain reset, active low
apb_psel               in   1      apb_clk   APB select
apb_penable            in   1      apb_clk   APB access phase
apb_pwrite             in   1      apb_clk   write
apb_paddr              in   12     apb_clk   byte address, bits 1..0 ignored
apb_pwdata             in   32     apb_clk   write data
apb_prdata             out  32     apb_clk   read data
apb_pready             out  1      apb_clk   transfer completes
apb_pslverr            out  1      apb_clk   transfer refused
scan_en                in   1      .         scan shift enable, 0 in functional mode
test_mode              in   1      .         test mode, 0 in functional mode
scan_in                in   19     .         scan chain inputs
scan_out               out  19     .         scan chain outputs
=====================  ===  =====  ========  =====================================================

Inside ``ant_data`` for slice i, antenna port p (array port 4i+p) occupies bits 128i+32p+31 down to 128i+32p.

Beam input
~~~~~~~~~~

A subcarrier is captured at a rising edge of ``core_clk`` with ``beam_valid`` high. We call that edge the capture edge. ``beam_sym_start``, ``beam_slot_start`` and ``beam_data`` are read only with ``beam_valid``. Accepted subcarriers must be at least eight edges apart. A subcarrier presented one to seven edges after the last accepted one is dropped, produces no output, changes no marker state, and counts in ``OVERRUN_COUNT``. A subcarrier presented while the core is in reset is ignored and not counted.

The subcarrier index counts accepted subcarriers within a symbol, and is 0 after a core reset. The first subcarrier after a core reset has index 0, with or without a marker. It is 0 for a subcarrier with ``beam_sym_start`` (or ``beam_slot_start``) and rises by one for each following subcarrier, stopping at 4095. Its subband is the index shifted right by ``CFG.sb_shift``, limited to 31.

Antenna output
~~~~~~~~~~~~~~

Every accepted subcarrier gives one antenna word on every slice. ``ant_valid[i]`` is high for exactly one cycle, 20 edges after the capture edge, in all eight slices at once, and ``ant_data`` for slice i changes only at that edge. The latency of 20 cycles is fixed and does not depend on configuration or traffic.

For beam b, subband k and array port n = 4i+p the slice uses the weight w(b, k, n) of the active set (see Slot timing). With the rotated field y_b, the accumulated product is::

    acc_I = sum over b of ( yI_b * wI - yQ_b * wQ )
    acc_Q = sum over b of ( yI_b * wQ + yQ_b * wI )

and the sample is ``sat32767((acc + 2^(s-1)) >>> s)`` for I and Q separately, with s = 11 + ``CFG.shift``. The accumulator is wide enough that it never wraps.

Rotator
~~~~~~~

Beam b of a subcarrier is rotated by its Doppler phase::

    phase = (base_b + sym_index * step_b) mod 2^16
    c = COS(phase),  s = SIN(phase)
    yI = sat2047((xI*c - xQ*s + 2^14) >>> 15)
    yQ = sat2047((xI*s + xQ*c + 2^14) >>> 15)

``step_b`` is the beam's Doppler step in the active set, ``base_b`` the beam's phase at the start of the current slot, and ``sym_index`` the symbol number within the slot. A subcarrier with ``beam_slot_start`` sets ``sym_index`` to 0. One with ``beam_sym_start`` alone adds one to it, modulo 16, before it is used. At every slot tick each ``base_b`` advances by ``14 * step_b`` modulo 2^16, using the step that was active in the slot that ends, and ``sym_index`` becomes 0. So the phase keeps advancing through slots that carry no beam symbols.

Sine table
~~~~~~~~~~

The phase is first rounded to 10 bits, ``i = ((phase + 32) mod 2^16) >> 6``. The quarter-wave table has 257 entries::

    T[m] = floor(32767 * sin(pi * m / 512) + 0.5),  m = 0 .. 256

so T[0] = 0, T[128] = 23170 and T[256] = 32767. With q = i >> 8 and j = i mod 256, SIN(i) is T[j], T[256-j], -T[j] and -T[256-j] for q = 0, 1, 2 and 3. COS(i) is SIN((i + 256) mod 1024). ``tools/gen_sine_table.py`` writes the table into ``rtl/prc_sine_rom.sv``.

Weights
~~~~~~~

For each beam of a set the tracker gives an angle psi_b, a Doppler step and an enable (see Tracker). For subband k (0 to 31) and array port n (0 to 31)::

    delta_b  = (psi_b * CFG.squint) >>> 16
    psi_bk   = (psi_b + (k - 16) * delta_b) mod 2^16
    phi      = (n * psi_bk) mod 2^16
    w(b,k,n) = COS(phi) - j SIN(phi)

``CFG.squint`` is signed and corrects beam squint across the carrier. A disabled beam has every weight 0 and a Doppler step of 0. Port 0 always gets 1 + j0 (0x7FFF0000) for an enabled beam.

Measurements and tracker
~~~~~~~~~~~~~~~~~~~~~~~~

A measurement transfers at an edge where ``meas_valid`` and ``meas_ready`` are both high. ``meas_valid`` may not be withdrawn before the transfer.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
15..0      angle     measured psi, signed turns
31..16     doppler   measured Doppler step, signed turns per symbol
37..32     aircraft  track number 0 to 63
63..38     .         ignored
=========  ========  ===================================================

The tracker holds, for each of 64 tracks, a valid bit and a state of four 32-bit values with 16 fraction bits below the 16-bit formats above: angle a, angle rate ar (per slot), Doppler d and Doppler rate dr. A measurement for an invalid track seeds it (a = angle << 16, d = doppler << 16, ar = dr = 0) and makes it valid. For a valid track it updates the state with the constant gains of ``GAIN_ANGLE`` and ``GAIN_DOPPLER`` (unsigned Q0.16), all modulo 2^32::

    ea = (angle - a[31:16]) mod 2^16, taken as signed
    ed = (doppler - d[31:16]) mod 2^16, taken as signed
    a  += ka * ea;   ar += kar * ea
    d  += kd * ed;   dr += kdr * ed

Every valid track is propagated at each slot tick (a += ar, d += dr). Right after that the tracker predicts the coming slot for each beam b. If ``BEAM_MAP`` enables the beam and its track is valid, psi_b = r16(a + ar) and step_b = r16(d + dr) of that track, with r16(x) = ((x + 2^15) mod 2^32) >> 16. Otherwise the beam is disabled.

Innovation gate (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 adds a gate on the innovations, so that a single outlier (a multipath reflection, say) does not pull a track. ``MEAS_GATE`` holds an angle gate ga (bits 15..0) and a Doppler gate gd (bits 31..16), unsigned, in the units of ea and ed. A measurement for a valid track is outlying when ga is not 0 and \|ea\| > ga, or gd is not 0 and \|ed\| > gd. The magnitude of ea = -32768 is 32768. A measurement for an invalid track is never gated.

Each track keeps a run of consecutive outlying measurements, 0 to 3:

=============================  ==========  ===============================  ==================================
Measurement for a valid track  Run before  State and valid bit              Run after, GATE_COUNT
=============================  ==========  ===============================  ==================================
inside the gate                any         updated as above                 0
outlying                       0 to 2      unchanged (rejected)             run + 1, bits 15..0 count it
outlying                       3           seeded as for an invalid track   0, bits 31..16 count it
=============================  ==========  ===============================  ==================================

A seed of an invalid track also sets the run to 0. The propagation at a slot tick keeps the run, and a cleared track starts again at 0 with its next seed. ``MEAS_COUNT`` counts every transfer, rejected or not. A rejected or reseeding measurement takes the same time as an update, so the bounds on ``meas_ready`` below are unchanged.

The gate is taken with the gains, at the transfer. A measurement transferred before the write to ``COMMIT`` uses the old gate and gains, and one transferred after ``COMMIT`` bit 0 reads 0 again uses the new ones. One transferred in between may use either, but its gate and gains always come from the same commit. With ``MEAS_GATE`` at 0 the block behaves exactly as release 1.0 at every port, except that 0x030 and 0x058 are defined registers.

Measurements for one track are applied in the order of transfer. A measurement transferred 16 or more edges before a slot tick is applied before that tick's propagation; one transferred after the tick is applied after the prediction; between, the order is free. ``meas_ready`` is low while the tracker works on a measurement (at most 12 cycles) and during the propagation and prediction after a tick (at most 400 cycles). It is also low for one cycle when the core takes a commit, which can add one cycle to either figure.

Slot timing and bank flips
~~~~~~~~~~~~~~~~~~~~~~~~~~

An internal slot timer keeps the slot rhythm with or without beam traffic. It restarts at every slot tick, at every accepted subcarrier with ``beam_slot_start``, and at the second edge after a core reset is released (the input stage leaves reset at the third). A slot tick happens:

- at the capture edge of a subcarrier with ``beam_slot_start`` that comes more than ``SLOT_CYCLES / 2`` (rounded down) edges after the last restart. A marker that comes earlier only realigns the timer. It sets the symbol index and the subcarrier index to 0 and changes nothing else.
- otherwise at the first edge that is at least ``SLOT_CYCLES`` edges after the last restart and at least eight edges after the capture edge of the last accepted subcarrier. Timer ticks are thus exactly ``SLOT_CYCLES`` edges apart unless a subcarrier was accepted in the seven edges before, and a ``SLOT_CYCLES`` committed below the edges already counted makes the timer tick as soon as the core takes it.

For example, with ``SLOT_CYCLES`` at 10,170 and a restart at edge R, a marker at R + 5,085 only realigns the timer and one at R + 5,086 ticks. After a core reset released between edges 0 and 1, the first timer tick comes at edge 10,172 if no subcarrier was accepted in the seven edges before it. A dropped subcarrier never holds a tick off.

A tick at edge E applies to subcarriers captured at E and later. At each tick, in this order: every ``base_b`` advances; if the idle set is complete it becomes the active set (the flip) and ``FLIP_COUNT`` counts it; the propagation and prediction run; and a pass starts to fill the idle set for the coming slot. A pass still running at a tick is abandoned, its set stays incomplete, and ``LATE_COUNT`` counts it. A set is the idle weight bank in every slice with the eight Doppler steps that belong to it, so the angle and the Doppler of one beam always come from the same prediction.

A pass writes 8,192 weights and completes between 8,192 and 9,000 cycles after its tick. After a core reset neither set is complete and all weights and steps are zero, so antenna words are zero (with ``ant_valid`` at its regular time) until the first flip.

Registers
---------

All registers are 32 bits wide at word addresses, and bits outside the listed fields read 0. ``apb_pready`` is low while the APB domain is in reset and high otherwise, so every transfer completes in its access phase. A read of an undefined address returns 0 with ``apb_pslverr``. A write to an undefined or read-only address is ignored with ``apb_pslverr``.

Configuration registers are shadows in the APB domain. Their values reach the core only through a commit, all at once in one core cycle.

=======  ==============  ====  ===========  ================================================
Offset   Name            Type  Reset        Fields
=======  ==============  ====  ===========  ================================================
0x000    ID              RO    0x50524301   design identifier
0x004    COMMIT          RW    0            write bit 0 = 1 to commit; read: bit 0 pending
0x008    STATUS          RO    .            bit 0 pending, bit 1 core in reset
0x010    SLOT_CYCLES     RW    552960       bits 19..0 slot length in core cycles (min 10,000)
0x014    CFG             RW    0x00000700   bits 3..0 shift, 10..8 sb_shift, 31..16 squint
0x018    GAIN_ANGLE      RW    0            bits 15..0 ka, 31..16 kar
0x01C    GAIN_DOPPLER    RW    0            bits 15..0 kd, 31..16 kdr
0x020    BEAM_MAP0       RW    0            beam b (0 to 3) in byte b: bit 7 enable, 5..0 track
0x024    BEAM_MAP1       RW    0            beam 4+b in byte b, as BEAM_MAP0
0x028    TRACK_CLEAR0    RW    0            tracks 31..0 to clear at the next commit
0x02C    TRACK_CLEAR1    RW    0            tracks 63..32 to clear at the next commit
0x030    MEAS_GATE       RW    0            bits 15..0 angle gate, 31..16 Doppler gate (release 1.1)
0x040    SLOT_COUNT      RO    0            slot ticks since the core reset
0x044    FLIP_COUNT      RO    0            bits 15..0 flips, 31..16 abandoned passes
0x048    MEAS_COUNT      RO    0            measurements transferred
0x04C    OVERRUN_COUNT   RO    0            subcarriers dropped for spacing
0x050    TRACK_VALID0    RO    0            valid bits of tracks 31..0
0x054    TRACK_VALID1    RO    0            valid bits of tracks 63..32
0x058    GATE_COUNT      RO    0            bits 15..0 rejected measurements, 31..16 reseeds by the gate (release 1.1)
=======  ==============  ====  ===========  ================================================

The core status registers from 0x040 to 0x058 are snapshots that the core sends across continuously. A snapshot is at most 64 ``apb_clk`` cycles old. They read 0 while the core is in reset and until its first snapshot arrives. Counters wrap, and each 16-bit field of ``FLIP_COUNT`` and ``GATE_COUNT`` wraps on its own. Release 1.0 has no ``MEAS_GATE`` or ``GATE_COUNT``, and answers 0x030 and 0x058 as undefined addresses.

Commit
~~~~~~

A write of 1 to ``COMMIT`` bit 0 starts a commit, and ``COMMIT`` bit 0 (also ``STATUS`` bit 0) reads 1 from the next transfer on, until the core has taken the values and the handshake has returned to idle, at most 40 ``apb_clk`` cycles later. Then ``TRACK_CLEAR0`` and ``TRACK_CLEAR1`` return to 0. They also return to 0 when a core reset ends the commit. The core applies the track clears between two tracker operations. A measurement that waits for the prediction after a tick may be applied before or after a clear that the core takes meanwhile, whenever it was transferred. A commit that completes 16 or more ``core_clk`` cycles before a slot tick is used by that tick's pass, and a clear by the next measurement.

These requests meet on one resource, with the outcome given:

- A write to any configuration register (0x010 to 0x030) or to ``COMMIT`` while a commit is pending is ignored with ``apb_pslverr``.
- A write to ``COMMIT`` while the core is in reset (``STATUS`` bit 1) is ignored with ``apb_pslverr``.
- A core reset while a commit is pending ends the commit with no effect in the core, since the core returns to reset values. ``COMMIT`` bit 0 falls within 40 ``apb_clk`` cycles after the core reset is seen.
- An APB reset while a commit is pending returns the shadows to their reset values. The core keeps, per register, either its old value or the committed one, and keeps running. Software commits again after an APB reset.
- ``CFG.shift`` and ``CFG.sb_shift`` are changed only while no beam symbols flow. A subcarrier in flight during such a change may use either value.

Resets
~~~~~~

Both resets are asserted asynchronously and released through a two-stage synchronizer. Each clock must run during its reset.

=============  ==========================  ===================================================
Reset          Minimum length              Effect
=============  ==========================  ===================================================
core_rst_n     32 core_clk cycles          subcarriers and weights in flight are dropped, tracks, sets, timer,
                                           phases and core configuration return to reset values
apb_rst_n      8 apb_clk cycles            shadows and APB status copies return to reset values
=============  ==========================  ===================================================

A core reset alone leaves the APB registers as they were, and ``STATUS`` bit 1 reads 1 within 4 ``apb_clk`` cycles of its assertion, until 4 ``apb_clk`` cycles after the core leaves reset. An APB reset alone leaves the core running with its committed configuration.

While ``core_rst_n`` is low, and until the third rising edge of ``core_clk`` after it rises, no subcarrier is accepted and ``meas_ready`` is low (it falls asynchronously with the reset). ``meas_ready`` rises after that third edge, so a measurement transfers at the fourth edge at the earliest. A subcarrier presented at that third edge is accepted and processed normally. The slices take their reset through a pipeline, so a word due at one of the first three edges after ``core_rst_n`` falls may still appear. At those edges ``ant_data`` may also change while ``ant_valid`` is low. From the fourth edge on, ``ant_valid`` is low and ``ant_data`` reads 0 until the first word of a subcarrier accepted after the reset. ``apb_pready`` is low while ``apb_rst_n`` is low and until the second rising edge of ``apb_clk`` after it rises, so a transfer completes at the third edge at the earliest. A transfer whose access phase waits there completes when ``apb_pready`` rises.

Slice ports
-----------

The slice is seen here in the orientation of the lower row, with the spine to the north. It is clocked by ``core_clk`` through its own root clock gate, whose enable is ``clk_en`` or not ``rst_n``. Every input but ``clk_en``, ``rst_n`` and ``scan_en`` goes straight into a register, and every output comes straight from a register.

================  ===  =====  =====  =====================================================
Port              Dir  Width  Edge   Use
================  ===  =====  =====  =====================================================
core_clk          in   1      north  clock
rst_n             in   1      north  synchronous reset, active low
clk_en            in   1      north  root clock gate enable
bcast_data        in   192    north  rotated beam fields, field b in bits 24b+23..24b
bcast_start       in   1      north  a subcarrier starts
bcast_subband     in   5      north  its subband
bcast_bank        in   1      north  its weight bank
wgt_valid         in   1      north  a weight for this slice
wgt_bank          in   1      north  bank to write
wgt_addr          in   8      north  word {subband, beam}
wgt_port          in   2      north  port within the slice
wgt_data          in   32     north  the weight
cfg_shift         in   4      north  output scaling, static while running
ant_valid         out  1      south  a new antenna word
ant_data          out  128    south  port p in bits 32p+31..32p
scan_en           in   1      north  scan shift enable
test_mode         in   1      north  test mode
scan_in           in   2      north  scan chain inputs
scan_out          out  2      north  scan chain outputs
================  ===  =====  =====  =====================================================

A slice's reset needs one edge with ``rst_n`` low, since the root gate opens on it. The first edge at which the slice reads ``rst_n`` high can take a ``bcast_start``. A ``bcast_start`` seen while ``rst_n`` is low is dropped, and a weight seen then is written into the bank but not marked as loaded.

Edges are counted at the slice from the edge S at which it registers ``bcast_start`` high, with the subband and bank. Field b of that subcarrier is on ``bcast_data`` at edge S+2+b and stays there until field b of the next subcarrier replaces it. ``ant_valid`` is high at edge S+15 for one cycle, with ``ant_data`` changed at that edge only. ``bcast_start`` comes at most once every eight edges. In the top, S is the fifth edge after the capture edge.

A weight is registered at an edge with ``wgt_valid`` high. Weights for ports 0 to 2 are held in the write assembly. A weight for port 3 writes the word {port 3, port 2, port 1, port 0} into bank ``wgt_bank`` at address ``wgt_addr``, with the last weights held for ports 0 to 2. The top sends the four ports of an address in order, and never writes the bank that a subcarrier in flight reads. A bank that has not been written since the slice's reset reads as zero weights.

``rst_n`` is registered behind the root gate, so the slice leaves reset one edge after ``rst_n`` rises. The top keeps ``clk_en`` high after a reset until every slice has left reset, and from at least two edges before S, or the first weight, until the slice has no subcarrier or weight in flight.
