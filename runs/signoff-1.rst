First whole sign-off run
========================

``signoff run signoff/curassow_pdm.toml`` on the routed layout of run
``eco-1`` (RTL 4599adb, flow 3f6fdd3), both modes, all corners. It ended
SIGNOFF FAIL: 23 checks passed, six failed, five had nothing to judge.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  crossings    fail other/core_rst_n: cfg_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  equiv        fail macros: 2 of 1086 macro inputs differ from the synthesised netlist:
                       u_pilot_sums.u_window.u_macro/clk, u_moments.u_window.u_macro/clk
    FAIL  rtl          error registers: 702 of 5861 registers' next states are undecided, with differences elsewhere
                       fail macros: (the same two clock pins)
    FAIL  ir           fail drop/VDD: 5.4377 % (at most 3), 38.1 mV at u_delay_buffer.g_bank[1].u_sram._016_ (99.009, 131.49)
                       fail drop/VSS: 5.9549 % (at most 3), 41.7 mV at u_delay_buffer.bank_address[1][3]$_DFF_P_ (98.415, 131.22)
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for curassow_pdm

Figures: setup slack +23.2 ps, hold slack +8.6 ps, power 56.5 mW, die
202.61 x 138.24 um (28,009 um2), 44,342 placed cells, 57.6% utilization,
sample latency 655 and matrix latency 140 cycles.

Causes and fixes
----------------

- Crossings: the shift-mode entry for the resets matched nothing, since
  sign-off does not search the shift mode. The entry was dropped.
- Equivalence: the clock tree hung the two window macros on the free
  ``core_clk`` tree, while the RTL clocks them from the estimator's gated
  clock. The clock tree script is being changed to take their early branch
  from the gated tree. The undecided registers of the rtl check are
  expected to follow from the same difference and are judged again after
  it.
- IR drop: the worst points lie in the delay-buffer channels at the north
  edge, whose flops switch every cycle. The grid is being made denser
  there (see the power-grid record).
- Mutants: five survivors in the draw over all modules, listed with their
  reasons in doc/verification.rst and in the pending file.
- Record: the figures are recorded with ``--record`` once the run is clean.
