Release 1.1 sign-off run
========================

Run ``signoff-9`` is ``make signoff`` in a fresh clone of commit 8bf2efd
with an empty build folder and an empty home, beside a read-only copy of
the locked limits. It rebuilt the 1.0 layout from commit 439fabc and
compared its views with the 1.0 release run's, synthesized the new RTL,
laid the clip count in as the functional ECO, wrote the hand-off views,
and ran the sign-off command with ``--release`` in both modes at every
corner, the project's own checks, the check of the hand-off views and the
interface figures. It took 23.3 minutes at 8 threads and ended with exit
status 0. Release 1.1 is built from this commit's inputs.

::

    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    PASS  lock         2 of 2 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 708 of 19822 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS curassow_pdm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan: every chain shifts its pattern through
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit
    GATES CHECK PASS on rtl, synth and layout
    5 passed, 0 failed
    check_views: passed

The report gives ``release: true``, and nothing was left out. The record
check compared the figures with ``runs/signoff.csv``, which ``signoff-8``
wrote. The views of this build equal those of the working build that
``signoff-8`` judged, all ten by ``scripts/view_checksums.py`` (the GDS
with its dates set to zero); their checksums are kept in
``runs/release-1.1-views.sha256`` for the start of a later ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-6`` (1.0)
     - ``signoff-9`` (1.1)
   * - verdict
     - SIGNOFF PASS, without ``--release``
     - SIGNOFF PASS, ``--release``
   * - setup slack, both modes (ps)
     - +19.1
     - +18.9
   * - hold slack, both modes (ps)
     - +10.5
     - +10.5
   * - clock skew, core_clk (ps)
     - 20.5
     - 20.5
   * - static drop, worst rail
     - 1.72% (VSS)
     - 1.73% (VSS)
   * - power (mW)
     - 57.0
     - 57.1
   * - synthesized cells
     - 40,492
     - 40,071
   * - placed cells
     - 44,454
     - 45,344 (484 spare and tie cells)
   * - utilization, final
     - 57.5%
     - 57.9%
   * - DRC violations (59 drawn windows)
     - 0
     - 0
   * - mutants, all modules and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - sample and matrix latency (cycles)
     - 655 and 140
     - 655 and 140
   * - scan chains (flops)
     - 16 of 378 or 379, 1 of 73
     - 378 to 399, 1 of 73
   * - cells added, removed, resized, moved
     - (no frozen check)
     - 1,008, 140, 0, 0
   * - nets rerouted
     - (no frozen check)
     - 1,286

Setup and hold are set by paths of the 1.0 layout in both runs; the new
logic keeps +97.5 ps (count) and +100.2 ps (read data) of setup and
+35.3 ps of hold or more (``runs/eco-1.1.rst``). The synthesized netlist
has fewer cells than 1.0's because synthesis of the changed RTL
restructured logic elsewhere; only its cones of the new and changed
registers went into the layout, and the equiv check proved the layout
equal to it.

What was not run: scan capture, dynamic drop, current density, and DRC
outside the drawn windows. The 1.0 commit's own ``make signoff`` was run
again after this run (``runs/signoff-10.rst``) and passed.
