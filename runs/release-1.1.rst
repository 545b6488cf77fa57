Release 1.1
===========

Release 1.1 adds the tracker's innovation gate as an ECO on release 1.0's routed top. It is commit a169c5d, whose clean ``make signoff`` gave SIGNOFF PASS for the slice, release 1.0's top and the ECO's top, with every script passing on both tops (``runs/clean-signoff.rst``). Release 1.0's RTL, scripts and database are unchanged in it.

``signoff run --release`` ran on ``signoff/prc_top_eco.toml`` against that run's build, as the last steps of the same ``make signoff`` (``make eco-release``, after ``--record`` had written the ECO's figures)::

    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads as not applicable there, since the run's clone had no locked files beside it. ``signoff lock`` in the project's own checkout passed at a169c5d. The hand-off views of the ECO's top were collected by ``make eco-handoff`` (55 files and a manifest). The run's ``prc_top-eco`` rows of ``runs/signoff.csv`` were added to the repository after it. The commits after a169c5d hold document corrections and the work toward the next release (a second ECO patch, the scan output delay step and the slice budget check), so release 1.1 is rebuilt from a169c5d.
