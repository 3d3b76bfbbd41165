Release 2.0 sign-off run
========================

Run ``signoff-12`` is ``make signoff`` in a fresh clone of commit c22a72e
with an empty build folder and an empty home, beside a read-only copy of
the locked limits, bench and cases. It built the frozen 1.0 design from
the tree, laid the 1.1 functional ECO into it and the 1.2 metal-only ECO
into 1.1, applied the 2.0 RTL patch to a copy of the 1.2 sources,
synthesized it and ran the whole flow for 2.0 from the floorplan of the
1.2 layout, and wrote each release's hand-off views. For each release in
turn it ran the sign-off command with ``--release`` on that release's
configuration, the project's own checks on its layout, netlist and source
copy, the check of its hand-off views and its interface figures. It took
68.6 minutes at 8 threads and ended with exit status 0. The same clone
then ran ``make release-1.0 release-1.1 release-1.2`` on that build.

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
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256

The lines of the 2.0 configuration::

    PASS  frozen       4 of 4 items passed
            (outline, ports, pins, pin_order: 0 changes each, against the rebuilt 1.2 layout)
    PASS  goals        5 of 5 items passed
            (power_mw 44.321, at most 51.4; latencies 655 and 140; die 27,924 um2)
    PASS  power        4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 704 of 19786 compare points rest on 20000 random cycles
    PASS  coverage     3 of 3 items passed
            (lines 99.776%, 890 of 892; branches 99.721%, 357 of 358)
    PASS  mutants      2 of 2 items passed
            (all 28 of 30, control 18 of 20; survivors 19, 26, 104, 106)
    PASS  record       19 of 19 items passed
    scan: every chain shifts its pattern through          (380 or 381 flops a core chain)
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit
    GATES CHECK PASS on rtl, synth and layout
    MACRO CLOCKS CHECK PASS on rtl synth layout

Every report gives ``release: true`` and an empty ``not_run`` list. The
record check compared the 2.0 figures with ``runs/signoff.csv``, whose
2.0 rows were written by a run of the 2.0 configuration with ``--record``
in the working build (SIGNOFF PASS, 29 passed, the record itself not
compared), committed as c22a72e. The views of this build equal those of
the working build that the record run judged, all ten by
``scripts/view_checksums.py``; their checksums are kept in
``runs/release-2.0-views.sha256``, and ``make release-2.0`` compares a
rebuild with them.

CI (``.ci/run`` with an empty home) then ran in a clone of commit
fad65e6, which adds the 2.0 checksums and CI's 2.0 steps, taken without
history (``git clone --depth 1``); it passed its six steps in 14.4
minutes::

    PASS model          111 s
    PASS signoff        267 s
    PASS place          101 s
    PASS equivalence     54 s
    PASS early           67 s
    PASS releases       261 s
    6 passed, 0 failed
    release_gated: 1289 points proved, 179 outputs and 1086 macro pins, stores 5965 and 5850
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256

Before and after
----------------

Release 1.2's figures are those of ``signoff-11`` and of the breakdown of
its power run (``runs/power.rst``); 2.0's are this run's and
``runs/power-2.0.rst``, written from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2: ``signoff-11``
     - 2.0: ``signoff-12``
   * - verdict
     - SIGNOFF PASS, ``--release``
     - SIGNOFF PASS, ``--release``, and 1.0, 1.1 and 1.2 again
   * - power on the workload (mW)
     - 57.149
     - 44.321
   * - energy of the workload (nJ)
     - 203.1
     - 157.5
   * - SRAM clock pins (mW)
     - 18.154
     - 6.020
   * - SRAMs, rest of Liberty and fixed figure (mW)
     - 1.109 and 12.400
     - 0.964 and 12.400
   * - clock tree buffers and gates (mW)
     - 3.686
     - 3.631
   * - flop clock pins (mW)
     - 8.021
     - 8.022
   * - flop data (mW)
     - 3.015
     - 2.657
   * - combinational logic (mW)
     - 10.763
     - 10.627
   * - leakage, cells and SRAMs (mW)
     - 0.896
     - 0.876
   * - delay buffer, with its four SRAMs (mW)
     - 26.789
     - 20.105
   * - accumulators, with the window SRAMs (mW)
     - 11.693
     - 5.845
   * - derotator (mW)
     - 5.895
     - 5.814
   * - ingress and Stokes, solver (mW)
     - 2.981, 2.970
     - 3.013, 2.978
   * - coefficients, registers and clip count, window control (mW)
     - 0.634, 0.493, 0.110
     - 0.623, 0.496, 0.110
   * - clock tree, repair, other (mW)
     - 5.583
     - 5.336
   * - setup slack, both modes (ps)
     - +18.9
     - +19.5
   * - hold slack, both modes (ps)
     - +10.5
     - +12.0
   * - static drop, worst rail
     - 1.73% (VSS), VDD 1.68%
     - 1.75% (VSS), VDD 1.58%
   * - synthesized cells, registers
     - 40,244, 5,895
     - 40,897, 5,895
   * - placed cells (spare and tie cells among them)
     - 45,344 (484)
     - 45,423 (484)
   * - clock gates
     - 2
     - 8
   * - SLVT share of cells
     - 24.0%
     - 16.4%
   * - core_clk insertion delay at SS, registers (ps)
     - 164.7 to 184.7, mean 173.4
     - 165.5 to 197.1, mean 180.5
   * - core_clk skew at SS, registers, sign-off (ps)
     - 20.5
     - 34.2
   * - SRAM clock pins at SS (ps)
     - 110.4 to 129.7
     - 117.8 to 136.6
   * - utilization, final
     - 57.9%
     - 58.0%
   * - wire length (um), vias
     - 296,390, 464,166
     - 297,449, 465,398
   * - DRC violations (59 drawn windows)
     - 0
     - 0
   * - coverage, lines and branches
     - 99.78%, 99.72%
     - 99.78%, 99.72%
   * - mutants, all modules and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - sample and matrix latency (cycles)
     - 655 and 140
     - 655 and 140
   * - scan chains (flops)
     - 378 to 400, 1 of 73
     - 380 or 381, 1 of 73

The skew and insertion delay of the table are those of the interface
figures and of the sign-off clocks check; the own layout check, which
counts the gated branches and the SRAMs in one set, reads 122.5 ps of
spread over 110.9 to 214.9 ps.

Layout
------

The 2.0 flow reads the die, rows, tracks, macro places and pins from the
1.2 layout (``scripts/floorplan_def.py``), so the frozen check found no
change to the outline, ports, pins or pin order. Everything else is laid
out anew: the frozen check counts 4,342 cells added, 4,263 removed,
29,998 resized and 41,050 moved against 1.2, which it does not judge
here.

Each SRAM's clock gate becomes the last stage of the SRAM's clock branch,
beside its clock pin. The bank branches hang on the buffered feed of the
estimator gate, a net of the free tree, within 1.5 ps of the aim of 60 ps
ahead of the register mean at SS. The window gates hang on the estimator
gate's output; as ICGx8DC cells they are 15 and 24 ps short of the aim,
and the window macros lead the mean by 44 and 52 ps. In the first try the
bank branches were still 17 to 31 ps off the aim on the root net. The
estimator gate now drives the two window gates over the wire where it
drove two buffers, and its registers arrive 25 ps after the others
(211.7 against 186.3 ps at SS after the tree), which raises the block's
skew from 20.5 to 34.2 ps. Setup and hold are met with it.

Two faults of the flow showed on the new netlist and were fixed in it:

- The register copying took a clock inverter (CKINVDCx20), which the
  placement repair had put on coefficient nets, for a sink. Copies of
  eight coefficient registers were left with 59 to 73 sinks, and the own
  layout check failed them against the limit of 32. The copying and the
  check now count clock buffers and inverters as part of the tree; the
  copies hold 29 sinks at most, and the frozen design and 1.1 and 1.2
  rebuild unchanged.
- The spare clusters had to be placed after the scan chains are stitched
  for the last time, since the chains stitch every scan flop and a spare
  flop has no clock, so they go in ahead of the clock tree. The register
  port of the new placement fills too few bins for four clusters 12 um
  apart, so it takes three and the spread nine; the 22 clusters keep the
  mix and count of 1.1.

Power tries
-----------

Each try was judged after the clock tree with ``make power-estimate``:
placement wires and the activity of a sign-off power run of the unrouted
database, which stops at extraction once the activity is written. On the
routed 1.2 layout the estimate reads 57.503 mW against sign-off's 57.149.

.. list-table::
   :header-rows: 1

   * - Try
     - Measure
     - Power (mW)
     - Setup, hold (ps)
   * - ``rev20-1``
     - the six SRAM clock gates
     - 44.77
     - +16.0, +9.8
   * - ``rev20-2``
     - the same, with the copying fixed
     - 44.66
     - +11.7, +10.1
   * - ``rev20-3``
     - the same, routed: this run
     - 44.32
     - +19.5, +12.0

Not run
-------

- Scan capture, dynamic drop, current density (the kit has no limits),
  timing with a parent and with the sixteen copies together.
- A proof that an SRAM's output after an edge without enable is unused;
  the equivalence with 1.2 proves the rest, and the bench and the macro
  clock check cover this by simulation.
- The sample path unit bench of 1.2 as it stands, which cannot build
  against the 2.0 RTL; CI runs an adapted copy (``doc/verification.rst``).
- DRC beyond the 59 windows that the command draws.
