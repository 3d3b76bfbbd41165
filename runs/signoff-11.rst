Release 1.2 sign-off run
========================

Run ``signoff-11`` is ``make signoff`` in a fresh clone of commit 1f698b5
with an empty build folder and an empty home, beside a read-only copy of
the locked limits. It built the frozen 1.0 design from the tree, applied
the 1.1 patches to a copy of the sources, synthesized it and laid the 1.1
functional ECO into the 1.0 database, applied the 1.2 patches to a copy of
the 1.1 sources, synthesized it and laid the 1.2 metal-only ECO into the
1.1 database, and wrote each release's hand-off views. For each release
in turn it ran the sign-off command with ``--release`` on that release's
configuration, the project's own checks on its layout, netlist and source
copy, the check of its hand-off views and its interface figures. It took
55.8 minutes at 8 threads and ended with exit status 0. The same clone
then ran ``make release-1.0 release-1.1 eco-masks-1.2`` on that build.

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
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    mask_changes: 13 of 48 layers changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    mask_changes: base layers (below the first metal) changed: none

The lines of the 1.2 configuration::

    PASS  frozen       8 of 8 items passed
            (base_layers, placement, pins, pin_order, outline, ports, clock_tree: 0 changes each;
             clock_tree: frozen.except allows 1 change, the spare flop spare_c01_sdfhx1_1)
    PASS  goals        8 of 8 items passed
            (cells_added, cells_removed, cells_resized, cells_moved: 0, at most 0)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 709 of 19825 compare points rest on 20000 random cycles
    PASS  coverage     3 of 3 items passed
            (lines 99.776%, 890 of 892; branches 99.721%, 357 of 358)
    PASS  mutants      2 of 2 items passed
            (all 27 of 30, control 18 of 20; survivors 18, 20, 26, 104, 106)
    PASS  record       19 of 19 items passed
    scan: every chain shifts its pattern through          (chain 9: 400 flops)
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit

Every report gives ``release: true`` and an empty ``not_run`` list. The
record checks compared each configuration's figures with
``runs/signoff.csv``, whose rows for 1.0 and 1.1 were written by runs of
their configurations with ``--record`` in the working build, and whose
rows for 1.2 were written by the record run of commit 6f50b0e (SIGNOFF
PASS, 29 passed, the record itself not compared). The sign-off command
does not take ``--record`` together with ``--release``, so the record is
written in a run of its own before the release run. The views of this
build equal those of the working build that the record run judged, all
ten by ``scripts/view_checksums.py``; their checksums are kept in
``runs/release-1.2-views.sha256`` for the start of a later ECO, and
``make release-1.2`` compares a rebuild with them.

CI (``.ci/run`` with an empty home) then ran in a clone of commit
5186b20, which adds the checksums and ``make release-1.2``, taken without
history (``git clone --depth 1``); it passed its six steps in 12.0
minutes::

    PASS model           80 s
    PASS signoff        256 s
    PASS place          117 s
    PASS equivalence     18 s
    PASS early           79 s
    PASS releases       163 s
    6 passed, 0 failed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256

An earlier CI run, of commit 6f50b0e in a full clone on 6 cores beside
the record run, passed the same six steps in 18.4 minutes.

A first try of this run, on commit 1b4f120, passed the rebuild of 1.0 and
1.1 and stopped at its first sign-off, which the command refused
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), since it was started with ``--record`` as
well. Its build also showed that ``make signoff`` of a clean checkout
did not build 1.2's synthesized netlist, which the metal ECO does not
read but the equiv check does; commit 6f50b0e made ``signoff-1.2`` and
``make all`` build it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, ``signoff-9`` (the same in this run)
     - 1.2: ``signoff-11``
   * - verdict
     - SIGNOFF PASS, ``--release``
     - SIGNOFF PASS, ``--release``, and 1.0 and 1.1 again
   * - setup slack, both modes (ps)
     - +18.9
     - +18.9
   * - hold slack, both modes (ps)
     - +10.5
     - +10.5
   * - clock skew, core_clk (ps)
     - 20.5
     - 20.5
   * - static drop, worst rail
     - 1.73% (VSS)
     - 1.73% (VSS)
   * - power (mW)
     - 57.1
     - 57.1
   * - synthesized cells
     - 40,071
     - 40,244
   * - placed cells
     - 45,344 (484 spare and tie cells)
     - 45,344 (the same cells)
   * - utilization, final
     - 57.9%
     - 57.9%
   * - wire length (um), vias
     - 296,097, 463,982
     - 296,390, 464,166
   * - DRC violations (59 drawn windows)
     - 0
     - 0
   * - mutants, all modules and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - sample and matrix latency (cycles)
     - 655 and 140
     - 655 and 140
   * - scan chains (flops)
     - 378 to 399, 1 of 73
     - 378 to 400, 1 of 73
   * - cells added, removed, resized, moved
     - 1,008, 140, 0, 0 (against 1.0)
     - 0, 0, 0, 0 (against 1.1)
   * - nets rerouted
     - 1,286
     - 44
   * - base layers changed
     - (not kept)
     - none
   * - new logic, worst setup and hold (ps)
     - count +97.5, read data +100.2; hold +35.3 or more
     - read term into the count +28.0 and +42.0; READ_CLEAR write
       +385.5 and +58.4; read data bit 1 +63.9 and +78.8

The 1.1 column's figures are those that ``runs/signoff-9.rst`` records;
the 1.1 configuration of this run, whose views equal that run's, gave
each of them again. Wire length and vias are from this run alone. Setup and
hold are set by paths of the 1.0 layout in both releases. The new
logic's figures are those of the ECO's report session
(``runs/eco-1.2.rst``), with the flow's own parasitics. The synthesized
netlist of 1.2 differs from 1.1's, since synthesis of the changed RTL
restructured logic elsewhere; the layout keeps 1.1's cells, and the equiv
check proved it equal to that netlist.

What was not run: scan capture, dynamic drop, current density, DRC
outside the drawn windows, and timing with a parent. The rtl check
rests on random cycles for 706 of 19,702 compare points in 1.0, 479 of
19,822 in 1.1 and 709 of 19,825 in 1.2; it is not a full proof there.
