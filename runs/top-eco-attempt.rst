Top ECO stage, first attempts
=============================

``flow/top/eco.tcl`` (``make top-eco``) works on the routed top of run2. It reads the final report's extraction for both corners, removes the fill, and starts an incremental global route. It splits every clock leaf whose worst sink is over 50 ps at SS: the sinks beyond the median, along the longer side of their box, move to a copy of the leaf's buffer that is driven from the same net and placed at their centre. Then it repairs slew (10% margin), setup (5 ps) and hold (5 ps), legalizes with every untouched cell locked, takes the wires off each net whose pins changed or moved, and routes again. The result would be the flow variant ``eco``, whose final report and GDS the stock steps write.

It found 18 leaves to split, the same in every attempt, among them::

    eco: clknet_2_2_0_u_bcast/g_station[0].weight_clk split ...
    eco: clknet_leaf_18_u_tracker\/datapath_clk split, 11 of 22 sinks to clkbuf_leaf_18_u_tracker\/datapath_clk_split
    eco: 18 clock leaves split at 50 ps

==========  ====================================================  ==============================================
Attempt     Change                                                Outcome
==========  ====================================================  ==============================================
1           first version                                         stopped: a net looked up by its STA name
2           nets taken as database objects                        556 nets to route again; DRT-1231 on u_tracker/partial_carry[12]$_DFFE_PP_/SE
3           untouched cells locked around legalization            134 nets; the same DRT-1231
4           flops and clock gates set dont_touch                  stopped: RSZ-3006, no buffer may go in front of a dont_touch pin
5           flops and gates barred from resizing (set_dont_use)   the same DRT-1231; after it the wires of the 64 nets within 1.5 um of that pin were taken off, and routing went on
==========  ====================================================  ==============================================

The flop whose SE pin lost its access is unchanged in the ECO, and so are its neighbours, so the wires kept from the first routing must cover its access points. In attempt 5 the router then needed its full passes over the die, at about six minutes each: 1,575, 300, 2,076, 593, and then 289 in three passes in a row. It was stopped there, since it no longer converged. No ECO database was written, and sign-off still judges run2.

Next: take the wires off every net within a wider box around each new or moved cell before routing, or keep the guides and route every net again, which the tool notes report as about 20 minutes on a block of this size.

Threshold-swap stage on the clean run at 155622c
------------------------------------------------

The stage was rewritten to swap LVT cells on failing setup paths to SLVT only, which changes no outline or pin and so needs no routing. Its first run on a routed top read sign-off's SPEF of the clean run at 155622c, found no path under its 5 ps margin, and changed nothing. The stock final report and the GDS merge then ran on the ``eco`` variant::

    [INFO FLW-0974] eco: slow corner parasitics from .../build/signoff/prc_top/parasitics/SS.spef
    worst slack max 6.76
    worst slack min 11.17
    [INFO FLW-0977] eco: 0 cells swapped, no cell added or moved

Sign-off was not run on that variant, since it equals the base layout. A swap that does happen on a later layout is still unproven at sign-off.
