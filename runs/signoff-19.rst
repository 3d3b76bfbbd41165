Release run of the solver start
===============================

Run ``signoff-19`` is ``make signoff`` in a fresh clone of commit 76f951d
with an empty build folder and an empty home, beside a read-only copy of
the locked limits, bench and cases, at 8 threads. It built the frozen 1.0
design, the 1.1 and 1.2 ECOs and the 2.0, 3.0, 4.0, 5.0 and 6.0 layouts,
and for each of the eight configurations in turn ran the sign-off command
with ``--release``, the project's own checks, the check of the hand-off
views and the interface figures, and closed with the rebuild check of
every release. It started at 03:04 and ended at 06:00 (176 minutes)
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

Releases 3.0 and 6.0 carry the solver start (``runs/solver-start.rst``);
the other six are unchanged and rebuilt equal to their checksums. The
views of 3.0 and 6.0 equal the checksums taken in the working build at
commits 9d7af4f and 2dd1cce, and their figures equal those of their
record runs (``rev30-7`` and ``rev60-3`` in ``runs.csv``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 3.0 (``signoff-14``)
     - 3.0 now
     - 6.0 (``signoff-18``)
     - 6.0 now
   * - checks passed
     - 30
     - 30
     - 30
     - 30
   * - setup, hold (ps)
     - +16.7, +8.9
     - +17.1, +9.5
     - +18.3, +5.2
     - +19.9, +6.0
   * - cell area (um2)
     - 6,708.0
     - 6,606.3
     - 6,373.1
     - 6,392.8
   * - power on the workload (mW)
     - 48.612
     - 48.519
     - 39.716
     - 39.699
   * - static drop, worst rail
     - 1.68%
     - 1.94%
     - 1.11%
     - 1.34%
   * - bench, gate simulation
     - 16, 24
     - 16, 24
     - 16, 24
     - 16, 24
   * - lines, branches covered
     - 99.778%, 99.727%
     - 99.780%, 99.730%
     - 99.789%, 99.733%
     - 99.791%, 99.736%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Both meet their goals: 3.0 its power of at most 57.1 mW, 6.0 its power of
at most 41.0 mW, its cells of at most 6,500 um2 and its die of at most
25,200 um2 (24,499). Latencies are 655 and 140 on the bench, the RTL and
the final netlist of each. The own checks passed on all eight: scan,
known outputs, layout, latency, gated clocks and, from 2.0 on, macro
clocks.

Not run
-------

- Scan capture, dynamic drop and current density, as in every release.
- DRC on the windows that the deck does not draw.
- The rtl check's random cycles stand where its proof does not reach, as
  in the earlier releases.
- Power and drop of the SRAMs rest on their typical-only views and the
  fixed figures of the limits.
- The 3.0 proof against 2.0 with the solver start patch
  (``make -f ci.mk equivalence-3.0``) and the 6.0 floorplan check ran in
  the working build and in CI, not in this run.
