Solver start of releases 3.0 and 6.0
====================================

Releases 3.0 and 6.0 start each solve's power iteration from the
warm-start normal with 16 added to n3, n2 and n1 in turn (Solver, step 3,
of the specification). This note gives the fault, the change, the runs
that show the old design failing and the new one passing, and the new
layouts against the signed-off ones. Figures come from the working build
at commits 7f87978 (6.0) and 9d7af4f (3.0) and from the record runs named
in ``runs.csv``, unless a row names the release run.

Fault
-----

After a core reset, take noise-free DP-QPSK of +-55 per part through
J = [[1, j], [j, 1]] / sqrt 2, a rotation of 90 degrees about S2. Every
part arrives as 0 or +-78 and every Stokes vector has s3 = 0, so the
normal is [0, 0, 1], and c13 = c23 = 0. Then B13 = B23 = 0, and from the
reset normal [8192, 0, 0] every product B v keeps n2 = n3 = 0. The
iteration settles on [1, 0, 0], an eigenvector of B but not that of its
largest eigenvalue, and the block applies the identity for as long as the
stream runs. The model does the same, so the bench could not see it. On
the 6.0 RTL the result set read at sub-block 6 after the reset is::

    NORMAL_XY 00002764  NORMAL_Z 00000000  RETARDER 00000000
    MATRIX_A  00000100  MATRIX_B 00000000

With 0.1 LSB of noise before the rounding, the normal wanders within the
S1-S2 plane instead ([929, -13300, 0] after 60 sub-blocks in one run of
the model by hand); with 0.2 LSB the noise alone gives the start a part
along the normal.

Change
------

``pdm_solver`` keeps a two-bit count of started solves, stepped by
``solve_start`` as the STATUS solve count is, and adds 16 to one
component of the warm start on its way into the iteration's start
register: n3 for the first solve after reset, then n2, n1, n3 and so on.
The warm-start register itself keeps the signed normal of step 4. The
normal has a component on at least one axis, so among any three solves in
a row one starts with a part along it. Against a converged warm start the
added part is at most 16 against at least 2^13, and eight iterations
shrink it by (l2 / l1)^8: 1/256 for clean DP-QPSK and 0.036 for clean
16-QAM. No stage, budget or latency changes. The same patch
(``eco/6.0/rtl.patch``) applies to the 5.0 sources for 6.0 and after
3.0's own patch for 3.0. The test patches (``eco/6.0/tests.patch``,
``eco/3.0/solver_tests.patch``) carry the model's change.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before the change
     - After the change
   * - model check ``test_normal_across_the_reset_normal_is_found``
     - fails, 10,240 of 10,240 lane samples differ from the sent pairs
     - passes (29 model checks in each release's copy)
   * - bench ``+case=swap`` (second segment: the clean stream after a
       core reset), on the RTL
     - fails with 5,125 errors; outputs equal inputs
     - passes, in the sign-off bench check of both releases
   * - all twelve bench runs with the cases generated again
     - 11 of 12 fail on 6.0, 12 of 12 on 3.0
     - 12 of 12 pass
   * - solver unit bench, 4,000 solves, free and gated clock
     - every solve fails (8,000 mismatches)
     - 0 mismatches
   * - ``make equivalence-3.0``: 3.0 RTL against 2.0 RTL with the same
       patch
     - (3.0 against 2.0 before)
     - equivalent, 1,289 points proved

Layouts
-------

6.0 is synthesized anew from its sources at high effort from four builds,
as 5.0 was, and laid out by the unchanged 6.0 flow. The outline, pins and
macro places are those of the signed-off layout.

3.0 was synthesized anew in one build first, as before. Its cells started
the 2.0 outline at 54.8% against 54 +-0.5%, and the own layout check
failed. 3.0 now takes 5.0's synthesis at high effort from four builds,
which starts the outline at 54.2%. That netlist builds the pilot lane
select as one level of 67 gates and the bank read select as one of 133,
and the first layout with it failed the own check on copies of 67 and 133
sinks, so the 3.0 flow now copies both as the coefficients are (3 and 5
flops of at most 27 sinks).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 6.0 signed off
     - 6.0 now
     - 3.0 signed off
     - 3.0 now
   * - cells synthesized
     - 39,695
     - 39,648
     - 40,952
     - 39,887
   * - utilization at the floorplan
     - 54.4%
     - 54.3%
     - 54.5%
     - 54.2%
   * - setup, hold (ps)
     - +18.3, +5.2
     - +19.9, +6.0
     - +16.7, +8.9
     - +17.1, +9.5
   * - cell area (um2)
     - 6,373.1
     - 6,392.8
     - 6,708.0
     - 6,606.3
   * - power on the workload (mW)
     - 39.716
     - 39.699
     - 48.612
     - 48.519
   * - static drop VDD, VSS
     - 1.11%, 1.10%
     - 1.12%, 1.34%
     - 1.68%, 1.65%
     - 1.94%, 1.88%
   * - SLVT share
     - 26.0%
     - 26.0%
     - 26.0%
     - 26.0%
   * - wire (um)
     - 268,595
     - 271,860
     - 296,973
     - 290,225

The mutation check draws anew on the changed RTL. On 6.0 it leaves 11,
16, 107, 109 and 110 (28 of 30, 17 of 20 in control), on 3.0 2, 19, 27,
105 and 107 (27 of 30, 18 of 20). 6.0's 11, 16 and 109 are the window
path's three, which ``make window-equivalence-5.0-mutants`` catches. 6.0's
107 and 3.0's 105 are the Jones stage's cancel term stuck off, and 6.0's
110 and 3.0's 107 the lost reset of the solver's result pulses: the kinds
numbered 104 and 106 in the verification notes, which reach no port. A
run by hand on scratch copies of both releases found every result pulse,
result and warm-start write of the twelve bench runs equal with and
without each of the two, and the solver unit bench passes both; a copy
whose freeze does not clear the Jones stage's active flag fails the
freeze run with 1,465 errors. 3.0's 2, 19 and 27 are those of its
earlier draw.

Not run or not closed
---------------------

- Releases 1.0, 1.1, 1.2, 2.0, 4.0 and 5.0 keep the fault. Their views are
  unchanged.
- No earlier ECO script or metal change drops out: both releases are
  laid out anew by their flows, as they were before.
- The solver unit bench never resets the solver, so the count's reset is
  seen only through the core resets of the top-level cases.
- The noisy cases of the fault (0.1 LSB) were run on the model only.
