Third whole sign-off run
========================

``signoff run signoff/curassow_pdm.toml --record`` on the routed layout of
run ``eco-3`` (RTL 4599adb, flow a91dce7): the second run's layout with the
copies' scan-enable nets repaired. It ended SIGNOFF OPEN: 27 checks pass,
and the mutant check fails on a row of the pending list.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 705 of 19702 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN curassow_pdm (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack (ps)
     - +29.7
     - +25.9
   * - hold slack (ps)
     - +9.0
     - +10.1
   * - slew pins over the limit
     - 36
     - 0 (worst 0.274 ns against 0.32)
   * - static drop, worst rail
     - 1.63%
     - 1.65%
   * - power (mW)
     - 57.2
     - 57.3
   * - placed cells
     - 44,763
     - 44,780

The scan-enable nets were the only change: the copy stage now repairs them
with the case analysis on ``scan_en`` lifted, since the repair had passed
them over as constant. The project's own checks on this layout also pass
(``make -f checks.mk own-checks`` with the final layout and netlist): all 17
chains shift, outputs are known after reset, every layout target is met
(SLVT 23.6%, at most 29 sinks a copy, pins on their edges), and the final
netlist keeps latencies of 655 and 140 cycles.

What was not run: dynamic drop, current density, and a second draw of the
DRC windows (the deck ran on 59 of 294).
