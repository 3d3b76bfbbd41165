Release run of commit eeb293f on the 2.0 GHz machine
====================================================

Run ``signoff-21`` is ``make signoff`` in a fresh clone of commit eeb293f
with an empty build folder and an empty home, beside a read-only copy of
the locked limits, bench and cases, at 8 threads, on a 15-core 2.0 GHz
Xeon machine with 47 GB. Commit eeb293f differs from 7519911
(``signoff-20``) only in documents. The run built the frozen 1.0 design,
the 1.1 and 1.2 ECOs and the 2.0, 3.0, 4.0, 5.0 and 6.0 layouts, and for
each of the eight configurations in turn ran the sign-off command with
``--release``, the project's own checks, the check of the hand-off views
and the interface figures, and closed with the rebuild check of every
release. It started at 10:39 and ended at 15:34 (295 minutes) with exit
status 0. For its first 40 minutes CI ran beside it in a clone of the
same commit.

::

    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-3.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-4.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-5.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curassow_pdm-6.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    (own checks: 5 passed, 0 failed for 1.0 to 1.2; 6 passed, 0 failed for 2.0 to 6.0;
     check_views: passed for all eight)
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-4.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-5.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-6.0-views.sha256

Every layout rebuilt on this machine equal to its checksums, so the
figures of ``signoff-20`` stand. The 3.0 figures of this run are those of
``signoff-20``: setup +15.223 ps and hold +8.109 ps at 800 ps, 48.509 mW,
6,624.5 um2 of cells, sample inputs +70.3 ps at 520 ps and hold +11.8 ps
at FF, final utilization 58.0%.

Not run
-------

- The same items as in ``signoff-20``: scan capture, dynamic drop and
  current density; DRC on the windows that the deck does not draw; the
  rtl check's random cycles where its proof does not reach; SRAM power
  and drop rest on typical-only views.
- ``make interfaces-3.0 SAMPLE_IN_DELAY=578`` is not part of the run; the
  578 ps figure comes from the working build of 6110fdf, whose 3.0 views
  equal this run's.
