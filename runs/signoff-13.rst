Release 3.0 sign-off run
========================

Run ``signoff-13`` is ``make -k signoff`` in a fresh clone of commit
21e8a5a with an empty build folder and an empty home, beside a read-only
copy of the locked limits, bench and cases. It built the frozen 1.0 design
from the tree, the 1.1 and 1.2 ECOs and the 2.0 layout as before, applied
the 3.0 RTL patch to a copy of the 2.0 sources, synthesized it against the
800 ps constraints of ``eco/3.0/constraints`` and ran the whole flow for
3.0 from the floorplan of the 2.0 layout, and wrote each release's
hand-off views. For each release in turn it ran the sign-off command with
``--release`` on that release's configuration, the project's own checks,
the check of its hand-off views and its interface figures. It took
82 minutes at 8 threads and ended with exit status 2, from the 3.0
sign-off command alone. The same clone then ran ``make release-1.0
release-1.1 release-1.2 release-2.0`` on that build.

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
    SIGNOFF FAIL curassow_pdm-3.0 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256

The lines of the 3.0 configuration::

    PASS  frozen       4 of 4 items passed
            (outline, ports, pins, pin_order: 0 changes each, against the rebuilt 2.0 layout)
    PASS  goals        5 of 5 items passed
            (power_mw 48.612, at most 57.1; latencies 655 and 140; die 27,924 um2)
    PASS  slack        36 of 36 items passed
            (setup +16.7 ps at 800 ps, hold +8.9 ps, both modes, every corner)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 478 of 19774 compare points rest on 20000 random cycles
    FAIL  bench        15 of 16 items passed
            fail run/case=clips: BENCH FAIL at 211.846 ns: access to 0034 for sub-block 1 phase 32
            reached the core between cycles 106.4 and 112.7, outside the 16-cycle guard
    ERROR coverage     1 of 2 items passed
            error run: run case=clips of curassow_pdm_tb does not pass
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run case=clips of curassow_pdm_tb does not pass
    FAIL  gatesim      22 of 24 items passed
            fail synth/case=clips, final/case=clips: fails from seed1, seed2, seed3, ones
    PASS  record       19 of 19 items passed
    scan: every chain shifts its pattern through          (380 flops a core chain)
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit
    GATES CHECK PASS on rtl, synth and layout
    MACRO CLOCKS CHECK PASS on rtl synth layout

Release 3.0 is not signed off. The four failing checks are the locked
case ``clips`` and the two checks that run it first; they stand in
``tb/pending``, which the lock's row ``*`` allows, and ``--release``
judges them as failures. The record run of the same configuration
without ``--release`` (committed as 21e8a5a) ended SIGNOFF OPEN with
these four open and the other 25 passing. The case times its first
CLIP_COUNT read from the register port's 5 ns edges, away from
``core_clk`` edges and after an idle gap in ns; at 800 ps the read
reaches the core between cycles 106.4 and 112.7, 0.7 cycles outside the
case's own guard of 16 cycles around cycle 96. The 2.0 RTL with its
clock at 800 ps fails it at the same time and place, and every port of
3.0 keeps its output in every cycle, so no RTL can mend it. Every other
report gives ``release: true``; the record check compared the 3.0 figures
with ``runs/signoff.csv``. The views of this build equal those of the
working build that the record run judged, all ten; their checksums are
kept in ``runs/release-3.0-views.sha256``.

CI (``.ci/run`` with an empty home) then ran in a clone of commit
41a6517, which adds the 3.0 checksums, taken without history
(``git clone --depth 1``); it passed its six steps in 16.9 minutes, with
the 3.0 bench, coverage and mutants on the RTL giving SIGNOFF PARTIAL with
the ``tb/pending`` items open::

    PASS model          147 s
    PASS signoff         99 s
    PASS place          105 s
    PASS equivalence     78 s
    PASS early           71 s
    PASS releases       507 s
    6 passed, 0 failed
    equivalence-3.0: 1289 points proved, 179 outputs and 1086 macro pins, stores 5965 and 5850
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256

Before and after
----------------

Release 2.0's figures are those of ``signoff-12`` and ``runs/power-2.0.rst``,
at 889 ps. Release 3.0's are this run's and ``runs/power-3.0.rst``, at
800 ps. Worst slacks per unit are those of the sign-off timing tables
(``scripts/unit_slack.py`` on each run folder, func mode, setup at SS and
hold at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0: ``signoff-12``, 889 ps
     - 3.0: ``signoff-13``, 800 ps
   * - setup slack, func and shift (ps)
     - +19.5 of 889
     - +16.7 of 800
   * - hold slack, func and shift (ps)
     - +12.0
     - +8.9 (shift, FF); func +11.7
   * - worst setup, solver: Jones stage with the CORDIC, power iteration (ps)
     - +21.8, +19.8 of 889
     - +16.7, +16.9 of 800
   * - worst setup, moments, pilot sums (ps)
     - +21.6, +32.3 of 889
     - +17.2, +35.8 of 800
   * - worst setup, Stokes squares of moments and pilot sums (ps)
     - +34.9, +22.5 of 889
     - +25.5, +26.6 of 800
   * - worst setup, derotator, ingress (ps)
     - +19.5, +70.6 of 889
     - +18.5, +34.2 of 800
   * - worst setup, window macro reads (ps)
     - +90.7 (pilot sums) of 889
     - +36.8 (moments) of 800
   * - worst setup, delay buffer, coefficients, register file (ps)
     - +228.7, +164.7, +166.2 of 889
     - +94.1, +71.6, +121.7 of 800
   * - worst hold, any unit, func at FF (ps)
     - +12.0 (register port)
     - +11.7 (register port)
   * - sample input, func setup at SS and hold at FF (ps)
     - +74.7 at 578 ps, +19.4
     - +35.2 at 520 ps (-22.8 at 578 ps), +25.8
   * - sample output, func setup at SS and hold at FF (ps)
     - +276.1 at 400 ps, +44.1
     - +207.4 at 360 ps, +45.0
   * - register port inputs and outputs, func setup (ps)
     - +2,023.2, +2,178.3
     - +1,998.4, +2,169.7
   * - power on the workload (mW)
     - 44.321
     - 48.612 (goal at most 57.1)
   * - energy of the workload (nJ)
     - 157.5 in 3,553 ns
     - 155.9 in 3,208 ns
   * - SRAM clock pins (mW)
     - 6.020
     - 6.666
   * - SRAMs, rest of Liberty and fixed figure (mW)
     - 0.964 and 12.400
     - 0.990 and 12.400
   * - clock tree buffers and gates (mW)
     - 3.631
     - 4.087
   * - flop clock pins (mW)
     - 8.022
     - 9.013
   * - flop data (mW)
     - 2.657
     - 3.020
   * - combinational logic (mW)
     - 10.627
     - 12.435
   * - leakage, cells and SRAMs (mW)
     - 0.876
     - 0.915
   * - delay buffer, with its four SRAMs (mW)
     - 20.105
     - 21.168
   * - accumulators, with the window SRAMs (mW)
     - 5.845
     - 6.179
   * - derotator (mW)
     - 5.814
     - 6.528
   * - ingress and Stokes, solver (mW)
     - 3.013, 2.978
     - 3.397, 3.348
   * - coefficients, registers and clip count, window control (mW)
     - 0.623, 0.496, 0.110
     - 0.704, 0.547, 0.122
   * - clock tree, repair, other (mW)
     - 5.336
     - 6.619
   * - static drop, worst rail
     - 1.75% (VSS), VDD 1.58%
     - 1.68% (VDD), VSS 1.65%
   * - synthesized cells, registers
     - 40,897, 5,895
     - 40,952, 5,895
   * - placed cells (spare and tie cells among them)
     - 45,423 (484)
     - 46,174 (484)
   * - flops in the layout (66 spare flops among them), power (mW)
     - 6,223, 10.679
     - 6,219, 12.033
   * - clock gates
     - 8
     - 8
   * - Vt shares of cells: SLVT, LVT, RVT
     - 16.4%, 32.1%, 51.5%
     - 26.0%, 30.4%, 43.6%
   * - core_clk insertion delay at SS, registers (ps)
     - 165.5 to 197.1, mean 180.5
     - 160.7 to 185.5, mean 171.5
   * - core_clk skew at SS, registers, sign-off (ps)
     - 34.2
     - 25.3
   * - SRAM clock pins at SS (ps)
     - 117.8 to 136.6
     - 124.9 to 133.4
   * - utilization, start and final
     - 54.5%, 58.0%
     - 54.5%, 58.3%
   * - wire length (um), vias
     - 297,449, 465,398
     - 296,973, 462,992
   * - DRC violations (59 drawn windows)
     - 0
     - 0
   * - coverage, lines and branches
     - 99.78%, 99.72%
     - not measured: the locked case ``clips`` fails first
   * - mutants, all modules and control
     - 28 of 30, 18 of 20
     - not measured: the locked case ``clips`` fails first
   * - sample and matrix latency (cycles)
     - 655 and 140
     - 655 and 140
   * - scan chains (flops)
     - 380 or 381, 1 of 73
     - 380 each, 1 of 73

The skew and insertion delay of the table are those of the interface
figures and of the sign-off clocks check. The own layout check, which
counts the gated branches and the SRAMs in one set, reads 115.1 ps of
spread over 114.1 to 202.6 ps for 3.0, against 122.5 ps over 110.9 to
214.9 ps for 2.0; most of the spread is the SRAMs' planned lead.

The 3.0 power is 4.3 mW higher. The Liberty power without leakage rises
from 31.0 to 35.3 mW (14%), a little more than the 11% faster clock,
since the repairs at 800 ps added 751 placed cells and raised the SLVT
share. The workload's energy is 1% lower, because the same samples take
10% less time and the fixed figures count for less of it. The SLVT share
rose from 16.4 to 26.0%, after the swap at the end of the flow brought it
down from 36.0% (below).

Layout
------

The 3.0 flow reads the die, rows, tracks, macro places and pins from the
2.0 layout (``scripts/floorplan_def.py``), so the frozen check found no
change to the outline, ports, pins or pin order. The rest is laid out
anew with the 2.0 settings and the 800 ps constraints: the frozen check
counts 5,900 cells added, 5,149 removed, 31,422 resized and 40,243 moved
against 2.0, which it does not judge here. The clock tree script is 2.0's.
The bank branches hang on the root net, 38 to 47 ps ahead of the register
mean at SS; the window gates on the estimator gate's output, 40.7 and
46.7 ps ahead. The estimator's registers arrive about 14 ps after the
others, which the path report keeps as a useful skew, and the block's
skew at SS is 25.3 ps against 2.0's 34.2.

The last stage swaps SLVT cells with setup slack to LVT after routing,
4,634 of them, in 1,286 rounds timed on the extracted database, until
26.0% of the cells are SLVT. Their footprint and pins are those of the
SLVT cells, so no wire changed, and the flow's setup slack stayed at
+9.9 ps.

Tries
-----

Each try is a row of ``runs/runs.csv``; its path report is in
``runs/timing-3.0.rst``.

.. list-table::
   :header-rows: 1

   * - Try
     - Change and reason
     - Setup, TNS, hold (ps); power (mW)
   * - ``rev30-0``
     - the 2.0 netlist at 800 ps, placed: the starting point
     - -11.0, -37.5, +9.4 placed; 11 failing endpoints
   * - ``rev30-1``
     - the 2.0 RTL synthesized for 800 ps: every class was logic-bound
     - +0.3 placed; -10.9, -33.9 after the tree, 11 failing endpoints,
       all but three in the CORDIC; -14.9, -98.7 at global route
   * - ``rev30-2``
     - the CORDIC's sums formed ahead of its sign decisions: its load
       step waited 87 ps for the input signs and its second
       micro-rotation for the first one's sign
     - +13.0 placed; +7.1, 0.0 after the tree, 49.39 estimated; +9.8
       routed; +16.7 and 48.98 at sign-off, but 36.0% SLVT
   * - ``rev30-3``
     - SLVT cells swapped to LVT after routing, down to 26.0%, with a
       floor of 8 ps
     - +9.6 and 48.62 at sign-off, on the moments window read
   * - ``rev30-4``
     - the same swap without giving up setup slack: this run
     - +16.7, +8.9 and 48.61 at sign-off

Placed timing was within 5% of the period from ``rev30-1`` on, and global
routing had no overflow in every try that was routed. The CORDIC change was
the one RTL change; the clock tree was kept, as the path report showed
its one planned skew balanced (``runs/timing-3.0.rst``, Clock tree).

Not run
-------

- Coverage and mutants on 3.0, which run every case of the locked bench
  and stop at ``clips``; the 3.0 RTL differs from 2.0's in the CORDIC
  alone, which the equivalence with 2.0 proves.
- Scan capture, dynamic drop, current density (the kit has no limits),
  timing with a parent and with the sixteen copies together.
- DRC beyond the 59 windows that the command draws.
