Release sign-off run
====================

Run ``signoff-6`` is ``make signoff`` in a fresh clone of commit 439fabc
with an empty build folder. It rebuilt synthesis, the layout flow to GDS
and the hand-off views, ran the sign-off command in both modes at every
corner, the project's own checks on the final layout and netlist, the
check of the hand-off views and the interface figures. It took 20.8
minutes at 8 threads and ended with exit status 0. Release 1.0 is built
from this commit's inputs.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 706 of 19702 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan: every chain shifts its pattern through
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit
    GATES CHECK PASS on rtl, synth and layout
    5 passed, 0 failed
    check_views: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-6
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - die (um)
     - 202.61 x 138.24 (1.466:1)
     - 205.20 x 136.08 (1.508:1)
   * - die area (um^2)
     - 28,009
     - 27,924
   * - setup slack (ps)
     - +25.9
     - +19.1
   * - hold slack (ps)
     - +10.1
     - +10.5
   * - clock skew, core_clk (ps)
     - 26.8
     - 20.5
   * - static drop, worst rail
     - 1.65%
     - 1.72%
   * - power (mW)
     - 57.3
     - 57.0
   * - mutants, all modules
     - 25 of 30
     - 27 of 30
   * - mutants, control logic
     - 18 of 20
     - 18 of 20
   * - placed cells
     - 44,780
     - 44,454
   * - sample and matrix latency (cycles)
     - 655 and 140
     - 655 and 140

The figures equal those of the fourth and fifth runs, and the record
check compared them with ``runs/signoff.csv``, which the fourth run
wrote. The views of this build equal those of the fifth run byte for byte
(DEF, LEF, netlist, SPEF, Liberty, SDC), and its GDS equals the working
build's by KLayout's layout comparison. The latencies of every sample and
matrix are in ``runs/latency.rst``, written from this run's logs, and the
interface figures in the README and the integration notes are this run's
``make interfaces`` table.

The DRC deck ran on 59 of the die's 294 windows. Two further draws with
``signoff run signoff/curassow_pdm.toml --only drc --seed 2`` and
``--seed 3`` on a GDS equal to this one also passed; how far the three
draws overlap was not measured.

What was not run: scan capture, dynamic drop, current density, and DRC
outside the drawn windows.
