Flat timing after the constraint revision
=========================================

Flat timing ran in the clean ``make signoff`` at d0cfb2a, on both sign-off runs' netlists and SPEF (the top, and the slice hardened with constraint set version 2), in both modes at SS and FF. It passed in every session with no violation and every driver annotated::

    session    setup ps   viol   hold ps   viol
    func_SS         5.4      0      19.8      0
    func_FF       146.6      0       7.3      0
    shift_SS      464.7      0      19.8      0
    shift_FF      617.1      0       7.3      0

The per-instance table is in ``runs/flat/after_flat_slack.csv`` and ``runs/flat/after_flat_summary.txt``, in the same form as the before table beside it (written by ``flow/flat/flat_summary.py``). The least slack of each slice port group over all eight instances, both modes and both corners:

=========  ==============  ==============  =============  =============  ==================
Group      setup before    setup after     hold before    hold after     least hold after
=========  ==============  ==============  =============  =============  ==================
rst_n      21.6            208.7           127.2          59.4           g_slice[7], FF
clk_en     26.2            193.3           269.1          206.2          g_slice[6], FF
bcast      179.1           329.1           85.0           76.8           g_slice[6], FF
wgt        207.9           356.5           75.1           56.1           g_slice[3], FF
cfg_shift  79.1            244.7           98.8           79.8           g_slice[4], FF
scan_in    162.5           104.4           26.3           53.0           g_slice[7], FF
ant        271.3           256.9           45.6           57.1           g_slice[5], FF
scan_out   356.5           547.5           66.1           7.3            g_slice[4], FF
=========  ==============  ==============  =============  =============  ==================

Figures are in ps. Before is the first flat run (top run2, slice run5, version 1); after is d0cfb2a. The reset and enable now start at each column's station, so their setup margin grew from about 20 ps to about 200 ps in the far instances. The scan outputs lost hold margin because each slice chain now continues into the spine's tail flops close to the slice's edge, where the first run ended the chain at a port. Their 7.3 ps at FF is the least hold slack of the flat run.
