Verification
============

The block is checked against the fixed-point reference model in
``model/pdm_model.py``, which is the executable form of the specification.
The model writes the bench cases in ``tests/cases/`` with
``model/gen_cases.py``. The top-level testbench ``tb/curassow_pdm_tb.sv`` was
written from the specification by an engineer who did not write the RTL. It
drives each case through the ports, compares every output sample and every
result read-back with the model, and checks the port protocol itself.

Model checks
------------

``python3 -m pytest tests/`` runs the model against floating-point
references and against the channel that made the stimulus:

- CORDIC vectoring and rotation against ``atan2`` and complex rotation,
  and the constants against the CORDIC gain;
- a normal within a few LSB of -[1, 0, 0] gives a unitary matrix;
- missing retarder pilots with a changed turn flag keep the previous
  result;
- identity, rotating and X/Y swap channels: the derotated Stokes vectors
  match the transmitted ones within the noise (median under 9 degrees);
- the retarder passing 180 degrees keeps Re(a a_p* + b b_p*) positive from
  solve to solve;
- freeze holds the matrix and restarts the window, and an override pair is
  taken whole;
- the committed cases equal a fresh run of their generator.

The retarder check failed on its first version, whose channel never reached
180 degrees; the case was made faster before the check was kept.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``+case=workload``
     - sustained traffic with a rotating state of polarization; prints the
       throughput and both latencies
   * - ``+case=window``
     - windows of 4 and 64, clamped lengths, restarts
   * - ``+case=freeze``
     - freeze and release at phases 18, 30 and 50, result reads while
       frozen, and a freeze shorter than the solver's latency
   * - ``+case=override``
     - override pairs, full-speed pair updates, override with freeze in both
       orders and in one write
   * - ``+case=readback``
     - result sets started at all 64 phases of the sub-block, each checked
       against one solve
   * - ``+case=reset_core``
     - core reset while frozen, right after a read acknowledge, and an
       access in the first cycle after it; afterwards the normal lies along
       S2, across the reset normal
   * - ``+case=reset_cfg``
     - register port reset alone in mid-traffic, twice, with an access after
       each
   * - ``+case=swap``
     - X/Y swap channel, normal near -[1, 0, 0]
   * - ``+case=retarder``
     - residual retarder passing 180 degrees
   * - ``+case=fullscale``
     - inputs clipped at the converter range
   * - ``+case=gaps``
     - valid gaps, categories 0 and 2 missing, pilot strobes closer than 8
       cycles, 20 sub-blocks without a valid sample (degenerate solves)
   * - ``+case=fullscale +registers``
     - the register map on its own: unmapped and read-only addresses,
       clamping, status counters, back-to-back transfers

All twelve runs pass in the sign-off command's bench check, in about 20
seconds together, and in the four-state simulator.

Coverage and mutants
--------------------

The sign-off command's coverage check passes: over 90% of lines and
branches. Its mutant check draws 30 mutants over all modules and 20 more in
control logic. The control draw is met. The draw over all modules catches
25 of 30 against a bar of 26, so the check fails and stands in the pending
list. Seven mutants survive in all. Each was read against the RTL, and
for five of them the reason below was found:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - bank 3 write enable of the delay buffer stuck at 1
     - the extra write lands in the word being read in that cycle, which the
       macro returns before the write, and the word is written again before
       its next read
   * - the estimator gate's test enable inverted on the solver gate
     - the solver clock then runs every cycle; only power changes
   * - two mutants of the step-7 arm of the solver's cross-product operand
       selection
     - not understood yet: the arm removed by hand in the source fails the
       solver's unit bench and the core reset run, but the command's form of
       these mutants passes every run; listed as an open weakness
   * - bit 0 of the pilot window sums' reset and freeze constant
     - the restart clear overwrites the sums at the first boundary after a
       reset or a release, before any solve reads them
   * - the cancel term of the Jones stage's next-step enable stuck off
     - the stage's active flag is cleared by the same freeze in the same
       cycle, so no engine step follows
   * - the reset of the solver's degenerate pulse lost
     - the solver gate is open during reset, so the pulse flop takes its
       normal value, 0, in the first reset cycle

Two bench changes came from earlier survivors. A result read while frozen
and a freeze shorter than the solver's latency were added to the freeze
case, and the core reset case now continues on a channel whose normal lies
along S2.

Netlists and layout
-------------------

In the third whole sign-off run the bench passes on the synthesized and the
final netlist from three random starts and from all ones (gatesim), the
final netlist is proved equal to the synthesized one (equiv) and matches the
RTL (rtl; 705 of 19,702 compare points, the derotator's rounded sums, rest
on 20,000 random cycles), and every crossing has its scheme. The project's
own checks (``make -f checks.mk own-checks``) pass on the final layout and
netlist: a shift through all 17 chains, outputs known after reset in four
states, the layout targets, and both latencies. Each of them was seen to
fail once on a deliberately damaged input.

Not run: a test of the scan capture mode (only shift is simulated), and
dynamic power or drop.
