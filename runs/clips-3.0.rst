The clips case at 800 ps
========================

Release 3.0's test patch (``eco/3.0/tests.patch``) lays the locked
bench's case ``clips`` out again so that it holds its guards at the 800 ps
period. This note gives the cause, the new layout, the generator's
assertion and the runs that show the old case failing and the new one
passing. The figures were taken by hand in the working build at commit
79f7119, with the commands given, unless a row names a sign-off run.

Cause
-----

In ``signoff-13`` the case failed on the 3.0 RTL and both netlists at
800 ps with::

    BENCH FAIL at 211.846 ns: access to 0034 for sub-block 1 phase 32 reached
    the core between cycles 106.4 and 112.7, outside the 16-cycle guard

The 2.0 RTL with an 800 ps clock fails at the same time and place, so the
cause is in the case's stimulus. The bench times a register access to
port cycle C = 64K + P: it starts it on the first ``cfg_clk`` edge from
5 ns before C on, once the port has been idle for 6 ``cfg_clk`` cycles,
and for a CLIP_COUNT read or a CLIP_CONTROL write it also passes over
every ``cfg_clk`` edge within 0.15 ns of a ``core_clk`` edge. A read or
clear must reach the core within 16 cycles of C. Two things break that at
800 ps:

- The case placed its register events in neighbouring sub-blocks. A timed
  access takes 17.5 ns from its start edge to its acknowledge and the
  port then idles for 30 ns, more than a sub-block's 51.2 ns once the
  start edge is rounded and moved, so from sub-block 17 on each access
  started later than the one before and left its guard or its write
  window. At 889 ps a sub-block is 56.9 ns and the case fitted.
- At 800 ps, 5 ns is 6.25 ``core_clk`` cycles, so successive ``cfg_clk``
  edges move by 0.2 ns against ``core_clk`` and two of them in a row can
  fall within 0.15 ns of a ``core_clk`` edge. The bench then starts the
  access up to 15 ns after its aim, where the guard of 16 cycles allows
  12.8 ns. The first read at the run's own ``cfg_clk`` phase (4,346 ps)
  missed that way: its aim was 3.35 ns before a start edge that was near
  a ``core_clk`` edge, as was the next, and it started 13.35 ns late.

Layout
------

The plan is written as it was first laid out, and the generator moves it:

- Whole sub-blocks are put in on ``out_data`` at phase 16 of every access
  that stands closer than two sub-blocks to the one before. A write in
  sub-block K - 1 acts on ``out_data`` from cycle 64K + 15 and one in K
  from 64(K + 1) + 15, and the guards of the accesses in K - 1 end by
  phase 56, so everything from that point on moves together: each sample
  meets the matrix it met before, and each read or clear has the same
  clipped samples on either side. The first two accesses stand before any
  sample reaches ``out_data`` and move alone.
- The samples put in are drawn from a generator of their own, so every
  other sample and part is drawn as before.
- Each CLIP_COUNT read and clear takes the phase nearest 32, from 24 to
  40, at which no clipped sample is on ``out_data`` within its guard and
  the bench starts it inside the guard at every ``cfg_clk`` phase.

The first segment's accesses stand in sub-blocks 2, 4, 13, 15, 17, 19,
21, 23, 25, 27, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56,
58, 63, 65, 70 and 81 (before: 1, 2, 13, 15, 17 to 22, 25 to 34, 36 to
40, 45, 47, 52 and 63), the core reset in sub-block 84 (66), and the
second segment's in 2, 14, 17 and 19 (2, 14, 17 and 18). The case grows
from 5,856 to 7,072 lines, under the bench's 8,192.

Generator's assertion
---------------------

``model/gen_cases.py`` follows the bench's rules in picoseconds: the
power-up (``cfg_rst_n``, 12 ``cfg_clk`` ticks, the first ``core_clk`` tick
clear of a ``cfg_clk`` edge), the core reset, the start edges and the
acknowledges. It takes each acknowledge within 9 ``cfg_clk`` cycles of
its start edge, or of E_r for the ID read after a reset; that is the
bench's limit for a back-to-back transfer, where the specification gives
6 or 7 cycles, and the bench's transfers took 4 and 5. Where the bench's
arithmetic could round an equality either way, it takes the later start.
For every ``cfg_clk`` phase from 0 to 4,999 ps in 1 ps steps, at 800 and
889 ps, it asserts that every read and clear stays inside its guard,
every write inside phases 16 to 55, every access clear of the idle gap
after the one before, and the core reset after the last access.

On the old layout the assertion fails (run in ``build/eco/3.0/src/model``)::

    $ python3 -c 'import gen_cases as g; f = [g.TimedAccess(k, 32, o, a, d) for k, o, a, d in g.CLIPS_FIRST_PLAN]; s = [g.TimedAccess(k, 32, o, a, d) for k, o, a, d in g.CLIPS_SECOND_PLAN]; g.assert_port_timing(f, s, 64 * 66 + 32, periods=(800,))'
    AssertionError: timed accesses can miss at 5000 period and phase pairs, first:
    spacing of 0034 at sub-block 1 phase 32 at core_clk 800 ps, cfg_clk phase 0 ps

It holds by construction at 800 and 889 ps, the two periods the case runs
at, and not between them. For the 88 periods from 801 to 888 ps the case's
``info.txt`` gives 296,701 of 440,000 period and phase pairs at which the
bench can start an access outside its guard; at 850 ps the model finds
4,856 of the 5,000 phases, and the bench failed at 4,853.

Runs
----

``make clips-phases-RELEASE`` builds the bench once from a release's RTL
and runs the case at every ``cfg_clk`` phase from 0 to 4,999 ps in 1 ps
steps at each period of ``CLIPS_PERIODS`` (800 and 889 ps unless given);
``CLIPS_CASES`` takes another copy's cases. A run passes only on a last
line of BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Command
     - RTL
     - Case
     - Phases passing at 800 ps
     - Phases passing at 889 ps
   * - ``make clips-phases-3.0``
     - 3.0
     - 3.0
     - 5,000 of 5,000
     - 5,000 of 5,000
   * - ``make clips-phases-2.0 CLIPS_CASES=build/eco/3.0/src/tests/cases``
     - 2.0
     - 3.0
     - 5,000 of 5,000
     - 5,000 of 5,000
   * - ``make clips-phases-3.0 CLIPS_CASES=build/eco/2.0/src/tests/cases``
     - 3.0
     - 2.0
     - 2,501 of 5,000; at 4,346 ps the message of ``signoff-13`` above
     - 5,000 of 5,000
   * - ``make clips-phases-2.0``
     - 2.0
     - 2.0
     - 2,501 of 5,000; at 4,346 ps the same message
     - 5,000 of 5,000
   * - ``make clips-phases-3.0 CLIPS_PERIODS="0.833 0.85"``
     - 3.0
     - 3.0
     - 0 of 5,000 at 833 ps, 147 of 5,000 at 850 ps
     - (not run)

The last row fails, as the model says it must between the two periods.

Before and after
----------------

The case's own figures at the run's ``cfg_clk`` phase, from its
``info.txt`` and the bench's log (old case at 889 ps, where it passes; new
case at 800 ps; the new case gives the same counts at 889 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines, checked lines
     - 5,856, 5,101
     - 7,072, 6,317
   * - Register events: CLIP_COUNT reads, CLIP_CONTROL reads
     - 18, 4
     - 18, 4
   * - CLIP_CONTROL writes with bit 0 clear, with bit 0 set (clears)
     - 1, 3
     - 1, 3
   * - Matrix and control writes, the write to CLIP_COUNT, core resets
     - 6, 1, 1
     - 6, 1, 1
   * - CLIP_COUNT reads checked by the bench
     - 18
     - 18
   * - Register transfers, register checks
     - 35, 28
     - 35, 28
   * - Lane samples placed to clip under the overrides, by lane 0 to 3
     - 54: 15, 17, 12, 10
     - 54: 15, 17, 12, 10
   * - Lane samples placed not to clip, rounded sums of exactly -128
       and 127 among them, by lane 0 to 3
     - 424: 104, 104, 106, 110
     - 424: 104, 104, 106, 110
   * - Clipped samples, segment 0 and 1
     - 660, 10
     - 661, 11
   * - Clipped lane samples by lane 0 to 3 (``expect.hex``)
     - 176, 169, 159, 166
     - 178, 169, 159, 166
   * - Solver bursts, clipped of placed: segment 0 (5 bursts), segment 1 (2)
     - 7/8, 9/12, 8/8, 16/16, 566/868; 6/8, 4/4
     - 7/8, 10/12, 8/8, 16/16, 566/868; 7/8, 4/4
   * - Solves with results, segment 0 and 1
     - 47, 30
     - 51, 31
   * - Derotator unit bench: cycles without a valid sample, those holding
       a clipped one, lanes clipped, all four, single
       (``make -f ci.mk unit-samplepath-2.0`` and ``-3.0``)
     - 3,448, 3,215, 67,620, 13,190, 1,378
     - the same; its vectors do not come from the case

No figure falls. The bursts meet matrices that the solver computed over
the samples put in, so their clipped counts may move; none fell.
