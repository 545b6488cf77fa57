RTL freeze
==========

The RTL is frozen at commit 939f95a. From here an RTL change needs a reason from a report, a review or a failing test, and is made as an ECO patch.

The last two changes before the freeze came from the top's runs. The tracker's multiplier was rewritten in carry-save form, because its 8x16 partial product missed placed setup by 114 ps (7b7ffe1, ``top-place.rst``). The tracker's gate enable no longer takes ``meas_valid``, because that gate sits high in the built clock tree and the enable missed setup by 193 ps (939f95a, ``top-clock-tree.rst``).

=====================================  ======================================================
Figure at the freeze                   Value
=====================================  ======================================================
slice outline (die)                    107.568 x 101.520 um
slice core                             106.488 x 100.440 um (10,695.7 um2)
slice utilization                      54.0% at the floorplan, 56.8% routed (cells, taps and banks over the core)
top die                                446.688 x 271.080 um (121,088 um2)
top core                               445.608 x 270.000 um
top utilization                        77.8% routed (cells, taps and the eight slices over the core)
spine rows                             18.0% at placement (3,950 of 21,941 um2)
channels between slices                3.984 to 4.032 um
=====================================  ======================================================

The slice figures come from slice run3 (d260f7b), whose layout also gave run5 (SIGNOFF PASS). The top figures come from the first routed top (sign-off run1, ``top-signoff-run1.rst``) and the eighth placement.
