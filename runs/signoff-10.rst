Release 1.0 rebuilt and signed off again
========================================

Run ``signoff-10`` is ``make signoff`` in a fresh clone checked out at
commit 439fabc, the release 1.0 commit, with an empty build folder and an
empty home, beside a read-only copy of the locked limits, after release
1.1 was signed off. It shows that release 1.0 is still buildable and
still signs off with today's tools. It took 24.0 minutes at 8 threads,
beside a CI run, and ended with exit status 0.

::

    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    5 passed, 0 failed
    check_views: passed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256

The 1.0 Makefile runs the sign-off command without ``--release``, as it
did in ``signoff-6``; its record check compared the figures with the
``runs/signoff.csv`` of that commit. The views of this build equal the
1.0 release run's, which is also what the release 1.1 start checks in
every build.
