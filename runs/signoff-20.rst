Release run of the 3.0 lane-select copies on port buffers of their own
======================================================================

Run ``signoff-20`` is ``make signoff`` in a fresh clone of commit 7519911
with an empty build folder and an empty home, beside a read-only copy of
the locked limits, bench and cases, at 8 threads. It built the frozen 1.0
design, the 1.1 and 1.2 ECOs and the 2.0, 3.0, 4.0, 5.0 and 6.0 layouts,
and for each of the eight configurations in turn ran the sign-off command
with ``--release``, the project's own checks, the check of the hand-off
views and the interface figures, and closed with the rebuild check of
every release. It started at 07:47 and ended at 10:22 (155 minutes)
with exit status 0.

::

    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    5 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    5 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    5 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-3.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-4.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-5.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-6.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-4.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-5.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-6.0-views.sha256

Release 3.0 is laid out anew with each lane-select copy on a port buffer
of its own (``runs/west-inputs-3.0.rst``). The flow change is taken only
by 3.0, and the other seven rebuilt equal to their checksums. The 3.0
views equal the checksums taken in the working build at commit 6110fdf,
and its figures equal those of its record run (``rev30-9`` in
``runs.csv``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, 3.0
     - ``signoff-19``
     - ``signoff-20``
   * - checks passed
     - 30
     - 30
   * - setup, hold at 800 ps (ps)
     - +17.1, +9.5
     - +15.2, +8.1
   * - sample inputs, setup at 520 ps, hold (ps)
     - +29.9, +22.8
     - +70.3, +11.8
   * - sample inputs, setup at 578 ps (ps)
     - -28.1
     - +12.3
   * - cell area (um2)
     - 6,606.3
     - 6,624.5
   * - power on the workload (mW)
     - 48.519
     - 48.509
   * - static drop, worst rail
     - 1.94% (VDD)
     - 1.88% (VSS)
   * - bench, gate simulation
     - 16, 24
     - 16, 24
   * - lines, branches covered
     - 99.780%, 99.730%
     - 99.780%, 99.730%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The sample input figures come from the interface report of this run
(520 ps) and from ``make interfaces-3.0 SAMPLE_IN_DELAY=578`` on the
working build of the same layout (578 ps), which this run does not make.
3.0 meets its power goal of at most 57.1 mW. Latencies are 655 and 140 on
the bench, the RTL and the final netlist. The own checks passed on all
eight: scan, known outputs, layout (lane-select copies of at most 23
sinks), latency, gated clocks and, from 2.0 on, macro clocks.

Not run
-------

- Scan capture, dynamic drop and current density, as in every release.
- DRC on the windows that the deck does not draw.
- The rtl check's random cycles stand where its proof does not reach, as
  in the earlier releases.
- Power and drop of the SRAMs rest on their typical-only views and the
  fixed figures of the limits.
- The 3.0 proof against 2.0 with the solver start patch and the 6.0
  floorplan check ran in earlier working builds and in CI, not in this
  run; the 3.0 RTL did not change.
