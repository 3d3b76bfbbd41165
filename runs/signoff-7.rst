Sign-off run of the release tag
===============================

Run ``signoff-7`` is ``make signoff`` in a fresh clone of the tag ``v1.0``
(commit b20bee0) with an empty build folder. Since the release run
(``signoff-6``, commit 439fabc) the tag had changed only documents, run
records and one comment in the view script. It took 20.8 minutes at 8
threads and ended with exit status 0.

::

    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    GATES CHECK PASS on rtl, synth and layout
    PASS scan
    PASS known
    PASS layout
    PASS latency
    PASS gates
    5 passed, 0 failed
    check_views: passed

Every figure equals the release run's (setup +19.1 ps, hold +10.5 ps,
static drop 1.72%, power 57.0 mW, die 27,924 um^2, mutants 27 of 30), and
the record check compared them with ``runs/signoff.csv``. The DEF, LEF,
netlist, SPEF, Liberty and SDC views equal the release run's byte for
byte; the manifest names commit b20bee0.
