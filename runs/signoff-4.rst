Fourth whole sign-off run
=========================

``signoff run signoff/curassow_pdm.toml -j 8 --record`` in the working
checkout at flow 321a0f9 (RTL 4599adb), on the 1.5:1 layout with the M6
pairs centred (``runs/outline.rst``) and the bench with the third
``reset_core`` segment. It ended SIGNOFF PASS, the first run to do so, and
wrote its figures to ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 706 of 19702 compare points rest on 20000 random cycles
    PASS  goals        4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS curassow_pdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - die (um)
     - 202.61 x 138.24 (1.466:1)
     - 205.20 x 136.08 (1.508:1)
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
   * - placed cells
     - 44,780
     - 44,454

The two step-7 survivors of the third run are caught by the third
``reset_core`` segment, whose normal keeps the pilot sign test in the
region where the mutated cross-product operand flips it. Survivors 17
(bank 3 write enable stuck at 1), 19 (solver gate test enable inverted)
and 25 (pilot sums' oldest-partial update during reset) change no port;
the reasons are in the verification notes, and ``check-gates`` catches 19.

The project's own checks on this layout (``make -f checks.mk own-checks``
with the final layout and netlist) also pass: scan shift through all 17
chains, known outputs after reset, the layout targets, both latencies on
the final netlist, and the gated clocks' edges on the RTL and both
netlists.

What was not run: dynamic drop, current density, scan capture, and DRC
outside the 59 of 294 windows that the deck drew.
