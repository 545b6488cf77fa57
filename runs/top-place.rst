Top placement
=============

The top was synthesized with the slice as a black box and placed between eight slice abstracts (R0 in the lower row, MX in the upper), with the spine, 4 um channels and 6 um output strips of the floorplan. Timing is at SS in the sign-off functional mode, with the slice's Liberty views.

The first placement used views written from the slice's placed database, so the slice clock arrival in them (403 ps) came from an unbuilt tree, and it missed by 332 ps::

    meas_valid -> u_tracker/meas_count                -332 ps
    u_rotator internal (248 endpoints)                 down to -177 ps
    scan_in (east edge) -> slices 0 and 4, func mode   about -319 ps
    cfg_shift -> slices 3 and 7                        about -92 ps

Its own logic came to about 34,000 cells after synthesis, over the specification's ceiling of 30,000, and the rotator alone to 12,300. We made four changes. The tracker counts a transfer a cycle late, so ``meas_valid`` no longer reaches a 32-bit adder. The rotator was rebuilt with Booth digits at the table stage and carry-save products, which took it from 13,970 to about 8,300 cells and from -13.7 to +162 ps when synthesized alone. The scan ports got a 100 ps functional budget, since the tester holds them. The slice views now come from the routed slice (run1), whose tree gives a clock arrival of 271 ps.

The second placement then missed by 78 ps on 39 endpoints: 31 in the tracker (the three-input 32-bit add of a product term into the state word, -78.3 ps) and 8 in the rotator (-34.3 ps). The tracker now registers each term's sum a cycle ahead of the state word, and its multiply state runs one cycle longer.

=====================  ================  ================  ================  ================  ================  ================
Figure                 first             second            third             fourth            fifth             sixth
=====================  ================  ================  ================  ================  ================  ================
commit                 355b11a           cc2fb70           5ea651a           d260f7b           066f698           7b7ffe1         
slice views from       3_place           run1 6_final      run1 6_final      run3 6_final      run3 6_final      run3 6_final
WNS / TNS (ps)         -331.8 / -19,600  -78.3 / -1,301    -34.0 / -166      -153.1 / -1,713   -114.1 / -870     -37.8 / -71.9
own cells, synthesis   about 34,000      28,393            28,796            28,796            28,796            28,608
own cells, placed      36,137            28,991            29,680            29,504            .                 28,772
spine utilization      18.4%             15.7%             16.0%             18.3%             .                 18.0%
=====================  ================  ================  ================  ================  ================  ================

The third placement meets the trial's bound of 45 ps, with the rotator's sum stage the worst (-34.0 ps). The fourth placement used the views of the narrower slice with carry-save lanes (107.6 x 101.5 um), so the die shrank to about 447 um wide and the spine lost 13% of its rows. The top's own RTL was the same as in the third. It missed by 153 ps on 20 tracker endpoints, all in the stage that forms a 16x8 partial product of gain and innovation, where placement left a NOR2x1 driving 17 fF with a 213 ps slew. The top flow runs no timing repair before placement, while the slice flow does (at the floorplan), so such a gate is only sized by the repair after the clock tree. The fifth run added the same floorplan repair to the top, with a 50 ps margin (``flow/top/floorplan_repair.tcl``). The NOR2x1 was sized up, and the miss fell to 114 ps (TNS -870 ps). What remains is the stage itself: the 8x16 product of a gain byte and the innovation into ``partial_low`` is 25 gates deep (956 ps arrival against 842 ps required), because Yosys maps it as a plain array without ABC. It needs the carry-save treatment that the rotator and the MAC lanes got, or a second cycle, which the tracker can afford (an update holds ``meas_ready`` low 11 of its allowed 12 cycles). In the third run the die was 508.0 x 271.1 um, because the slice came out at 122.9 x 101.5 um against the planned 112 x 100. The floorplan check is clean (channels 4.008 um, spine 56.04 um, strips 6.0 um).

For the sixth run the tracker's multiplier was rewritten in carry-save form. The whole 16x16 product of gain and innovation is formed as sixteen rows, one for each gain bit, with the sign bit of each row inverted in place of its sign extension and one constant row that takes the inversions back. Six levels of 3:2 compressors reduce them to a sum and a carry, which are registered, and the next stage adds the two, as it added the two byte products before. The pipeline and the update's cycle count are unchanged, and the bench passes. The tracker no longer appears among the failing paths. The worst path is now the rotator's phase index stage (-37.8 ps, three endpoints below zero, TNS -71.9 ps), which meets the trial's bound of 45 ps::

    Startpoint: u_rotator/beam_1[1]$_DFF_P_
    Endpoint: u_rotator/phase_index_2[9]$_DFF_P_
    core_clk worst slack (ps)    -37.8
    top cells                    28772 (4166 flops, 3298 buffers)
    spine                        27740 cells, 3953.6 of 21940.8 um2 rows, 18.0% (macros 1556.1 um2)

Not checked yet: the top's clock tree, which must bring every top sink to the slice register arrival, and hold at FF. The spine's logic packs into its west half, so the stations of columns 2 and 3 do not sit at their column centres.
