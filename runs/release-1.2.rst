Release 1.2
===========

Release 1.2 brings three repairs to the routed top in one ECO layout, on top of release 1.1's patches, from release 1.0's routed top. The APB side's copy of the core reset no longer takes the APB reset, the first status snapshot after an APB reset is no longer as old as the reset (both in ``eco/rtl_apb_reset.patch``), and delay cells on the top's side of the slices' scan output links bring the top back inside slice constraint set version 2. It is commit e8ea048, whose clean ``make signoff`` gave SIGNOFF PASS for the slice, release 1.0's top and the ECO's top, with every script passing on both tops (``runs/clean-signoff.rst``). Release 1.0's RTL, scripts and database are unchanged in it.

``signoff run --release`` ran on ``signoff/prc_top_eco.toml`` against that run's build, as the last steps of the same ``make signoff`` (``make eco-release``, after ``--record`` had written the ECO's figures)::

    SIGNOFF PASS prc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads as not applicable there, since the run's clone had no locked files beside it. ``signoff lock`` in the project's own checkout passed at e8ea048. The hand-off views of the ECO's top were collected by ``make eco-handoff`` (55 files and a manifest). The run's ``prc_top-eco`` rows of ``runs/signoff.csv`` were added to the repository after it. Release 1.1 is rebuilt from a169c5d, and release 1.2 from e8ea048.
