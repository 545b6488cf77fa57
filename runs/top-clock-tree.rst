Top clock tree
==============

The first top tree (sixth placement, 7b7ffe1) was built with the stock settings and repaired in the flow mode. Two faults showed up in the functional mode at SS, and a third in our own balance report.

The repair chased the scan controls. The flow mode leaves ``scan_en`` and ``test_mode`` free, and into the ``apb_clk`` flops they fell under the 900 ps crossing bound, which counts the core clock's latency at the launch and none at the capture::

    0* | ... | -640.216 | -35944.6 | ... | 1298 | u_apb_regs/prdata\[29\]$_SDFF_PN0_/SE
    final | ... | -146.761 | ... | 140 | g_slice\[4\].u_slice/scan_en

It stopped on these after some 250 passes and left the real paths as they were. The flow mode now keeps only the hold check of the two controls, and the ``apb_clk`` chain's ports (``scan_in[18]``, ``scan_out[18]``) are timed on ``apb_clk``.

``meas_valid`` opened the tracker's datapath gate. That gate sits at the top of a subtree of four levels, so its clock pin sees the clock 235 ps before the registers that set the port budget's reference, and the enable missed setup by 193 ps::

    495.0 1108.3 v input external delay
                 1394.1 v u_tracker/u_clock_gate/u_icg/ENA (ICGx2_ASAP7_75t_R)
                 1201.2   data required time
                 -192.9   slack (VIOLATED)

The RTL was changed (939f95a). A transfer now needs only the three handshake flops, which moved to the free clock, and the measurement and gain registers, which have a small gate of their own. ``meas_valid`` no longer reaches the datapath gate.

Our report first averaged the late arrival at SS with the early arrival at FF, since the flow's session holds both corners. It now compares late arrivals at SS only, for the slices the clock pin's arrival plus the view's late clock tree path (265.6 ps). By that measure the tree builder's own balance left the top's sinks about 22 ps behind the slice registers. ``flow/top/cts.tcl`` now puts one buffer in front of each slice's clock pin, the same in all eight, which moved the slice registers by 20.8 ps.

The tracker SRAM is taken off the tree before it is built and joined to the nearest leaf of its register tree after it (33.4 um away), so it is clocked with the tracker's flops.

==================================  ====================  ====================
Figure, seventh run (4743905)       before balance        after balance
==================================  ====================  ====================
slice registers, late at SS         569.1 to 599.7 ps     595.6 to 613.9 ps
top sinks, late at SS (3,678)       571.7 to 674.6 ps     571.7 to 674.6 ps
mean, slice registers / top sinks   586.7 / 609.4 ps      607.5 / 609.5 ps
tracker SRAM                        613.3 ps              613.3 ps
==================================  ====================  ====================

After the tree and the repair (2,716 hold buffers), our own check of the functional mode, one corner per session with estimated wires, found one endpoint below zero at SS (``beam_valid`` into the input stage, -1.9 ps) and no hold miss at FF. The shift mode had no miss at either corner. These figures rest on placement estimates of the wires and are superseded by the routed run.
