Release 1.0
===========

Release 1.0 is commit d0cfb2a, whose clean ``make signoff`` gave SIGNOFF PASS at both levels (``runs/clean-signoff.rst``). The commits after it up to the release change only documents, run records, ``runs/signoff.csv`` (the figures of that run) and ``signoff/pending``, which it left empty.

``signoff run --release`` ran on each level against that run's build, with the repository at 6384e30::

    SIGNOFF PASS prc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads as not applicable there, since the run's clone had no locked files beside it. ``signoff lock`` in the project's own checkout passed (0 of 2 locked files missing or changed).

The hand-off views are built by ``make handoff`` from those databases (55 files and a manifest of sources and checksums in the clean run). CI on a fresh clone of 6384e30 with an empty HOME: 16 passed, 0 failed.
