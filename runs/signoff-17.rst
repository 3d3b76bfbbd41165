Release 5.0 sign-off run
========================

Run ``signoff-17`` is ``make signoff`` in a fresh clone of commit 8ee984a
with an empty build folder and an empty home, beside a read-only copy of
the locked limits, bench and cases, at 8 threads. It built the frozen 1.0
design, the 1.1 and 1.2 ECOs and the 2.0, 3.0, 4.0 and 5.0 layouts, and
for each of the seven configurations in turn ran the sign-off command
with ``--release``, the project's own checks, the check of the hand-off
views and the interface figures, and closed with the rebuild check of
every release. It started at 06:23 and ended at 08:38 with exit status 0.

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
    SIGNOFF PASS curassow_pdm-3.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-4.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    SIGNOFF PASS curassow_pdm-5.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-4.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-5.0-views.sha256

All seven releases are signed off, with every own script passing and the
views of each equal to their checksums. Release 5.0's layout is that of
commit 3725a99, whose views the run rebuilt equal to the checksums taken
in the working build.

Its 30 checks include power (39.86 mW on the workload at TT), ir (1.50%
on VDD, 1.95% on VSS, at most 3%) and goals (``power_mw`` 39.861 against
at most 41.0, ``cell_area_um2`` 6,402.8 against at most 6,500,
``die_area_um2`` 24,499 against at most 25,200; latencies 655 and 140),
with the bench (16 of 16), gate simulation (24 of 24), coverage (lines
99.789%, 947 of 949; branches 99.733%, 373 of 374), mutants (28 of 30,
17 of 20 in control; survivors 11, 16, 106, 108 and 109), equivalence,
slack in both modes at every corner (setup +18.7 ps, hold +6.2 ps), the
frozen check of ports and pin order against the 4.0 layout, routing,
DRC, LVS and its record. Its own checks: scan, known outputs, layout,
latency, gated clocks and its macro clock check.

Before it, 5.0's record was written by a run of its own in the working
build (``make signoff-5.0 SIGNOFF_ARGS=--record`` on the layout of
3725a99): SIGNOFF PASS with 29 checks passed (record has nothing to judge
when it is written), and the same figures; commit 8ee984a holds that
record and the view checksums.

Not run
-------

- Scan capture, dynamic drop and current density, as in every release.
- DRC on the windows that the deck does not draw.
- The rtl check's random cycles stand where its proof does not reach, as
  in the earlier releases.
- The macros check did not compare the views of ``fakeram7_64x256``,
  which the shared part of the configurations lists and 5.0 does not
  place.
- Power and drop of the SRAMs rest on their typical-only views and the
  fixed figures of the limits; glitch power is left out.
- The window path's equality with 4.0's is shown by its unit bench, not
  proved; the proof of the 5.0 RTL against 4.0's leaves out the window
  control, moment and pilot units.

5.0 against 4.0
---------------

The 4.0 figures are those of this run, whose 4.0 views equal those of
``signoff-16``. Cell
areas come from ``make area-breakdown-4.0`` and ``area-breakdown-5.0``
(``scripts/area_breakdown.py``), power and drop from ``make
power-compare-5.0`` (``scripts/power_compare.py``) with the own check of
each release beside sign-off (``make power-check-4.0`` and
``power-check-5.0``), the worst path of each unit from
``scripts/unit_slack.py`` on each sign-off run, and ports, clocks and
window macro from ``make interfaces-4.0`` and ``interfaces-5.0``, all on
the run's build folder. The area targets ran in the run's clone. The
5.0 power check and the own checks in the compare came after commit
8ee984a, so those two ran from commit 9d0aa1a's Makefile with ``BUILD``
set to the run's folder; the working build, whose 4.0 and 5.0 views equal
the run's, gave the same tables.

Overview
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 5.0
   * - Die (um)
     - 205.20 x 136.08 (27,924 um2, 1.508:1)
     - 192.24 x 127.44 (24,499 um2, 1.5085:1)
   * - Core (um)
     - 200.88 x 131.76 (26,468 um2)
     - 187.92 x 123.12 (23,137 um2)
   * - Utilization at the floorplan, final
     - 54.1%, 57.8%
     - 54.4%, 57.9%
   * - Macros
     - two fakeram7_256x256, two fakeram7_64x256; 8,698.2 um2
     - two fakeram7_256x256, one fakeram_256x128; 6,990.5 um2
   * - Cells, sign-off count (um2)
     - 6,605.9
     - 6,402.8
   * - Cells synthesized
     - 40,799 (5,629.7 um2)
     - 39,695 (5,588.8 um2)
   * - Cells placed, function cells
     - 45,823
     - 43,932
   * - Flops as synthesized, copies
     - 5,743; 310 copy flops and 352 inverters
     - 5,952; 138 copy flops and 154 inverters
   * - Clock gates
     - 8
     - 9
   * - Setup, func, SS (ps)
     - +18.0 (u_solver.u_jones)
     - +18.7 (u_moments)
   * - Setup, shift, SS (ps)
     - +5,224.8
     - +5,120.3
   * - Hold, FF (ps)
     - +9.4 (u_cfg_reset, shift; func +12.1)
     - +6.2 (u_delay_buffer, both modes)
   * - SLVT share of cells
     - 19.4%
     - 25.0%
   * - core_clk insertion delay at SS, registers (ps)
     - 166.0 to 179.8, mean 171.4, skew 13.8
     - 173.6 to 194.2, mean 183.4, skew 20.6
   * - core_clk insertion delay at FF, registers (ps)
     - 104.0 to 117.7, skew 13.7
     - 110.0 to 130.7, skew 20.6
   * - SRAM clock pins at SS (ps)
     - 109.3 to 147.4 (window macros 24.1 and 32.3 ahead of the mean)
     - 124.3 to 130.9 (window macro 59.2 ahead)
   * - Wire length (um)
     - 283,580
     - 289,205
   * - Sample and matrix latency (cycles)
     - 655, 140
     - 655, 140
   * - Scan
     - 16 chains of 373 or 374 flops, 73 on cfg_clk
     - 16 chains of 376 or 377 flops, 73 on cfg_clk

Worst path of each unit
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps at the unit's endpoints, setup at SS and hold at FF in
func mode (``scripts/unit_slack.py``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup, 4.0
     - Setup, 5.0
     - Hold, 4.0
     - Hold, 5.0
   * - ``u_ingress``
     - +62.1
     - +37.8
     - +12.5
     - +8.4
   * - ``u_moments``
     - +30.3
     - +18.7
     - +12.6
     - +6.6
   * - ``u_pilot_sums``
     - +45.0
     - +26.1
     - +13.0
     - +9.7
   * - ``u_window_ctrl``
     - +162.7
     - +133.8
     - +15.2
     - +12.0
   * - ``u_delay_buffer``
     - +272.4
     - +169.2
     - +12.1
     - +6.2
   * - ``u_solver``
     - +147.6
     - +60.2
     - +12.4
     - +7.8
   * - ``u_derotator``
     - +28.3
     - +21.8
     - +16.7
     - +14.8
   * - ``u_coeff``
     - +151.8
     - +54.4
     - +13.6
     - +7.8
   * - ``u_regs``
     - +216.9
     - +66.2
     - +14.4
     - +11.9
   * - ``u_reg_port``
     - +237.9
     - +149.8
     - +14.3
     - +10.8
   * - ``u_clip_count``
     - +150.9
     - +34.2
     - +19.1
     - +16.3
   * - ``u_solver.u_jones``
     - +18.0
     - +21.7
     - +12.6
     - +6.4
   * - ``u_solver.u_iteration``
     - +25.0
     - +21.0
     - +12.4
     - +8.1
   * - window macro inputs
     - +496.8 (pilots), +498.1 (moments)
     - +72.8
     - +21.3 (pilots), +20.3 (moments)
     - +38.1
   * - delay macro inputs
     - +312.1
     - +391.3
     - +25.6
     - +20.3

The worst setup end of 5.0 is in the moment sums, whose oldest words now
come from one macro that also feeds the pilot sums. The window macro's
inputs keep +72.8 ps: its write data passes the four-way word select,
whose select registers each drive 81 to 128 gates, where 4.0's windows
took their partials straight from the flops. Units that are sub-units in
the timing tables (``u_solver.u_jones``, ``u_solver.u_iteration``) stand
in rows of their own; the rows of ``u_solver`` hold its other ends.

Ports
~~~~~

Worst slack in ps (``make interfaces-4.0`` and ``interfaces-5.0``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup SS, 4.0
     - Setup SS, 5.0
     - Hold FF, 4.0
     - Hold FF, 5.0
   * - ``in_*``
     - 578 ps
     - +59.9
     - +43.8
     - +25.7
     - +17.8
   * - ``out_*``
     - 400 ps
     - +251.2
     - +177.0
     - +40.5
     - +49.9
   * - ``reg_*`` in, ``cfg_rst_n``
     - 2.5 ns
     - +1,914.1
     - +1,952.0
     - +14.5
     - +7.7
   * - ``reg_*`` out
     - 2.5 ns
     - +2,162.8
     - +2,095.3
     - +54.8
     - +67.7


Cell area by kind
~~~~~~~~~~~~~~~~~

The groups of 4.0's breakdown (``runs/area-4.0.rst``), final cells with
the taps. Sign-off's ``cell_area_um2`` is the total without taps and end
caps: 6,605.9 um2 in 4.0 and 6,402.8 um2 in 5.0. The last column gives the
measure taken on each group, with what 4.0's breakdown expected of it.

.. list-table::
   :header-rows: 1

   * - Kind
     - 4.0 cells
     - 4.0 um2
     - 5.0 cells
     - 5.0 um2
     - Change
     - Measure (expected saving)
   * - Flops, as synthesized
     - 5,743
     - 1,675.42
     - 5,952
     - 1,737.21
     - +61.79
     - none; 5.0 adds the 207-flop hold register (about 75 um2)
   * - Scan swap
     - 5,743
     - 418.66
     - 5,952
     - 433.90
     - +15.24
     - none (set by the design)
   * - Clock gates, as synthesized
     - 8
     - 2.22
     - 9
     - 2.49
     - +0.27
     - none; 5.0 has the hold register's two gates and one window gate in place of two
   * - Combinational logic, as synthesized
     - 34,264
     - 3,875.99
     - 32,989
     - 3,772.94
     - -103.05
     - synthesis at high effort, best of four builds (47 um2 at one build on 4.0)
   * - Register copies
     - 662
     - 140.74
     - 292
     - 59.54
     - -81.20
     - 30 sinks a copy in place of 28 (13 um2 at 31); the best-of-four netlist gives 19 of the 44 copied bits fewer than 31 sinks
   * - Spare cells
     - 440
     - 61.27
     - 440
     - 61.27
     - +0.00
     - none (4.0's masters and share)
   * - Tie cells
     - 174
     - 7.61
     - 78
     - 3.41
     - -4.20
     - none
   * - Taps and end caps
     - 3,696
     - 107.78
     - 3,476
     - 101.36
     - -6.42
     - the smaller die (not counted by sign-off)
   * - Clock tree buffers
     - 179
     - 40.24
     - 239
     - 37.21
     - -3.03
     - none
   * - Hold buffers
     - 1,427
     - 118.03
     - 836
     - 49.63
     - -68.40
     - window macro clock ahead by 59 ps (up to 8.8 um2), the kit's hold cells, a 4 ps hold margin (11 um2 from trimming)
   * - Repair buffers
     - 2,256
     - 156.41
     - 2,443
     - 160.07
     - +3.66
     - none
   * - Port buffers
     - 370
     - 30.88
     - 370
     - 21.88
     - -9.00
     - BUFx2 in place of BUFx4 (about 12 um2)
   * - Logic rebuilt by repair
     - 300
     - 33.52
     - 284
     - 32.44
     - -1.08
     - none
   * - Upsizing over synthesis
     - 1,713
     - 44.95
     - 1,414
     - 30.81
     - -14.14
     - one drive size less after routing where 25 ps of slack allow (28 um2 at 50 ps on 4.0)

Cell area by unit
~~~~~~~~~~~~~~~~~

Synthesized and final um2; added cells go to the unit of their sinks.

.. list-table::
   :header-rows: 1

   * - Unit
     - 4.0 synthesized
     - 4.0 final
     - 5.0 synthesized
     - 5.0 final
   * - ``u_cfg_reset``
     - 0.58
     - 0.80
     - 0.58
     - 0.80
   * - ``u_clip_count``
     - 22.25
     - 25.06
     - 21.16
     - 23.63
   * - ``u_coeff``
     - 64.40
     - 190.59
     - 64.55
     - 121.93
   * - ``u_core_reset``
     - 0.58
     - 0.89
     - 0.58
     - 0.87
   * - ``u_delay_buffer``
     - 491.83
     - 650.28
     - 493.04
     - 626.55
   * - ``u_derotator``
     - 1,563.52
     - 1,653.20
     - 1,562.36
     - 1,651.75
   * - ``u_est_gate``
     - 0.28
     - 1.81
     - 0.28
     - 4.18
   * - ``u_ingress``
     - 106.49
     - 198.58
     - 106.27
     - 159.91
   * - ``u_moments``
     - 1,025.15
     - 1,150.64
     - 995.48
     - 1,111.05
   * - ``u_pilot_sums``
     - 696.63
     - 789.83
     - 689.65
     - 777.97
   * - ``u_reg_port``
     - 61.73
     - 77.16
     - 61.35
     - 73.57
   * - ``u_regs``
     - 140.80
     - 168.22
     - 137.88
     - 161.98
   * - ``u_sol_gate``
     - 0.28
     - 0.70
     - 0.28
     - 0.29
   * - ``u_solver``
     - 1,366.53
     - 1,505.82
     - 1,320.23
     - 1,449.66
   * - ``u_window_ctrl``
     - 41.22
     - 49.15
     - 74.58
     - 84.70
   * - ``flow``
     - 0.00
     - 199.53
     - 0.00
     - 191.32
   * - ``top``
     - 47.47
     - 51.45
     - 60.52
     - 63.98
   * - ``total``
     - 5,629.73
     - 6,713.71
     - 5,588.79
     - 6,504.17

Power and drop
~~~~~~~~~~~~~~

From this run's sign-off power and ir checks, split by
``scripts/power_breakdown.py``'s measure (``make power-compare-5.0``). The
window macro makes 0.104 clock events a cycle against 0.052 for 4.0's two
(8 accesses in a sub-block of 64 where each of 4.0's made 2 at most), so
the macros' clk pins take 0.157 mW more and the fixed figures 0.1 mW
more; one macro's leakage and pins less (0.130 mW), the shorter clock tree
and fewer clock pins of flops, and the smaller combinational logic give
back more, and the total falls by 0.869 mW. The unit rows move the window
macro from the accumulators (4.0) to the window control (5.0).

Totals and sign-off's groups
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - mW
     - 4.0
     - 5.0
     - Change
   * - Total on the workload
     - 40.730
     - 39.861
     - -0.869
   * - Internal
     - 17.779
     - 17.152
     - -0.627
   * - Switching
     - 9.922
     - 9.706
     - -0.216
   * - Leakage
     - 0.629
     - 0.503
     - -0.125
   * - Sequential (flops whole)
     - 10.310
     - 10.010
     - -0.300
   * - Combinational
     - 10.768
     - 10.368
     - -0.401
   * - Clock (tree and gates)
     - 3.553
     - 3.257
     - -0.296
   * - Macros (Liberty and fixed)
     - 16.099
     - 16.226
     - +0.127

By part
"""""""

.. list-table::
   :header-rows: 1

   * - mW
     - 4.0
     - 5.0
     - Change
   * - Macros, clk pins
     - 3.088
     - 3.246
     - +0.157
   * - Macros, other pins and leakage
     - 0.611
     - 0.481
     - -0.130
   * - Clock tree buffers and inverters
     - 3.487
     - 3.205
     - -0.283
   * - Clock gates
     - 0.065
     - 0.052
     - -0.013
   * - Flop clock pins
     - 7.642
     - 7.363
     - -0.278
   * - Flop data
     - 2.668
     - 2.646
     - -0.021
   * - Combinational logic
     - 10.768
     - 10.368
     - -0.401
   * - Macros, fixed figure of the limits
     - 12.400
     - 12.500
     - +0.100

By unit
"""""""

.. list-table::
   :header-rows: 1

   * - mW, macros with their fixed figure
     - 4.0
     - 5.0
     - Change
   * - ingress and Stokes
     - 3.025
     - 3.028
     - +0.003
   * - accumulators
     - 5.790
     - 2.847
     - -2.943
   * - window control
     - 0.110
     - 3.087
     - +2.977
   * - solver
     - 2.966
     - 2.923
     - -0.044
   * - coefficients
     - 0.720
     - 0.448
     - -0.272
   * - derotator
     - 5.772
     - 5.676
     - -0.096
   * - registers, clip count
     - 0.495
     - 0.494
     - -0.001
   * - delay buffer
     - 16.297
     - 16.270
     - -0.027
   * - spare cells, used
     - 0.000
     - 0.000
     - +0.000
   * - spare cells
     - 0.000
     - 0.000
     - +0.000
   * - clock tree, repair, other
     - 5.556
     - 5.090
     - -0.465

By macro
""""""""

.. list-table::
   :header-rows: 1

   * - Macro
     - Release
     - Master
     - Total (mW)
     - Fixed (mW)
     - clk pin (mW)
     - Clock events a cycle
   * - ``u_delay_buffer.g_bank[0].u_sram.u_macro``
     - 4.0
     - fakeram7_256x256
     - 6.647
     - 5.000
     - 1.465
     - 0.484
   * - ``u_delay_buffer.g_bank[1].u_sram.u_macro``
     - 4.0
     - fakeram7_256x256
     - 6.629
     - 5.000
     - 1.466
     - 0.484
   * - ``u_moments.u_window.u_macro``
     - 4.0
     - fakeram7_64x256
     - 1.411
     - 1.200
     - 0.079
     - 0.026
   * - ``u_pilot_sums.u_window.u_macro``
     - 4.0
     - fakeram7_64x256
     - 1.413
     - 1.200
     - 0.079
     - 0.026
   * - ``u_delay_buffer.g_bank[0].u_sram.u_macro``
     - 5.0
     - fakeram7_256x256
     - 6.648
     - 5.000
     - 1.465
     - 0.484
   * - ``u_delay_buffer.g_bank[1].u_sram.u_macro``
     - 5.0
     - fakeram7_256x256
     - 6.629
     - 5.000
     - 1.466
     - 0.484
   * - ``u_window_ctrl.u_window.u_macro``
     - 5.0
     - fakeram_256x128
     - 2.950
     - 2.500
     - 0.315
     - 0.104

The delay buffer's macros take 0.969 in 4.0 (2 macros, 2.931 mW at their
clk pins) and 0.969 in 5.0 (2 macros, 2.931 mW at their clk pins) clock
events a cycle.

Own check beside sign-off
"""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off (mW)
     - Own check (mW)
     - Own minus sign-off
     - VDD drop, sign-off / own (%)
     - VSS drop, sign-off / own (%)
   * - 4.0
     - 40.730
     - 40.877
     - +0.147
     - 1.63 / 1.51
     - 1.36 / 1.26
   * - 5.0
     - 39.861
     - 40.020
     - +0.159
     - 1.50 / 1.41
     - 1.95 / 1.74

Drop
""""

.. list-table::
   :header-rows: 1

   * - Release
     - Rail
     - Worst drop, mV (% of 0.70 V)
     - Worst point
     - Worst point of each region
   * - 4.0
     - VDD
     - 11.40 (1.63%)
     - ``clkbuf_3_0_0_core_clk`` (65.4, 129.3), north 17 um, between u_moments.u_window and u_delay_buffer.g_bank[0]
     - channel x 110.6 to 131.7: 6.76 mV at (117.6, 97.5); north 17 um: 11.39 mV at (65.3, 129.3)
   * - 4.0
     - VSS
     - 9.55 (1.36%)
     - ``rebuffer4916`` (167.4, 54.0), between u_delay_buffer.g_bank[1] and the east edge
     - channel x 110.6 to 131.7: 7.03 mV at (115.0, 113.4); north 17 um: 9.53 mV at (65.3, 129.6)
   * - 5.0
     - VDD
     - 10.50 (1.50%)
     - ``clkbuf_1_0__f_core_clk`` (146.0, 61.8), between u_delay_buffer.g_bank[1] and the east edge
     - channel x 89.0 to 110.1: 7.12 mV at (103.8, 105.0); north 17 um: 7.83 mV at (53.3, 114.2)
   * - 5.0
     - VSS
     - 13.70 (1.95%)
     - ``clkbuf_0__1986_`` (49.0, 65.3), between u_window_ctrl.u_window and u_delay_buffer.g_bank[0]
     - channel x 89.0 to 110.1: 7.62 mV at (103.9, 105.3); north 17 um: 9.15 mV at (48.8, 119.3)
