Fifth whole sign-off run, from a clean checkout
===============================================

``make signoff`` in a fresh clone of commit e11ddaa with an empty build
folder: synthesis, the whole layout flow to GDS and the hand-off views,
the sign-off command in both modes at every corner, the project's own
checks on the final layout and netlist, the check of the hand-off views
and the interface figures. It took 25.5 minutes at 8 threads and ended
with exit status 0.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan
    PASS known
    PASS layout
    PASS latency
    PASS gates
    5 passed, 0 failed
    check_views: passed

Every figure equals the fourth run's, which was made in the working
checkout, and the record check compared them with ``runs/signoff.csv``.
The views of the clean build equal those of the working build: the DEF,
LEF, netlist, SPEF, Liberty and SDC files byte for byte, and the GDS by
KLayout's layout comparison (its structures carry their write time).

The gated clock check in this run was given the final netlist in place of
the synthesized one, since ``make signoff`` hands the final netlist to
every own check. Commit 33d431e gives it the synthesized netlist again,
and the release run (``runs/signoff-6.rst``) was made after it.
