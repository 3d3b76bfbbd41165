Second whole sign-off run
=========================

``signoff run signoff/curassow_pdm.toml --record`` on the routed layout of
RTL 4599adb with flow 07b3307: the denser power grid, the window macros on
the estimator's gated clock, and the register copies after placement. It
ended SIGNOFF FAIL with 26 checks passed, one failed (electrical) and one
open (mutants, in the pending list).

::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 705 of 19702 compare points rest on 20000 random cycles
                  (u_derotator.g_lane[0].rounded[0][0] ... and 702 more)
    PASS  ir           2 of 2 items passed
    PASS  crossings    5 of 5 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   fail slew/func/SS: 36 pins over; worst u_coeff.coef_b[13]$_DFFE_PP__copy4/SE 0.3468 ns (at most 0.32)
                       fail slew/shift/SS: the same 36 pins
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack (ps)
     - +23.2
     - +29.7
   * - hold slack (ps)
     - +8.6
     - +9.0
   * - static drop VDD / VSS
     - 5.44% / 5.95%
     - passes 3% (1.51% / 1.61% in the grid record)
   * - power (mW)
     - 56.5
     - 57.2
   * - cell area (um2)
     - 6,415
     - 6,517

The electrical miss comes from the copy stage, which hung the copies' scan
enables on their originals' scan-enable nets, so a few leaf nets drive many
far-apart pins. The rtl check's undecided points are the derotator's
rounded sums, which the proof does not decide and 20,000 random cycles
cover, as the check allows.
