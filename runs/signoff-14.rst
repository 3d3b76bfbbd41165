Release 3.0 sign-off run with the clips case for 800 ps
=======================================================

Run ``signoff-14`` is ``make signoff`` in a fresh clone of commit 79f7119
with an empty build folder, beside a read-only copy of the locked limits,
bench and cases, at 8 threads. It built the frozen 1.0 design from the
tree, the 1.1 and 1.2 ECOs, the 2.0 layout and the 3.0 layout as in
``signoff-13``, applied 3.0's RTL patch and, new in this commit, its test
patch (``eco/3.0/tests.patch``: the clips case's generator and generated
files) to a copy of the 2.0 sources, and wrote each release's hand-off
views. For each release in turn it ran the sign-off command with
``--release`` on that release's configuration, the project's own checks,
the check of its hand-off views and its interface figures. It started at
09:32 and ended at 12:05 with exit status 0; the same clone then ran
``make release-1.0 release-1.1 release-1.2 release-2.0 release-3.0`` on
that build, which ended with exit status 0.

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
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256

Every report gives ``release: true`` and an empty ``not_run``. The 3.0
views equal the checksums that ``signoff-13`` kept, so the 3.0 layout is
that of ``signoff-13`` and no new checksums were taken.

The lines of the 3.0 configuration (times are seconds from the run's
start)::

    PASS  bench        16 of 16 items passed, 534 s
    PASS  coverage     3 of 3 items passed, 636 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  gatesim      24 of 24 items passed, 887 s
    PASS  mutants      2 of 2 items passed, 1196 s
            note: survivor 2 (all): pdm_cordic.sv:138: u_solver.u_jones.u_cordic.negate_yx stuck at 0
                  in '2'b00: signed_sum = plus_plus;', in the logic of u_solver.u_jones.u_cordic.y_load
                  ($logic_not, pin A, bit 1 of 2)
            note: survivor 19 (all): pdm_sram_256x128.sv:28: u_delay_buffer.bank_write[3] stuck at 1
            note: survivor 27 (all): pdm_pilot_sums.sv:127: bit 0 of a constant inverted in 'if (!rst_n || freeze) begin'
            note: survivor 104 (control): pdm_solver_jones.sv:159: '!cancel' stuck at 1 in 'active && !cancel'
            note: survivor 106 (control): pdm_solver.sv:96: u_reg_port.u_request_sync.rst_n stuck at 1
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 692 of 19774 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    scan: every chain shifts its pattern through
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit
    GATES CHECK PASS on rtl, synth and layout
    MACRO CLOCKS CHECK PASS on rtl synth layout

The coverage items read: lines 99.778 % (at least 90), 898 of 900, not
``pdm_clip_count.sv`` lines 27 and 28; branches 99.727 % (at least 90),
365 of 366, not the ``if`` of line 27; no pragma switches coverage off.
The mutant items read: all 90 % (at least 85), 27 of 30 caught, 0 others
proved equivalent; control 90 % (at least 70), 18 of 20 caught, 0 others
proved equivalent.

Not run, skipped or left open
-----------------------------

- Nothing stands in ``tb/pending``; no item of any configuration was open
  or waived.
- Not applicable, as the command reports: antenna, rebuilt, levels and
  faults for 1.1 to 3.0, and frozen as well for 1.0.
- The rtl check of 3.0 is not a full proof: 692 of 19,774 compare points
  (the derotator's rounded sums) rest on 20,000 random cycles, where
  ``signoff-13`` gave 478 on the same netlist.
- DRC ran on 59 of the die's 294 windows, as the command draws them.
- Mutant 2 survives. That it changes no signal is the argument in the
  verification document, Release 3.0, read from the netlist that the
  check simulates; it was not proved, and the check counts it as a
  survivor. Mutants 19, 27, 104 and 106 are 2.0's survivors in 3.0's
  draw, with the arguments given there for 2.0.
- The clips case holds its guards by construction at 800 and 889 ps
  only (``runs/clips-3.0.rst``); the bench runs it at 800 ps here.
- Not run: scan capture, dynamic drop, current density, and timing with a
  parent or with the sixteen copies together.

CI
--

CI (``.ci/run`` with an empty home) then ran in a clone of commit
6cc0572, which adds this record, taken without history (``git clone
--depth 1``). It passed its six steps in 44.7 minutes; the 3.0 sign-off
steps on the RTL (design, bench, coverage, mutants, with the test patch)
gave SIGNOFF PARTIAL with four passed, which CI now takes only with no
item open::

    PASS model          411 s
    PASS signoff        470 s
    PASS place          244 s
    PASS equivalence    131 s
    PASS early          155 s
    PASS releases      1260 s
    6 passed, 0 failed
    equivalence-3.0: 1289 points proved, 179 outputs and 1086 macro pins, stores 5965 and 5850
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256

Before and after
----------------

Release 3.0 against ``signoff-13``, the same layout (equal views) with
the old clips case. Layout figures of both runs are equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0: ``signoff-13`` (commit 21e8a5a)
     - 3.0: ``signoff-14`` (commit 79f7119)
   * - verdict at ``--release``
     - SIGNOFF FAIL, 26 passed; failed: bench, coverage, mutants, gatesim
     - SIGNOFF PASS, 30 passed
   * - bench at 800 ps
     - 15 of 16; clips fails at 211.846 ns (guard of sub-block 1 phase 32)
     - 16 of 16
   * - gate simulation, synthesized and final netlists
     - 22 of 24; clips fails on both
     - 24 of 24
   * - line coverage (2.0 in ``signoff-12``: 99.776 %, 890 of 892)
     - not measured (stopped at clips)
     - 99.778 %, 898 of 900
   * - branch coverage (2.0: 99.721 %, 357 of 358)
     - not measured
     - 99.727 %, 365 of 366
   * - mutants, all modules (2.0: 28 of 30)
     - not measured
     - 27 of 30 (90 %)
   * - mutants, control logic (2.0: 18 of 20)
     - not measured
     - 18 of 20 (90 %)
   * - clips case: lines, checked lines
     - 5,856, 5,101
     - 7,072, 6,317
   * - setup, hold slack (ps)
     - +16.7 of 800, +8.9
     - +16.7 of 800, +8.9
   * - power on the workload (mW), IR drop
     - 48.612, 1.68 %
     - 48.612, 1.68 %
   * - sample and matrix latency (cycles)
     - 655, 140
     - 655, 140
   * - rtl check points on random cycles
     - 478 of 19,774
     - 692 of 19,774
   * - own checks, views
     - 6 of 6, views passed
     - 6 of 6, views passed, equal to the 3.0 checksums

The case's own counts before and after the test patch, and the runs at
every ``cfg_clk`` phase, are in ``runs/clips-3.0.rst``. Releases 1.0 to
2.0 give setup +19.1, +18.9, +18.9
and +19.5 ps, hold +10.5, +10.5, +10.5 and +12.0 ps, power 57.044,
57.147, 57.149 and 44.321 mW.
