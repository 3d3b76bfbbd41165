Release 4.0 sign-off run, two 256 x 256 delay macros
=====================================================

Run ``signoff-15`` is ``make signoff`` in a fresh clone of commit 38a2371
with an empty build folder, beside a read-only copy of the locked limits,
bench and cases, at 8 threads. It built the frozen 1.0 design, the 1.1
and 1.2 ECOs and the 2.0, 3.0 and 4.0 layouts, and for each of the six
configurations in turn ran the sign-off command with ``--release``, the
project's own checks, the check of the hand-off views and the interface
figures. It started at 21:48 and ended at 23:42 with exit status 2, from
4.0's failed sign-off, before the rebuild check that closes ``make
signoff``; the same clone then ran ``make release-checks``, which ended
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
    SIGNOFF FAIL curassow_pdm-4.0 (not signed off): 27 passed; failed: power, ir, goals; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-4.0-views.sha256

Releases 1.0 to 3.0 are signed off again, with every own script passing
and views equal to their checksums. 4.0 passed 27 checks at the release
bars, among them the bench (16 of 16), gate simulation (24 of 24),
coverage (lines 99.777%, branches 99.722%), mutants (29 of 30, 18 of 20),
equivalence, slack (setup +18.0 ps, hold +9.4 ps), frozen (the 2.0
outline, ports, pins and pin order), routing, DRC, LVS and its record,
and all six own scripts; its views equal the checksums taken from the
working build. Its power, drop and goal checks failed because they cannot
run, as below, and at ``--release`` an open item fails.

The make rule of the 4.0 start floorplan named the 1.0 floorplan DEF,
which no rule makes alone; the run built it because 1.0 comes first.
Commit 6a3b927 makes the rule depend on the 1.0 floorplan stage, with no
change to any result.

Before it, 4.0's record was written by a run of its own in the working
build (``make signoff-4.0 SIGNOFF_ARGS=--record``, commit 38a2371), which
ended SIGNOFF OPEN with 26 checks passed and power, ir and goals open.

Why 4.0 is not signed off
-------------------------

The locked 4.0 limits give fixed power for three macros::

    [power.macro_mw]
    fakeram_256x128 = 2.5
    fakeram7_64x256 = 1.2
    fakeram7_256x256 = 5.0

Release 4.0 contains no ``fakeram_256x128``, and the command refuses the
entry before it measures anything::

    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

So the power check, the drop check and the power goal (``power_mw`` at
most 42.3) cannot run on 4.0. They stand in ``tb/pending`` with reasons
starting ``tool:``, and at ``--release`` nothing may be open. A
configuration cannot take the entry back, since included files add up.
The project's own check stands in (``make power-check-4.0``,
``runs/power-4.0.rst``): 40.877 mW and a drop of 1.51% (VDD) and 1.26%
(VSS). The same check on 2.0 reads 44.468 mW where sign-off read 44.321,
and 1.41 and 1.53% where it read 1.58 and 1.75%.

Two faults of the first 4.0 run were mended before this one. Shift mode
timed ``core_rst_n`` into the first stage of its synchronizer 2.2 ps short
of hold at FF, as it times ``cfg_rst_n`` in every earlier release,
and the ECO stage's reset buffer became a setting that 4.0 extends to
``core_rst_n`` (commit 554b3ce; hold then +9.4 ps). The own layout check
counted 42 of 44 copied bits because 4.0's two selects are scalar
registers; it now finds them by their synthesized names.

Before and after
----------------

Release 4.0 against release 2.0 (2.0 from this run, which equals
``signoff-14``; 4.0 from its record run on the same layout). Power and
drop of both come from the own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 4.0
   * - Setup, func at SS (ps)
     - +19.5
     - +18.0
   * - Setup, shift at SS (ps)
     - +5,169.7
     - +5,224.8
   * - Hold, func and shift at FF (ps)
     - +12.0 and +12.0
     - +12.1 and +9.4
   * - Sample input, setup and hold (ps)
     - +74.7, +19.4
     - +59.9, +25.7
   * - Sample output, setup and hold (ps)
     - +276.1, +44.1
     - +251.2, +40.5
   * - Register port in, setup and hold (ps)
     - +2,023.2, +14.2
     - +1,914.1, +14.5
   * - Register port out, setup and hold (ps)
     - +2,178.3, +53.9
     - +2,162.8, +54.8
   * - Power on the workload, own check (mW)
     - 44.468 (sign-off 44.321)
     - 40.877 (goal 42.3)
   * - Delay macros' clock events a cycle
     - 4 x 0.484
     - 2 x 0.484
   * - Static drop VDD and VSS, own check
     - 1.41%, 1.53% (sign-off 1.58%, 1.75%)
     - 1.51%, 1.26%
   * - Cells synthesized and placed
     - 40,897 and 45,423
     - 40,799 and 45,823
   * - Registers synthesized
     - 5,895
     - 5,743
   * - Clock gates
     - 8 (estimator, solver, 2 window, 4 banks)
     - 8 (estimator, solver, 2 window, 2 delay macros, first row, capture)
   * - Macros
     - 6
     - 4
   * - SLVT share of cells
     - 16.4%
     - 19.4%
   * - core_clk insertion at SS, mean and skew (ps)
     - 180.5, 31.7
     - 171.4, 13.8
   * - Delay macros' lead on the register mean at SS (ps)
     - 57.7 to 62.7
     - 62.1, 59.8
   * - Window macros' lead at SS (ps)
     - 43.9, 52.4
     - 24.1, 32.3
   * - Utilization at the floorplan and final
     - 54.5%, 58.0%
     - 54.1%, 57.8%
   * - Wire length (um)
     - 297,449
     - 283,580
   * - Sample and matrix latency (cycles)
     - 655, 140
     - 655, 140
   * - Scan chains
     - 16 core chains and the ``cfg_clk`` one
     - 16 core chains of 373 or 374 flops and 73 on ``cfg_clk``

Worst setup slack at SS in func mode by endpoint unit
(``scripts/unit_slack.py``), in ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.0
     - 4.0
   * - ``u_solver.u_jones``
     - +21.8
     - +18.0
   * - ``u_solver.u_iteration``
     - +19.8
     - +25.0
   * - ``u_derotator``
     - +19.5
     - +28.3
   * - ``u_moments``
     - +21.6
     - +30.3
   * - ``u_pilot_sums.u_stokes``
     - +22.5
     - +32.4
   * - ``u_moments.u_stokes``
     - +34.9
     - +37.1
   * - ``u_pilot_sums``
     - +32.3
     - +45.0
   * - ``u_ingress``
     - +70.6
     - +62.1
   * - ``u_solver``
     - +160.4
     - +147.6
   * - ``u_coeff``
     - +164.7
     - +151.8
   * - ``u_delay_buffer``
     - +228.7
     - +272.4
   * - ``u_delay_buffer`` macros (pins)
     - +451.0
     - +312.1
   * - window macros (pins)
     - +439.8, +476.8
     - +498.1, +496.8

Not run
-------

- The sign-off power and drop checks and the power goal of 4.0, as above.
- Scan capture, dynamic drop and current density, as in every release.
- DRC on the windows that the deck does not draw.
- The rtl check's random cycles stand where its proof does not reach, as
  in the earlier releases.
