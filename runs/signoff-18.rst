Release 6.0 sign-off run
========================

Run ``signoff-18`` is ``make signoff`` in a fresh clone of commit 19da1f5
with an empty build folder and an empty home, beside a read-only copy of
the locked limits, bench and cases, at 8 threads. It built the frozen 1.0
design, the 1.1 and 1.2 ECOs and the 2.0, 3.0, 4.0, 5.0 and 6.0 layouts,
and for each of the eight configurations in turn ran the sign-off command
with ``--release``, the project's own checks, the check of the hand-off
views and the interface figures, and closed with the rebuild check of
every release. It started at 12:54 and ended at 15:32 (143 minutes) with exit status 0.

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
    SIGNOFF PASS curassow_pdm-6.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    6 passed, 0 failed
    check_views: passed
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.2-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-2.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-3.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-4.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-5.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-6.0-views.sha256

All eight releases are signed off, with every own script passing and the
views of each equal to their checksums. Release 6.0's layout is that of
commit 19da1f5, whose views the run rebuilt equal to the checksums taken
in the working build, and its figures equal those of its record run.

Its 30 checks include power (39.72 mW on the workload at TT), ir (1.11%
on VDD, 1.10% on VSS, at most 3%) and goals (``power_mw`` 39.716 against
at most 41.0, ``cell_area_um2`` 6,373.1 against at most 6,500,
``die_area_um2`` 24,499 against at most 25,200; latencies 655 and 140),
with the bench (16 of 16), gate simulation (24 of 24), coverage (lines
99.789%, 947 of 949; branches 99.733%, 373 of 374), mutants (28 of 30,
17 of 20 in control; survivors 11, 16, 106, 108 and 109), equivalence,
slack in both modes at every corner (setup +18.3 ps, hold +5.2 ps), the
frozen check of the ports against the 5.0 layout, routing, DRC, LVS and
its record. Its own checks: scan, known outputs, layout (with the tall
slot's ratio and pin edges), latency, gated clocks and macro clocks.

Before it, 6.0's record was written by a run of its own in the working
build (``make signoff-6.0 SIGNOFF_ARGS=--record`` on the layout of
19da1f5): SIGNOFF PASS with 29 checks passed (record has nothing to judge
when it is written), and the same figures, with all six own checks
passing. A first record run on the layout before the slew limit and the
SLVT recovery (``rev60-1`` in ``runs.csv``) failed electrical on one net
(323 ps against 320 ps) and the own layout check on 29.5% SLVT; that
layout was never released.

Not run
-------

- Scan capture, dynamic drop and current density, as in every release.
- DRC on the windows that the deck does not draw.
- The rtl check's random cycles stand where its proof does not reach, as
  in the earlier releases.
- The macros check did not compare the views of ``fakeram7_64x256``,
  which the shared part of the configurations lists and 6.0 does not
  place.
- Power and drop of the SRAMs rest on their typical-only views and the
  fixed figures of the limits; glitch power is left out.
- 6.0 has no RTL of its own, so no RTL proof is new; the window path's
  equality with 4.0's rests on its unit bench, as for 5.0.
- The frozen check holds the ports only. The pin order is held by the
  6.0 floorplan check, which runs in CI, not in this run.

6.0 against 5.0
---------------

The 5.0 figures are those of ``signoff-17`` and of the working build,
whose 5.0 views equal that run's checksums; the 6.0 figures are those of
the working build's record run, whose views equal this run's. Cell areas
come from ``make area-breakdown-5.0`` and ``area-breakdown-6.0``, power
and drop from ``make power-compare-6.0`` with ``power-check-5.0`` and
``power-check-6.0``, the worst path of each unit from
``scripts/unit_slack.py`` on each sign-off run, and ports and clocks
from ``make interfaces-5.0`` and ``interfaces-6.0``.

Overview
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0
     - 6.0
   * - Die (um)
     - 192.24 x 127.44 (24,499 um2, 1.5085:1)
     - 127.44 x 192.24 (24,499 um2, 1:1.5085)
   * - Core (um)
     - 187.92 x 123.12 (23,137 um2)
     - 123.12 x 187.92 (23,137 um2)
   * - Utilization at the floorplan, final
     - 54.4%, 57.9%
     - 54.4%, 57.8%
   * - Macros
     - delay pair flush north facing, window macro R0 flush north
     - delay pair flush east facing, window macro R180 in the northwest
   * - Cells, sign-off count (um2)
     - 6,402.8
     - 6,373.1
   * - Cells synthesized
     - 39,695 (5,588.8 um2)
     - the same netlist
   * - Cells placed, function cells
     - 43,932
     - 43,571
   * - Flops as synthesized, copies
     - 5,952; 138 copy flops and 154 inverters
     - 5,952; 138 copy flops and 160 inverters
   * - Clock gates
     - 9
     - 9
   * - Setup, func, SS (ps)
     - +18.7 (u_moments)
     - +18.3 (u_solver.u_iteration)
   * - Setup, shift, SS (ps)
     - +5,120.3
     - +5,055.0
   * - Hold, FF (ps)
     - +6.2 (u_delay_buffer, both modes)
     - +5.2 (a ``u_coeff`` copy's scan input, both modes)
   * - Vt share of cells: LVT, RVT, SLVT
     - 26.5%, 48.5%, 25.0%
     - 25.7%, 48.3%, 26.0%
   * - core_clk insertion delay at SS, registers (ps)
     - 173.6 to 194.2, mean 183.4, skew 20.6
     - 182.0 to 194.9, mean 188.6, skew 12.9
   * - core_clk insertion delay at FF, registers (ps)
     - 110.0 to 130.7, skew 20.6
     - 119.2 to 130.2, skew 11.0
   * - SRAM clock pins at SS (ps)
     - 124.3 to 130.9 (window macro 59.2 ahead of the mean)
     - 121.0 to 131.7 (window macro 67.6 ahead)
   * - Wire length (um)
     - 289,205
     - 268,590
   * - Sample and matrix latency (cycles)
     - 655, 140
     - 655, 140
   * - Scan
     - 16 chains of 376 or 377 flops, 73 on cfg_clk, ports north
     - 16 chains of 376 or 377 flops, 73 on cfg_clk, ports east

Worst path of each unit
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps at the unit's endpoints, setup at SS and hold at FF in
func mode (``scripts/unit_slack.py``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup, 5.0
     - Setup, 6.0
     - Hold, 5.0
     - Hold, 6.0
   * - ``u_ingress``
     - +37.8
     - +70.1
     - +8.4
     - +10.3
   * - ``u_moments``
     - +18.7
     - +21.5
     - +6.6
     - +8.9
   * - ``u_moments.u_stokes``
     - +23.5
     - +19.5
     - +8.2
     - +8.9
   * - ``u_pilot_sums``
     - +26.1
     - +37.4
     - +9.7
     - +10.3
   * - ``u_pilot_sums.u_stokes``
     - +22.1
     - +22.3
     - +11.5
     - +13.2
   * - ``u_window_ctrl``
     - +133.8
     - +61.7
     - +12.0
     - +12.5
   * - ``u_delay_buffer``
     - +169.2
     - +213.1
     - +6.2
     - +7.8
   * - ``u_solver``
     - +60.2
     - +81.7
     - +7.8
     - +8.8
   * - ``u_solver.u_jones``
     - +21.7
     - +19.2
     - +6.4
     - +7.3
   * - ``u_solver.u_iteration``
     - +21.0
     - +18.3
     - +8.1
     - +9.5
   * - ``u_derotator``
     - +21.8
     - +21.3
     - +14.8
     - +13.0
   * - ``u_coeff``
     - +54.4
     - +47.1
     - +7.8
     - +5.2
   * - ``u_regs``
     - +66.2
     - +96.9
     - +11.9
     - +11.5
   * - ``u_reg_port``
     - +149.8
     - +183.4
     - +10.8
     - +11.2
   * - ``u_clip_count``
     - +34.2
     - +42.1
     - +16.3
     - +15.9
   * - window macro inputs
     - +72.8
     - +38.4
     - +38.1
     - +30.4
   * - delay macro inputs
     - +391.3
     - +444.5
     - +20.3
     - +24.7

The worst setup end of 6.0 is in the solver's iteration, which 5.0 had
within 2.7 ps of its worst. The ingress gains 32 ps, since it sits under
the north pins in the band above the pair, and the delay buffer 44 ps,
since its writes come down from that band and its reads go down into the
derotator band. The window macro's inputs lose 34 ps: the macro stands
in the northwest corner, and its write data comes from the word select
east of it across the accumulators. The worst hold end is the scan
input of a coefficient copy at 5.2 ps.

Ports
~~~~~

Worst slack in ps (``make interfaces-5.0`` and ``interfaces-6.0``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup SS, 5.0
     - Setup SS, 6.0
     - Hold FF, 5.0
     - Hold FF, 6.0
   * - ``in_*`` (5.0 west, 6.0 north)
     - 578 ps
     - +43.8
     - +69.5
     - +17.8
     - +15.8
   * - ``out_*`` (5.0 east, 6.0 south)
     - 400 ps
     - +177.0
     - +112.9
     - +49.9
     - +52.5
   * - ``reg_*`` in, ``cfg_rst_n``
     - 2.5 ns
     - +1,952.0
     - +1,862.1
     - +7.7
     - +6.4
   * - ``reg_*`` out
     - 2.5 ns
     - +2,095.3
     - +2,109.2
     - +67.7
     - +69.0
   * - ``scan_in*``
     - 40% of the period
     - +292.1 (func)
     - +224.1 (func)
     - +18.4
     - +14.7
   * - ``scan_out*``
     - 40% of the period
     - +155.0 (func)
     - +199.2 (func)
     - +44.6
     - +34.6

Cell area by kind
~~~~~~~~~~~~~~~~~

Final cells with the taps, from the same synthesized netlist. Sign-off's
``cell_area_um2`` is the total without taps and end caps.

.. list-table::
   :header-rows: 1

   * - Kind
     - 5.0 cells
     - 5.0 um2
     - 6.0 cells
     - 6.0 um2
     - Change
   * - Flops, as synthesized
     - 5,952
     - 1,737.21
     - 5,952
     - 1,737.19
     - -0.02
   * - Scan swap
     - 5,952
     - 433.90
     - 5,952
     - 433.90
     - 0.00
   * - Clock gates, as synthesized
     - 9
     - 2.49
     - 9
     - 2.49
     - 0.00
   * - Combinational logic, as synthesized
     - 32,989
     - 3,772.94
     - 33,117
     - 3,784.41
     - +11.47
   * - Register copies
     - 292
     - 59.54
     - 298
     - 59.56
     - +0.02
   * - Spare cells
     - 440
     - 61.27
     - 440
     - 61.27
     - 0.00
   * - Tie cells
     - 78
     - 3.41
     - 78
     - 3.41
     - 0.00
   * - Taps and end caps
     - 3,476
     - 101.36
     - 2,937
     - 85.64
     - -15.72
   * - Clock tree buffers
     - 239
     - 37.21
     - 258
     - 44.37
     - +7.16
   * - Hold buffers
     - 836
     - 49.63
     - 686
     - 40.44
     - -9.19
   * - Repair buffers
     - 2,443
     - 160.07
     - 2,249
     - 142.04
     - -18.03
   * - Port buffers
     - 370
     - 21.88
     - 370
     - 21.74
     - -0.14
   * - Logic rebuilt by repair
     - 284
     - 32.44
     - 114
     - 13.11
     - -19.33
   * - Upsizing over synthesis
     - 1,414
     - 30.81
     - 1,375
     - 29.20
     - -1.61
   * - Total
     - 47,408
     - 6,504.17
     - 46,508
     - 6,458.78
     - -45.39

The taps fall with the narrower core (fewer tap columns at 25 um), and
repair, rebuilt logic and hold buffers fall with the shorter wires of the
facing pair between its two bands. The clock tree spans the longer axis
with 19 more buffers. Repair removed less of the synthesized
logic in the tall slot (616 cells, 54.1 um2, against 744 and 67.6), so
11.5 um2 more of it stays.

Cell area by unit
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit (final um2, added cells with their sinks)
     - 5.0
     - 6.0
     - Change
   * - ``u_ingress``
     - 159.91
     - 155.80
     - -4.11
   * - ``u_moments``
     - 1,111.05
     - 1,095.50
     - -15.55
   * - ``u_pilot_sums``
     - 777.97
     - 775.04
     - -2.93
   * - ``u_window_ctrl``
     - 84.70
     - 82.30
     - -2.40
   * - ``u_delay_buffer``
     - 626.55
     - 630.63
     - +4.08
   * - ``u_solver``
     - 1,449.66
     - 1,445.67
     - -3.99
   * - ``u_derotator``
     - 1,651.75
     - 1,647.82
     - -3.93
   * - ``u_coeff``
     - 121.93
     - 122.02
     - +0.09
   * - ``u_regs``, ``u_reg_port``, ``u_clip_count``
     - 259.18
     - 258.69
     - -0.49
   * - flow (spares, taps, shared tree and repair)
     - 191.32
     - 175.05
     - -16.27
   * - other (top, gates, resets)
     - 70.13
     - 70.26
     - +0.13

Power and drop
~~~~~~~~~~~~~~

From sign-off, with the project's power check beside it (``make
power-compare-6.0``).

.. list-table::
   :header-rows: 1

   * - mW
     - 5.0
     - 6.0
     - Change
   * - Total on the workload
     - 39.861
     - 39.716
     - -0.145
   * - Internal, switching, leakage
     - 17.152, 9.706, 0.503
     - 17.259, 9.451, 0.505
     - +0.108, -0.255, +0.002
   * - Sequential, combinational
     - 10.010, 10.368
     - 9.932, 10.124
     - -0.078, -0.244
   * - Clock tree and gates
     - 3.257
     - 3.434
     - +0.177
   * - Macros (Liberty and the limits' fixed figures)
     - 16.226
     - 16.226
     - 0.000
   * - Ingress and Stokes
     - 3.028
     - 2.912
     - -0.116
   * - Accumulators
     - 2.847
     - 2.848
     - +0.001
   * - Window control (with its macro)
     - 3.087
     - 3.081
     - -0.005
   * - Solver
     - 2.923
     - 2.910
     - -0.012
   * - Coefficients
     - 0.448
     - 0.441
     - -0.006
   * - Derotator
     - 5.676
     - 5.875
     - +0.200
   * - Registers, clip count
     - 0.494
     - 0.493
     - -0.001
   * - Delay buffer (with its macros)
     - 16.270
     - 16.199
     - -0.070
   * - Clock tree, repair, other
     - 5.090
     - 4.955
     - -0.136
   * - Delay macros, each (clock events a cycle)
     - 6.648, 6.629 (0.484)
     - 6.635, 6.640 (0.484)
     - about 0
   * - Window macro (clock events a cycle)
     - 2.950 (0.104)
     - 2.951 (0.104)
     - +0.001
   * - Own power check
     - 40.020
     - 39.879
     - -0.141

.. list-table::
   :header-rows: 1

   * - Static drop, sign-off
     - 5.0
     - 6.0
   * - VDD
     - 1.50%, 10.50 mV at a clock buffer east of the east delay macro
     - 1.11%, 7.78 mV at a clock buffer in the delay channel near its south end
   * - VSS
     - 1.95%, 13.70 mV at a clock buffer between the window macro and the west delay macro
     - 1.10%, 7.68 mV at the same buffer

Switching power is 0.255 mW lower, with 7% less wire (268,590 against
289,205 um), and the clock tree, which spans the long axis, takes
0.177 mW more. The derotator takes 0.2 mW more. The worst points of both
rails move from 5.0's north half into the delay channel, and both rails
drop less.
