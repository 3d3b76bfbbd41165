Verification
============

The block is checked against the fixed-point reference model in
``model/pdm_model.py``, which is the executable form of the specification.
The model writes the bench cases in ``tests/cases/`` with
``model/gen_cases.py``. The top-level testbench ``tb/curassow_pdm_tb.sv`` was
written from the specification by an engineer who did not write the RTL. It
drives each case through the ports, compares every output sample and every
result read-back with the model, and checks the port protocol itself.

The tree holds these files as release 1.0 signed them off. Releases 1.1
and 1.2 change the model, the bench and the cases by the patches in
``eco/1.1`` and ``eco/1.2``, which make applies in turn to a copy under
``build/eco``; each release's sign-off configuration runs the bench of its
copy. Release 2.0 changes only the RTL, and its configuration runs the
bench, model and cases of 1.2 unchanged. This note describes the bench of
release 1.2 and says where an earlier release differs; the checks that
release 2.0 adds are in the last section.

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
- on the channel of the third core reset segment every sign test
  g = v . (u x w) is positive, and turns negative when the middle term of
  u x w takes -u2 w1 in place of u3 w1;
- the clip flags equal an independent complex product of the rounded
  sums, with sums of exactly 127 and -128 beside 128 and -129; each lane
  sets its own bit;
- the clip count stops at all ones at widths 4 and 5, a clear with 0 to 4
  samples on its edge keeps those samples, a whole block run gives the
  count of every cycle (655 cycles after the samples, clears, bit 0
  only), freeze and override leave it, and a read inside the 16-cycle
  guard of a clipped sample is refused;
- with READ_CLEAR set, reads amid clips (two of them in consecutive
  cycles) each return the clips since the read before, and with the count
  left they take every clip once, while read-then-clear with the clear 34
  cycles later loses exactly the clips in between. Reads with READ_CLEAR
  clear leave the count, every CLIP_CONTROL write sets READ_CLEAR to its
  bit 1, only reads of CLIP_COUNT and its byte aliases clear, the samples
  on the edge of a read-and-clear are kept, and freeze and override leave
  READ_CLEAR;
- the committed cases equal a fresh run of their generator.

A copy of the model whose read-and-clear acts one cycle late fails five
of these checks, and so does one that takes READ_CLEAR from bit 0.

The retarder check failed on its first version, whose channel never reached
180 degrees; the case was made faster before the check was kept.

Bench runs
----------

The twelve runs of release 1.2 follow. Release 1.1 runs ``+case=reset_cfg``
where 1.2 runs ``+case=clip_reads``, and release 1.0 runs the plain
``+case=fullscale`` and ``+case=reset_cfg`` where 1.2 runs ``+case=clips``
and ``+case=clip_reads``.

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
       S2, across the reset normal; a second core reset in mid-traffic
       starts a segment whose pilot sign test needs every operand of the
       middle term of u x w
   * - ``+case=clip_reads +cfg_phase_ps=1847``
     - register port reset alone in mid-traffic, twice, with an access after
       each (the former ``+case=reset_cfg``, with the same stream, events
       and ``cfg_clk`` phase), and gain control reading CLIP_COUNT with
       READ_CLEAR amid clips, 19 timed reads each exact to its cycle and 3
       at full port speed, reads of other registers, a stretch with
       READ_CLEAR clear, and the reads with the count left against the
       model's clipped samples
   * - ``+case=swap``
     - X/Y swap channel, normal near -[1, 0, 0]
   * - ``+case=retarder``
     - residual retarder passing 180 degrees
   * - ``+case=gaps``
     - valid gaps, categories 0 and 2 missing, pilot strobes closer than 8
       cycles, 20 sub-blocks without a valid sample (degenerate solves)
   * - ``+case=clips``
     - the clip count: clips in chosen lanes of chosen sub-blocks under
       solver and override matrices, sums of exactly -128 and 127 that do
       not clip, 126 and -127 parts, clipping data without ``in_valid``,
       reads of CLIP_COUNT and CLIP_CONTROL and clears (bit 0 set, and a
       write with bit 0 clear that must not clear) timed to known cycles,
       each read equal to the model's count, and a core reset. Since
       release 1.2 its writes with bit 1 set also set READ_CLEAR, so its
       later reads clear, and the core reset clears READ_CLEAR again
   * - ``+case=fullscale +registers``
     - inputs clipped at the converter range, every output line compared,
       and the register map on top: unmapped and read-only addresses,
       clamping, status counters, back-to-back transfers, the clip
       registers' reset values, READ_CLEAR read back after writes of all
       ones, 0, 1, 2 and 3, kept through a ``cfg_rst_n`` and cleared by a
       core reset, and its effect on the count (a read leaves it while
       READ_CLEAR is clear, a write of 3 clears it, a read with READ_CLEAR
       set clears it)

All twelve runs pass in the sign-off command's bench check and in the
four-state simulator. With the cases of commit 8e78f11 the twelve runs
simulate in 0.35 to 0.51 s together in two bench checks, which take 46 and
74 s with the build.

The bench holds at most twelve runs. Release 1.1 added ``+case=clips``,
so the plain ``+case=fullscale`` run was dropped; the full-scale inputs
still run under ``+registers``, which compares every output line of the
case. Only the ``cfg_clk`` phase that the plain run drew is lost.

Release 1.2 added ``+case=clip_reads`` in the slot of ``+case=reset_cfg``,
whose stream, events and ``cfg_clk`` phase it keeps (see the notes beside
the cases).

The clips case keeps every clipped sample at least 16 cycles away from
the cycle in which a read or clear reaches the core, and the bench fails
an access that arrives outside that window, so each read has one value.
A clip flag that is late or early by less than the guard is not seen
there. The derotator's unit bench (``tests/unit/samplepath/run.sh``)
therefore checks ``clip_lanes`` in every cycle against flags that its
generator computes from the rounded sums: 24,019 cycles, 4,000 of them
from vectors at the edges (sums of 127, 128, -128, -129 and the half-up
rounding of -128.5), with all-lane and single-lane clips and valid gaps.
Copies of the derotator whose flag is one cycle early, one cycle late,
not qualified by valid, or set at -128 and 127 each fail it, while their
``out_data`` checks pass. Its sample-path bench had stopped compiling
when the derotator gained its new port, unnoticed because no run took it;
CI now runs this unit bench after the model checks.

Read-and-clear
~~~~~~~~~~~~~~

The interface specification says that an access reaches the core within
one ``cfg_clk`` cycle after its start edge, which is up to six
``core_clk`` cycles, and not in which one. The bench therefore takes the
count of every cycle from the clip flags that the model writes into
``expect.hex`` and keeps, for each of the first eight ``core_clk`` edges
after the start edge, the count that a sampling edge there would give.
Every CLIP_COUNT read and CLIP_CONTROL write of every run goes through
it, and a read drops each edge whose count it contradicts. The run fails
when no edge is left. In ``+case=clip_reads`` clipped samples are on
``out_data`` in every cycle around each timed read, so the first read
leaves one edge (the third on the RTL) and every later timed read is
exact. A read taken one cycle early or late, or a clear one cycle away
from the read's capture, gives another value. Reads at full port speed
have no known start edge, and are only checked against the counts of the
cycles their window allows.

We ran the bench on copies of the RTL, and each of these failed. The
release 1.1 register file fails clip_reads at its second read (90
returned, 71 expected) and the clips and register map runs on
CLIP_CONTROL reading 0. A read-and-clear one cycle after the capture,
and a capture of the count one cycle before the clear, each fail
clip_reads at the second read (70 returned, 71 expected). READ_CLEAR
without its reset fails the clips and register map runs, a clear by
every read while READ_CLEAR is set fails clip_reads, clips and the
register map, a clear by every CLIP_COUNT read whatever READ_CLEAR fails
all three, and a READ_CLEAR that a write of 0 does not end fails
clip_reads and the register map. A copy that captures and clears one
cycle later, which the specification allows, passes the clip runs with
the fourth edge.

The sampling edge is learned from the first read, so a design that
samples every access one cycle later than another within the allowed
window passes as well. That is all the specification fixes. All twelve
runs pass on the release 1.2 RTL in the sign-off command's bench check
and in the four-state simulator. The clip_reads, clips and register map
runs also pass at 18 other ``cfg_clk`` phases from 0.5 to 5 ns.

Clip count unit bench
~~~~~~~~~~~~~~~~~~~~~

``tests/unit/clipcount/run.sh`` runs ``pdm_clip_count`` in Verilator at
widths 4 and 5 for 20,000 cycles each, long enough to reach all ones and
stay there for thousands of edges, with clears, resets and random
increments of 0 to 4 compared with a reference in the bench. At the
block's width of 32 all ones is out of reach in simulation, so that run
(400 random cycles) covers the clear rule and the increments. A wrapping
counter, one that holds only when already full, a clear that drops its
own edge and a missing reset each fail it. CI runs it after the model
checks.

The same script proves the count rule at width 32 with Yosys and sby
(``clip_count_props.sv``). The count register has no initial value there,
so the solver starts it anywhere, all ones included. The proof (induction
of depth 2) shows that every edge gives 0 after a reset and otherwise
min(2^32 - 1, (clear ? 0 : count) + flags), and that the count never
falls without a clear or reset. Two covers reach all ones held under four
clipped lanes and all ones reached from 2^32 - 3. All four bad copies
above fail the proof. The wrapping copy and the one that holds only when
already full pass the 400-cycle simulation at width 32 and fail only the
proof.

The third segment of the core reset case is placed after a second core
reset at phase 32 of sub-block 52, so the second segment grew to 3,360
lines and still checks every output it checked before. Its channel keeps
the normal near [0.17, -0.87, 0.45] and the category 1 pilots near S1 for
all 30 solves of the segment. There g = v . (u x w) turns into about
-0.15 g when the first operand of the middle cross-product term takes -u2
in place of u3, so every matrix of the segment changes.

Gate activity
-------------

Which edges each gated clock passes is part of the specification, and the
sign-off bench may not look inside the block, so an own testbench,
``tests/gate/clock_activity_tb.sv``, counts them. It drives the ports only
(both resets, timed CONTROL writes through the register handshake, drawn
samples with a pilot strobe every 8 cycles) and counts the edges at the
GCLK pin of ``u_est_gate.u_icg`` and ``u_sol_gate.u_icg``. Each count is
compared with the specification's table. The first frozen cycle and the
first cycle after a release cannot be known exactly from the ports, so the
bench takes them from the estimator clock and requires them to lie in the
window that the register port allows (from the start edge of the transfer
to one ``cfg_clk`` cycle after it). The solver clock must then stop at the
same edge as the estimator clock.

``make -f checks.mk check-gates`` runs the bench on the RTL, the
synthesized netlist and the netlist written from the final DEF. All three
give the counts below, cycles counted on the port-cycle scale of each
segment.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Cycles
     - est_clk edges
     - sol_clk edges
   * - power-up reset
     - edge 3 to E_r + 1
     - 78 of 78
     - 78 of 78
   * - idle after reset (no valid samples in sub-blocks 1 and 2)
     - 0 to 266
     - 267
     - 0
   * - first solve start
     - 267
     - 1
     - 1
   * - sustained traffic (half the cycles valid in sub-blocks 8 and 9)
     - 267 to 783
     - 517
     - 517
   * - freeze onset (freeze first held in cycle 798, window 796 to 801)
     - 784 to 798
     - 15
     - 15
   * - frozen
     - 799 to 1167
     - 0
     - 0
   * - release sub-block (freeze first clear in cycle 1186, window 1184 to
       1188)
     - 1168 to 1215
     - 30
     - 0
   * - after release, until the restarted window holds 4 sub-blocks
     - 1216 to 1482
     - 267
     - 0
   * - sustained after release
     - 1483 to 1855
     - 373
     - 373
   * - window restart to 8 in sub-block 28
     - 1856 to 2122
     - 267
     - 128 (last edge in cycle 1983)
   * - sustained after the restart
     - 2123 to 2447
     - 325
     - 325
   * - second freeze onset (cycle 2467, window 2465 to 2469)
     - 2448 to 2467
     - 20
     - 20
   * - frozen until a core reset
     - 2468 to 2721
     - 0
     - 0
   * - core reset while frozen
     - 60 edges up to E_r + 1
     - 60
     - 60
   * - idle after the second reset
     - 0 to 266
     - 267
     - 0
   * - sustained after the second reset
     - 267 to 447
     - 181
     - 181

After the window restart the specification fixes only the window of the
hand-off of solve 28 (cycles 1931 to 1992), so the check accepts a last
solver clock edge anywhere in it. In the RTL that edge is the one of cycle
1983, while the result registers load at the edge of cycle 1982. The gate
stays open one cycle longer because the result pulse flops are part of its
enable. The first version of the specification's table ended the solver
clock at the hand-off itself, one edge short; the table now gives the
cycle after the hand-off.

The check was seen to fail on a copy of the RTL whose solver gate has its
test enable inverted: the RTL run failed 9 of 38 checks, first with 267
solver clock edges where the idle stretch allows none, and the check ended
with GATES CHECK FAIL on rtl.

Coverage and mutants
--------------------

The sign-off command's coverage check passes with 100% of lines and
branches. Its mutant check draws 30 mutants over all modules and 20 more in
control logic. With the cases of commit 8e78f11 the draw over all modules
catches 27 of 30 (bar 26) and the control draw 18 of 20 (bar 14), and the
mutant check passes in the fourth whole sign-off run.

Release 1.1 added the clip count and its case, and the release run
``signoff-9`` drew again: 27 of 30 and 18 of 20. Its one mutant in the
new logic (``u_clip_count.clear`` stuck at 1) was caught by
``+case=clips``. Its survivors are the five below, the all-modules ones
numbered 18, 20 and 26 in that draw and the control ones 104 and 106.

Release 1.2 (READ_CLEAR, with the bench of this release) gives the
following figures in its release run ``signoff-11``, the same as in a
first coverage and mutants run on the working tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - lines
     - 99.78% (890 of 892)
     - 90%
   * - branches
     - 99.72% (357 of 358)
     - 90%
   * - mutants, all modules
     - 27 of 30
     - 26
   * - mutants, control
     - 18 of 20
     - 14

The lines and the branch not reached are the stop at all ones in
``pdm_clip_count`` (lines 27 and 28), which no run reaches at width 32.
The unit script's proof covers them. The survivors are the five of
release 1.1 (18, 20, 26, 104 and 106, explained below). The draw has no
mutant in the READ_CLEAR logic, so that logic was checked with the copies
of the RTL listed under Read-and-clear, which all fail. Review draws with
seeds 2, 3 and 4 have none there either. Their 23 survivors lie in
logic of release 1.0 (the solver, window control, moment and pilot sums,
coefficients, the freeze decode of the register file, the solver clock
enable, the cfg reset synchronizer and the port's start condition) and
were not analysed.

A first run of this release's bench let mutant 15 survive
(``u_cfg_reset.scan_mode`` stuck at 0). The register map run checks that
a ``cfg_rst_n`` with ``scan_mode`` high clears ``reg_rdata`` at the first
edge, and the new READ_CLEAR reads had left ``reg_rdata`` at 0 before it.
An ID read now comes last, and the mutant is caught again. For the same
reason clip_reads reads ID and CONTROL before its ``cfg_rst_n`` pulses, so
``reg_rdata`` holds what it held in the reset_cfg case. Copies of the
port whose ``reg_rdata`` keeps bit 3 or bit 8 through a reset fail
clip_reads.

Mutants 24 and 29 are caught now, both by the third core reset segment. In
the netlist that the command mutates, each operand of the cross product
has its own compare and multiplexer, and both mutants take the step-7 arm
away from the first operand only. That operand then gets -u2 instead of
u3, so the middle term of u x w becomes -u2 w1 - u1 w3 and g falls by
v2 w1 (u2 + u3). This is why the whole arm removed by hand failed the
second core reset segment while these two mutants passed every run. A copy
of the RTL with that one operand changed fails the new segment at its first
output (segment 2, port cycle 0) and passes the other eleven runs.

Five mutants survive. Each was read against the RTL and run in a copy of it
through all twelve runs, which all passed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 17: write enable of delay bank 3 stuck at 1 at the macro
     - The word of port cycle t is written at the edge of cycle t + 3 into
       bank t mod 4 and read at the edge of cycle t + 649. With the enable
       stuck, every read of bank 3 also writes the word then on the write
       pins, that of port cycle t + 646 going to bank 1, into the word
       being read. The macro returns the word from before the write, and
       the next access to that word is the regular write of port cycle
       t + 1024 at the edge of cycle t + 1027, before its next read at
       t + 1673. Only the reads made after a core reset and before the read
       of port cycle 0 (at the edge of cycle 649) can return an extra
       write, and their outputs leave with out_valid low. The copy made up
       to 1,751 extra writes a run; the 159 and 72 reads of such words
       (core reset case and register map run) all came before the valid
       line was ready.
   * - 19: test enable inverted at the solver gate
     - With ``scan_en`` low the gate's SE pin is high, so the solver clock
       runs in every cycle. The solver's flops with an enable (result and
       warm-start registers, angles, rounded parts, active flags) hold, and
       those without one (step counters, operand, product and CORDIC
       pipelines, the sign bit, the engine's control flops) are loaded
       again from the start or step decode of the next solve before their
       first use. Only the clock activity changes. ``check-gates`` fails on
       it (see Gate activity).
   * - 25: a constant bit in the reset and freeze branch of the pilot window
       sums
     - The mutated bit is the enable of the oldest-partial update of
       component 8 (category 2, s3) under reset or freeze, so the low 21
       bits of that sum take window sum minus the idle macro's output
       instead of 0. The next update cycle with win_keep low clears all
       sums: phase 3 of sub-block 0 after a reset, and phase 3 of the
       sub-block after the one in which freeze clears, since a frozen
       sub-block closes with win_keep low. The solver reads the sums only
       in a solve's start cycle and the cycle after it, and no solve
       starts before the restarted window holds 4 sub-blocks (cycle 267
       after a reset). A solve reading the sums as freeze arrives reads
       them before the edge that changes them, and is cancelled. In the
       copy component 8 differed in 124 to 252 cycles a run and no solve
       read it.
   * - 104: cancel term of the Jones stage's next-step enable stuck off
     - next_valid then differs only in the first frozen cycle of a running
       Jones stage, since freeze clears its active flag at that edge. The
       control flops it loads (engine load and mode, operand routing, gain
       select, sign-continuity terms) then keep their value while the
       solver clock is stopped, and the first edge after that is a reset
       edge or the start of a new solve, 55 cycles before its Jones stage
       loads the engine, the gain product and the overlap sum again. The
       copy changed next_valid in 4, 1 and 1 cycles of the freeze,
       override and core reset runs.
   * - 106: reset of the solver's degenerate pulse lost
     - The pulse flop takes finish && !freeze && degenerate at every edge.
       The solver gate is open during reset, and the Jones stage's active
       flag clears at the first reset edge, so the flop is 0 from the
       second reset edge on. The STATUS counter is held in reset over
       both edges. With random start states the copy held a 1 at one reset
       edge in 4 of 8 seeds of the core reset run, and all passed.

Three bench changes came from survivors. A result read while frozen and a
freeze shorter than the solver's latency were added to the freeze case, the
core reset case continues on a channel whose normal lies along S2, and it
ends with the segment for the cross-product operands.

Netlists and layout
-------------------

In the fourth whole sign-off run, on the 1.5:1 layout, the bench passes on
the synthesized and the final netlist from three random starts and from
all ones (gatesim), the final netlist is proved equal to the synthesized
one (equiv) and matches the RTL (rtl; 706 of 19,702 compare points, the
derotator's rounded sums, rest on 20,000 random cycles), and every
crossing has its scheme. The project's
own checks (``make -f checks.mk own-checks``) pass on the final layout and
netlist: a shift through all 17 chains, outputs known after reset in four
states, the layout targets, and both latencies. Each of them was seen to
fail once on a deliberately damaged input. With the cases of commit
8e78f11 the sign-off command's gatesim check passes again, all twelve runs
on both netlists from three random starts and from all ones. The own
checks as a whole, the gate activity check among them, pass on the final
layout of the fourth run.

The release run ``signoff-11`` ran the same checks on the final layout
and netlists of each release, and all passed: for 1.2, gatesim on both
netlists with the bench of its copy, equiv against the resynthesized 1.2
RTL, rtl with 709 of 19,825 compare points on random cycles, and the own
checks on the 1.2 copy, with ``clip_reads`` among the latency cases.

Not run: a test of the scan capture mode (only shift is simulated), and
dynamic power or drop.

Release 2.0
-----------

Release 2.0 gates each SRAM's clock with the SRAM's own enable. The bench
cannot see a gate that opens too often, because the macro then does
nothing with the extra edge, so three checks stand beside it.

- **Macro clock check** (``eco/2.0/tests/macro_clock_tb.sv``, run by
  ``make -f checks.mk check-macro-clocks`` among the own checks of 2.0)
  drives sustained samples, register writes, freezes placed just after a
  sub-block boundary, a restart, a core reset while frozen and a scan
  interval, and checks at every ``core_clk`` edge that each SRAM's clock
  pin rises exactly where its ce_in is high (for a window macro, where the
  estimator clock rises as well), at every edge with ``scan_en`` high, at
  most once in a cycle and only in ``core_clk``'s high phase. It runs on
  the RTL, the synthesized netlist and the final netlist. A delay-buffer
  SRAM is enabled at 47.5% of the 4,120 edges and a window SRAM at 1.3%,
  and the window SRAMs are enabled with the estimator clock stopped at 3
  and 2 edges. It failed on the 1.2 sources, on RTL copies with a gate's
  enable tied high, with the write enable in place of ce_in and with the
  test enable tied low, and on netlist copies with an AND or OR gate in
  place of a clock gate and with a window gate fed from the free clock.
- **Equivalence with 1.2** (``make -f ci.mk equivalence-2.0``, described
  in ``tools/README.rst``) proves the 2.0 RTL equal to the 1.2 RTL with
  each 1.2 macro clock gated by the macro's own enable, 1,289 points with
  every output and macro pin, and shows that the two RTLs as written
  differ only at the six macro clock pins. A copy whose bank gate took the
  write enable failed it.
- **Sample path unit bench**: the 1.2 bench connects the delay buffer by
  name and has no ``scan_en``, and release 2.0 has no test patch, so CI
  runs it on a copy of the 2.0 sources in which the bench declares
  ``scan_en`` low and its file list holds the clock gate
  (``make -f ci.mk unit-samplepath-2.0``). It checks 4,506 bank reads and
  3,786 outputs with no error.

What stays open is that an SRAM's output after an edge without ce_in is
never used: the 1.2 model makes it unknown there and 2.0 holds it. The
proof with the SRAM models in place of the boxes gave no answer, so this
rests on the bench, whose sample path and window sums would show a used
unknown, and on the macro clock check.

The release 2.0 sign-off runs draw 30 mutants over all modules and 20 in
control logic, and catch 28 and 18. Mutant 16, the moments window gate's
enable stuck at 0, is caught. The four survivors are the same mutations
as survivors 18, 26, 104 and 106 of the 1.2 draw, with their line numbers
moved by the patch: the write enable of delay bank 3 stuck at 1 (19), a
constant bit in the reset branch of the pilot window sums (26), the Jones
stage's cancel term (104) and the request synchronizer's reset seen by
the solver (106), read as in the table above. With the bank's clock gated,
a read of bank 3 still writes the word on the write pins at the same
edge, so the argument for the first one holds. No mutant of a gate's
enable stuck at 1 was drawn; the bench would not see it, and the macro
clock check fails on it.

Release 3.0
-----------

Release 3.0 is the 1.25 GHz grade of 2.0. Its RTL differs from 2.0's
only in the solver's CORDIC, whose sums are formed ahead of the sign
decisions that choose among them, and in the design description's clock
of 800 ps. The bench is 2.0's but for the clips case of 3.0's test
patch, and runs at 800 ps.

- **Locked bench at 800 ps.** All twelve runs pass on the RTL and all
  24 gate runs on the synthesized and the final netlist (``signoff-14``),
  among them the sustained workload with sample latency 655 and matrix
  latency 140. The case ``clips`` comes from 3.0's test patch
  (``eco/3.0/tests.patch``). As 2.0 had it, it failed at 800 ps on the
  RTL and both netlists (``signoff-13``): its register events stood one
  per sub-block, and a timed access with the port's idle gap takes longer
  than a sub-block at 800 ps, and the bench's wait for a start edge
  clear of ``core_clk`` can start a CLIP_COUNT read or clear 15 ns after
  its aim where the guard allows 12.8 ns. The 2.0 RTL with an 800 ps
  clock failed it at the same time and place. The patch puts whole
  sub-blocks in on ``out_data`` so that the accesses stand two sub-blocks
  apart, which keeps each sample's matrix and each read's neighbours, and
  gives each read and clear the phase nearest 32 that the bench starts
  inside its guard at any ``cfg_clk`` phase. The generator follows the
  bench's port timing and asserts guards, write windows and spacing at
  800 and 889 ps for every phase from 0 to 4,999 ps; on the old layout
  the assertion fails. ``make clips-phases-3.0`` runs the case at all
  5,000 phases at both periods and passes every run on the 3.0 and the
  2.0 RTL; the old case passes 2,501 of 5,000 at 800 ps, and at 833 and
  850 ps the new one fails nearly everywhere, as the model says. Every
  count of the case is kept or grows (``runs/clips-3.0.rst``). The other
  cases and the bench are unchanged; ``clip_reads`` runs with the bench's
  own cfg phase of 1,847 ps.
- **Coverage and mutants** (``signoff-14``): lines 99.778% (898 of 900)
  and branches 99.727% (365 of 366), where 2.0 has 99.776% (890 of 892)
  and 99.721% (357 of 358); the points left out are the clip count's stop
  at all ones in both (see the count's unit proof above). Mutants: 27 of
  30 over all modules and 18 of 20 in control logic (2.0: 28 and 18).
  The two draws share 48 mutants with the same verdicts, so every one of
  them that 2.0's bench caught 3.0's catches too. Of 2.0's two others,
  the CORDIC's ``pair + 3'd1`` constant moved to another line and is
  caught in 3.0 (23); ``step == 6'd1`` in the iteration stage (29) was not
  drawn on 3.0, and a copy of the 3.0 RTL with it, run by hand on the
  bench at 800 ps, failed nine of the eleven cases it was given. The
  survivors are 2.0's four (19, 27, 104, 106, as above) and mutant 2, in
  the new CORDIC code: ``negate_yx`` stuck at 0 at the test of the
  ``2'b00`` arm of ``y_load``'s case. In the netlist that the check
  simulates the case is a tree whose ``2'b00`` arm is consulted only when
  the ``2'b01`` and ``2'b10`` arms are off, that is for ``{negate_yx,
  negate_yy}`` 00 or 11, and the mutated test gives the same answer in
  both (1 for 00, 0 for 11), so the mutant changes no signal and no test
  can catch it. The check's proof log for it is empty and the check
  counts no mutant proved equivalent. This reading was made from that
  netlist; it was not proved here.
- **Equivalence with 2.0** (``make -f ci.mk equivalence-3.0``, described
  in ``tools/README.rst``) proves the 3.0 RTL equal to the 2.0 RTL at all
  1,289 points, every output and macro pin among them, with registers
  free. A copy whose CORDIC second micro-rotation took its operands
  swapped failed it at ``u_cordic.x``. The restructure keeps every
  register and its next state, so the proof covers the whole change.
- **Solver unit bench** on the 3.0 copy (``tests/unit/solver/run.sh``,
  2,000 solves) with the free and the gated clock: 2,000 solves checked,
  no mismatch.
- **Sample path unit bench** on an adapted copy as for 2.0
  (``make -f ci.mk unit-samplepath-3.0``): 4,506 bank reads and 3,786
  outputs, no error.
- **Latency check** at 800 ps on the RTL and the final netlist, with
  ``clip_reads`` given the bench's cfg phase: every latency one value,
  655 and 140. At the default phase the case's first read misses its
  guard; ``clip_reads`` is the bench's, which the 3.0 test patch leaves
  as it is.

Release 4.0
-----------

Release 4.0 is 2.0 with its delay buffer in two 256 x 256 macros. Pair p,
the rows of port cycles 2p and 2p+1, is one word of macro p mod 2 at
address (p >> 1) mod 256, written at edge 2p+4 and read at edge 2p+649,
so writes fall on even edges and reads on odd ones. Outside the buffer
the RTL is 2.0's, and the bench is 2.0's; the test patch adds only the
new macro's model (``eco/4.0/tests.patch``).

- **Equivalence with 2.0** (``make -f ci.mk equivalence-4.0``) proves
  every point outside the delay buffer, with the buffer a box on both
  sides: 853 points, the 179 outputs and the pins of the window macros and
  of the buffer among them. The buffer's registers, macro pins and clock
  gates are left out, as 4.0 lays them out anew. A copy with one
  derotator bit inverted failed it.
- **Buffer equality bench** (``make buffer-equivalence-4.0``,
  ``eco/4.0/tests/buffer_equivalence``) runs 2.0's and 4.0's buffers side
  by side for 96 runs: random streams with random valid gaps, core resets
  of one and of several cycles at each of the four phases of the macro
  cycle, and scan shift between runs. It compares ``der_valid`` in every
  cycle and ``der_data`` in every valid cycle: 270,458 cycles and 88,753
  valid ones, no difference. ``der_data`` is not compared from the first
  shift edge to the next reset, since with ``scan_en`` high the pair
  registers' gates are open and both buffers hold shifted data; 2,403
  valid cycles fall there at seed 1. ``make buffer-equivalence-4.0-faults``
  runs the bench on two bad buffers, a row one cycle late and the two rows
  of a pair swapped, and fails unless the bench fails on both; it does.
- **Sample path unit bench**, 4.0's own version
  (``make unit-samplepath-4.0``): 2.0's vectors, output check and figures,
  with the pin monitor of the two macros (one write at each even edge,
  one read at each odd one from edge 4, the macros in turn, a distance of
  645 edges, ``read_select`` naming the macro read). 3,786 outputs and
  4,508 rows of 2,254 macro reads, no error; a buffer that reads at every
  edge and the two bad buffers above each failed it.
- **Macro clock check**, 4.0's own version
  (``eco/4.0/tests/macro_clock_tb.sv``), on the RTL, the synthesized and
  the layout netlist in ``make signoff-4.0``: four macros, each clock edge
  against the macro's enable in function and shift, and each delay macro
  clocked at half the functional edges (0.500 a cycle over 2,203 steady
  edges). The buffer that reads at every edge failed it.
- **Locked bench, coverage and mutants**: all 16 bench items on the RTL and
  24 gate-simulation items pass; lines 99.777% (893 of 895), branches
  99.722% (359 of 360); mutants 29 of 30 and 18 of 20 in control logic.
  The survivors are 26, 104 and 106, outside the buffer; the three mutants
  drawn in the buffer and its wrapper were caught.

Releases 5.0 and 6.0
--------------------

Release 5.0 keeps the moment and pilot windows in one 256 x 128 macro
with a 207-bit hold register (81 bits of moment terms in the moments unit
and 126 bits of pilot sums in the pilot unit, each behind its own gate).
Release 6.0 builds the same RTL in a tall slot, so its function checks
are 5.0's.

- **Window equality bench** (``make window-equivalence-5.0``,
  ``eco/5.0/tests/window_equivalence``) runs 4.0's and 5.0's window paths
  side by side: 392,730 cycles, 18,178 sum compares (710 at a full window
  of 64), no difference. It also checks that each hold register keeps the
  value that it took just after a rising edge of the core clock through
  the falling edge and up to the next rising edge. ``make
  window-equivalence-5.0-faults`` fails unless the bench fails on a word
  written to the wrong slot and on a read after its write; it does.
- **Survivors of the locked bench** (``make
  window-equivalence-5.0-mutants``): the bench catches three of the
  window path's survivors on 5.0 and 6.0. Mutant 11 (a constant bit in
  the pilot sums' reset branch) and 108 (the pilot update's sub-block
  sense) change the sums. Mutant 16, the moments hold gate's clock
  inverted, loads the same partials half a cycle early, which the
  comparison cannot see in a simulation without delays; the hold register
  check sees the register change after the falling edge (7,726 cycles).
  Checked by hand once, the same inversion in the pilot unit's hold gate
  fails it in 4,468 cycles. Survivors 106 and 109 lie outside the window
  path.
- **Floorplan check of 6.0** (``eco/6.0/check_floorplan.tcl``, in CI)
  holds each pin's edge and rank against 5.0's final layout under the
  quarter turn and every macro pin on the M4 tracks; ``make
  check-floorplan-6.0-faults`` fails unless it fails on a pin on the wrong
  edge, two pins swapped and a delay macro flipped to MX flush north; it
  does.

Solver start of releases 3.0 and 6.0
------------------------------------

Releases 3.0 and 6.0 start each solve from the warm start with 16 added
to one component in turn. Their test patches (``eco/3.0/solver_tests.patch``
and ``eco/6.0/tests.patch``) carry the model's change, one model check,
a second segment of the swap case and every case generated again. The
figures below were taken on the patched copies at commit 7f87978.

- **Model check** ``test_normal_across_the_reset_normal_is_found``: after
  reset, noise-free DP-QPSK of +-55 per part through a rotation of 90
  degrees about S2, with pilots every 8 cycles. Every lane sample of
  output sub-blocks 0 to 39 must equal the sent pair, or its negation for
  the whole run, within 1 per part, and from solve 6 on the normal must
  be [0, 0, +-n] within 1 and the matrix +-(181, -181j) within 1. The
  model without the added part fails it on all 10,240 lane samples.
- **Swap case, second segment.** After the swap stream has left the
  block, a core reset starts 40 sub-blocks of the same clean stream, with
  result reads at sub-blocks 6, 12, 24 and 38 and STATUS reads at 2, 9
  and 20. It runs in the swap case because the bench holds at most twelve
  runs. The earlier RTL fails it with 5,125 errors: the segment's outputs
  equal its inputs and the result read at sub-block 6 is the normal
  [10084, 0, 0] with the identity. A wrong STATUS value fails it too.
- **Cases generated again.** Every case's solves change (normals by less
  than 0.8 degrees, matrix parts by 2 LSB at most). The outputs of
  ``clip_reads``, ``clips``, ``freeze``, ``fullscale``, ``gaps``,
  ``override``, ``readback``, ``reset_core`` and ``window`` change, and
  those of ``workload``, ``retarder`` and the swap stream do not. On the
  earlier RTL 11 of 6.0's twelve runs fail and all twelve of 3.0's.
- **Solver unit bench** (``tests/unit/solver/run.sh``, in CI on 6.0):
  4,000 solves (3,378 results, 430 degenerate, 192 cancelled by freeze)
  with no mismatch on the free and the gated clock. The earlier RTL fails
  every solve on both.

The mutation check draws anew on the changed RTL. Its new survivors on
both releases are the kinds numbered 104 and 106 above (the Jones stage's
cancel term stuck off, and the lost reset of the solver's result pulses),
now 107 and 110 on 6.0 and 105 and 107 on 3.0, and 6.0's window-path
survivors are 11, 16 and 109, which the window equality bench catches
(``runs/solver-start.rst``).

Not checked: the unit bench never resets the solver, so the count's
reset is seen only through the core resets of the top-level cases
(``reset_core``, ``swap``, ``clips``). The model check leaves solves 3 to
5 unchecked (solve 3 is 26 degrees off, as the start predicts). The bench
ran with one seed in the simulator outside the sign-off command.
