# Curassow-PDM

Curassow-PDM is the polarization demultiplexer of one 4.5 GBd digital
subcarrier of a coherent DSP. Each cycle of `core_clk` (1.125 GHz) it takes
four dual-polarization samples, estimates the polarization rotation in
Stokes space once per 64-cycle sub-block from a blind plane fit, fixes the
normal's sign and the residual retarder from the DP-QPSK pilots, and applies
the inverse Jones matrix to the same samples after a fixed delay. It counts
the output samples that the derotator clips, for the gain control, which
can read the count and clear it in the same cycle (READ_CLEAR). It is a
flat ASAP7 block with six SRAM macros; the die holds sixteen copies.
Release 3.0 is the same block at 1.25 GHz (800 ps), for 5.0 GBd
subcarriers at four samples a cycle, in the same slot of the die. Release
4.0 is the 1.125 GHz block with its delay buffer in two 256 x 256 SRAM
macros instead of four 256 x 128 ones, with the same function, pins,
timing budgets and latencies as 2.0, in the same slot. Release 5.0 is 4.0
with its area recovered: the moment and pilot windows share one 256 x 128
macro, the standard cells are brought down from a breakdown of 4.0's, and
the block stands in a slot 12.3% smaller, with 4.0's ports on the same
edges in the same order, its budgets and its latencies. Release 6.0 is 5.0
for a tall slot, laid out anew in an outline of 1:1.5 with its long axis
south to north, samples in at the north edge and out at the south edge,
its ports turned a quarter clockwise with the block. Releases 3.0 and 6.0
start each solve's power iteration from the warm start with a small part
added along one axis in turn, so that a clean signal whose normal stands
at right angles to the warm start is found; releases 1.0, 1.1, 1.2, 2.0,
4.0 and 5.0 keep that fault (design review, Solver start).

![Floorplan by unit](runs/curassow_pdm_floorplan.png)

The picture shows the cells of the routed release 6.0 layout coloured by
unit, under its three macros: the shared window macro in R180 in the
northwest with its pins east, the accumulators east of it under the
sample input pins of the north edge, the ingress and Stokes units beside
them, the two delay-buffer macros as a facing pair flush east with the
buffer's registers in the channel and above it, the solver down the west
strip, the register file and clip count below it, the derotator with the
coefficient copies across the south edge beside the sample output pins,
and the 22 spare-cell clusters in red, none of them used. It is generated
by `flow/unit_picture.py` (`make unit-picture`) from the DEF of the 6.0
build at commit 9d7af4f, whose views the release run `signoff-19` rebuilt
equal to their checksums. 5.0's picture is `runs/curassow_pdm-5.0.png`
and 4.0's `runs/curassow_pdm-4.0.png`; the 1.0 to 3.0 layouts keep four
delay-buffer macros in two facing pairs.

## Releases

| Release | Commit | Run | What changed | Listed, not closed |
|---|---|---|---|---|
| 1.0 | 439fabc | `signoff-6` (`runs/signoff-6.rst`), clean checkout, without `--release` | the block, signed off at its targets | survivors 17, 19, 25; rtl check's random cycles on 706 points; DRC on drawn windows; items not run below |
| 1.1 | 8bf2efd | `signoff-9` (`runs/signoff-9.rst`), clean checkout, `--release` | clip count (CLIP_COUNT, CLIP_CONTROL) as a functional ECO on the 1.0 layout; 22 spare clusters; shift-mode hold repaired by its own session | the same, with the rtl check's random cycles on 708 points |
| 1.2 | 1f698b5 | `signoff-11` (`runs/signoff-11.rst`), clean checkout, `--release`, all three configurations | READ_CLEAR (CLIP_CONTROL bit 1) as a metal-only ECO on the 1.1 layout, on 18 spare gates and one spare flop; the releases kept as ECOs: the tree holds the frozen 1.0 design, 1.1 and 1.2 are folders in `eco/` with their own sign-off configurations | the same; the weaknesses of the read-and-clear tests listed below |
| 2.0 | c22a72e | `signoff-12` (`runs/signoff-12.rst`), clean checkout, `--release`, all four configurations | low-power revision: each SRAM's clock gated by the SRAM's own enable (`eco/2.0/rtl.patch`), laid out anew in the 1.2 outline with its ports, pins and pin order; 44.3 mW on the workload against 57.1 (`runs/power.rst`) | survivors 19, 26, 104, 106 (those of 1.2); the unused SRAM output after an edge without enable rests on simulation, not on the equivalence proof; the sample path unit bench runs on an adapted copy |
| 3.0 | 7519911 (first signed off at 79f7119 in `signoff-14`) | `signoff-20` (`runs/signoff-20.rst`), clean checkout, `--release`, all eight configurations | 1.25 GHz grade: `core_clk` at 800 ps with the sample ports at 520 and 360 ps, the CORDIC's sums formed ahead of its sign decisions (`eco/3.0/rtl.patch`, `runs/timing-3.0.rst`), laid out anew in the 2.0 slot, SLVT cells with slack swapped to LVT after routing; the locked bench's clips case laid out for 800 ps by its test patch (`eco/3.0/tests.patch`, `runs/clips-3.0.rst`). Since 76f951d the solver start (`eco/6.0/rtl.patch`, `eco/3.0/solver_tests.patch`, `runs/solver-start.rst`), synthesized at high effort from four builds with the lane and bank selects copied. Since 7519911 each lane-select copy takes `in_pilot_lane` through a port buffer of its own (`copy_port_buffers`, `runs/west-inputs-3.0.rst`), laid out anew: 48.509 mW against the goal of 57.1 | survivors 2, 19, 27, 105, 107 (mutant 2 changes no signal; 105 and 107 are the kinds that reach no port); the clips case holds its guards by construction at 800 and 889 ps only; west inputs timed at 520 ps only (+12.3 ps at 578 ps is this layout's margin); rtl check's random cycles; DRC on drawn windows; items not run below |
| 4.0 | 6bcff44 | `signoff-16` (`runs/signoff-16.rst`), clean checkout, `--release`, all six configurations | delay buffer in two `fakeram7_256x256` macros of row pairs (`eco/4.0/rtl.patch`), a facing pair in the 2.0 slot with 2.0's pins, budgets and latencies (`runs/floorplan-4.0.rst`); the buffer's macros take 0.97 clock events a cycle against 1.94; 40.730 mW on the workload against the goal of 42.3 and 2.0's 44.321 (`runs/power-4.0.rst`). Layout of commit 554b3ce, unchanged since `signoff-15`, where the specification's 4.0 limits still gave power for a macro that 4.0 does not contain | the buffer's equality with 2.0's rests on its unit bench, not a proof; survivors 26, 104, 106; window macros lead by 24.1 and 32.3 ps, with less read margin against the SRAM views than 2.0; rtl check's random cycles; DRC on drawn windows |
| 5.0 | 8ee984a | `signoff-17` (`runs/signoff-17.rst`), clean checkout, `--release`, all seven configurations | area recovery: the moment and pilot windows in one `fakeram_256x128` with a 207-bit hold register and one access a cycle (`eco/5.0/rtl.patch`); the cells cut from 4.0's breakdown (`runs/area-4.0.rst`) by four synthesis builds, smaller port buffers, the kit's hold cells, a 4 ps hold margin and one drive size less after routing where slack allows; the smallest die within the 54% and 1.5:1 bounds, 192.24 x 127.44 um (`runs/floorplan-5.0.rst`). Cells 6,402.8 um2 (4.0: 6,605.9), die 24,499 um2 (27,924), 39.861 mW (40.730). Layout of commit 3725a99 | the window path's equality with 4.0's rests on its unit bench, not a proof, and only for freezes that the register port can make; survivors 11, 16, 106, 108, 109 (the window bench catches 11, 16 and 108); window read setup +44.3 ps (4.0: +72.1); hold +6.2 ps; one coefficient copy at 32 sinks; rtl check's random cycles; DRC on drawn windows |
| 6.0 | 76f951d (first signed off at 19da1f5 in `signoff-18`) | `signoff-19` (`runs/signoff-19.rst`), clean checkout, `--release`, all eight configurations | tall slot: 5.0 in an outline of 127.44 x 192.24 um (1:1.5, 24,499 um2), its pins turned a quarter clockwise (`in_*` north, `out_*` south, register port west, clock, reset and scan east), the delay pair facing flush east and the window macro in R180 in the northwest, chosen over the stacked column at global route (`runs/floorplan-6.0.rst`); downsized nets held to 300 ps and SLVT back to 26%. Since 76f951d the solver start (`eco/6.0/rtl.patch`, `eco/6.0/tests.patch`, `runs/solver-start.rst`), synthesized anew and laid out by the same flow. Cells 6,392.8 um2 (5.0: 6,402.8), 39.699 mW (39.861) | departs from the requirements' edges and long axis as a derivative; the window path's equality with 4.0's rests on its unit bench; survivors 11, 16, 107, 109, 110 of the locked bench (the window bench catches 11, 16 and 109; 107 and 110 are the kinds that reach no port); hold +6.0 ps; the floorplan check does not test the scan stripes; rtl check's random cycles; DRC on drawn windows |

Every release rebuilds from the tree: `make release-1.0` to
`make release-6.0` build the frozen design, the two ECOs and the 2.0, 3.0,
4.0, 5.0 and 6.0 layouts and compare their ten hand-off views with the
release runs' checksums (`runs/release-1.0-views.sha256` and so on), and
`make signoff` ends with all eight. The frozen design's inputs stand in
the tree as 1.0 signed them off, so a clone without history builds all
eight. CI works on the release under work, 6.0, and no longer rebuilds every
release; its time is given under Use. Tags do not reach a clone of
main here, so the releases are named by this table's commits, which a
reader can check.

## Targets

The rows of release 6.0 come from `signoff-19` (`runs/signoff-19.rst`),
a `make signoff` from a clean checkout of commit 76f951d with an empty
build folder, with its own checks and interface figures, beside 5.0's.
The rows of release 5.0 come from `signoff-17` (`runs/signoff-17.rst`),
a `make signoff` from a clean checkout of commit 8ee984a with an empty
build folder, with its own checks and interface figures, beside 4.0's.
The rows of release 4.0 come from `signoff-16` (`runs/signoff-16.rst`),
a `make signoff` from a clean checkout of commit 6bcff44 with an empty
build folder, with its own checks and interface figures; its layout is
that of `signoff-15`, with equal views. Every other figure comes from `signoff-12`, a `make signoff` (sign-off command
with `--release` on each configuration) from a clean checkout of commit
c22a72e with an empty build folder (`runs/signoff-12.rst`), and is
that of release 2.0 unless the row says otherwise. The rows marked 3.0
come from `signoff-20` (`runs/signoff-20.rst`), a `make signoff` from a
clean checkout of commit 7519911 with an empty build folder, and stand
beside the rows that the 800 ps period changes. The source column names the check or script of that run.

| Item | Target | Measured | Source |
|---|---|---|---|
| Sample latency, input to output | fixed, at most 780 cycles | 655 at every checked sample of the workload, gaps, core reset and read-and-clear cases (the last with its cfg reset run), on the model, the RTL and the final netlist; 3.0 the same at 800 ps | bench; own latency check (`runs/latency.rst`, `runs/latency-3.0.rst`) |
| Sub-block end to new matrix at the derotator | at most 160 cycles | 140 at all 37 boundaries of the workload that the testbench can decide (of 49; at the others a sample fits both matrices), RTL and final netlist; 3.0 the same at 800 ps | bench; own latency check |
| Throughput | 4 samples per cycle | 4.000 | bench |
| core_clk at SS, 0.63 V, 100 C; hold also at FF | 889 ps | setup +19.5 ps, hold +12.0 ps, both modes, all corners | slack |
| core_clk, 3.0 | 800 ps | setup +15.2 ps, hold +8.1 ps, both modes, all corners; no failing endpoint | slack |
| Sample input, west edge | 578 ps input delay | setup +74.7 ps (func, SS), hold +19.4 ps (func and shift, FF); shift setup +5,763.7 ps | `make interfaces-2.0` |
| Sample input, 3.0 | 520 ps input delay (65%) | setup +70.3 ps (func, SS), +12.3 ps at the 1.125 GHz budget of 578 ps, which the flow does not aim at; hold +11.8 ps (func and shift, FF); every lane-select copy on a port buffer of its own | `make interfaces-3.0`, `make interfaces-3.0 SAMPLE_IN_DELAY=578` |
| Sample output, east edge | 400 ps output delay | setup +276.1 ps (func, SS), hold +44.1 ps (func and shift, FF); shift setup +5,787.1 ps | `make interfaces-2.0` |
| Sample output, 3.0 | 360 ps output delay (45%) | setup +191.2 ps (func, SS), hold +54.2 ps (func and shift, FF) | `make interfaces-3.0` |
| Register port, south edge | 2.5 ns in and out | inputs: setup +2,023.2 ps, hold +14.2 ps (func), +12.4 ps (shift); outputs: setup +2,178.3 ps, hold +53.9 ps | `make interfaces-2.0` |
| Outline | 1.5:1, 54% starting utilization | die 205.20 x 136.08 um (1.508:1, 27,924 um2, at most 28,100), core 200.88 x 131.76 um; 54.2% at the 1.0 floorplan, 54.5% at the 2.0 floorplan with the 1.2 RTL's cells, 58.0% final; 3.0: 54.2% at its floorplan, 58.0% final | goals; own layout check |
| Power, release 2.0 | at most 51.4 mW on the workload, 10% below 1.2 | 44.321 mW (1.2: 57.149 mW); 709 mW for sixteen copies | power; goals |
| Power, 3.0 | at most 57.1 mW on the workload at 1.25 GHz, 1.2's figure | 48.509 mW; 776 mW for sixteen copies | power; goals |
| Slot of release 1.2, release 2.0 | the outline, ports, pins and pin order of 1.2 | 0 changes each | frozen |
| Slot of release 2.0, 3.0 | the outline, ports, pins and pin order of 2.0 | 0 changes each | frozen |
| Layers | M1 to M7 signal, M8 and M9 power | met | routing |
| Static IR drop | 3% per rail | 1.75% worst rail (VSS), 1.58% VDD; 3.0: 1.88% (VSS), 1.70% VDD | ir |
| Vt mix | SLVT at most 28% of cells | 16.4%; 3.0: 26.0%, after 5,460 cells went back to LVT at the end of the flow | own layout check |
| Coefficient and lane-select copies | at most 32 sinks each | 29 at most (302 flops for 40 coefficient registers); lane selects 5 and 9; 3.0: 29 at most (292 flops), lane selects 23 and bank selects 28 (3 and 5 flops) | own layout check |
| Size | about 52,000 cells | 40,897 synthesized, 45,423 placed (with 484 spare and tie cells); 3.0: 39,887 and 44,849 | size; placement |
| Clip count ECO, 1.1 | 1.0 cells keep place, master and connections | 0 moved, 0 resized; 1,008 added, 140 removed (the old read multiplexer), 1,286 nets rerouted; new logic +97.5 ps (count) and +100.2 ps (read) setup | `signoff-9`, frozen; `runs/eco-1.1.rst` |
| Read-and-clear ECO, 1.2 | metal layers only, on spares: no cell added, removed, resized or moved; base layers kept | 0, 0, 0 and 0; base layers, placement, pins, pin order, outline, ports and clock tree unchanged but for the one spare flop's clock pin; 44 nets rerouted; 18 spare gates and 1 spare flop used, 421 of 440 spares left; new logic setup +28.0 ps (read term into the count), +385.5 ps (READ_CLEAR write), +63.9 ps (read data bit 1), hold +42.0, +58.4 and +78.8 ps | frozen; goals; `make eco-masks-1.2`; `runs/eco-1.2.rst` |
| Release 4.0 at 889 ps | as 2.0 | setup +18.0 ps, hold +9.4 ps, both modes, all corners | slack |
| Latencies, 4.0 | 655 and 140 cycles, as 2.0 | 655 and 140 on the bench, the RTL and the final netlist; `der_valid` equal to 2.0's in every cycle and `der_data` in every valid cycle of the buffer's equality bench | bench; own latency check; `make buffer-equivalence-4.0` |
| Ports, 4.0 | 2.0's budgets | input setup +59.9 ps, hold +25.7 ps; output setup +251.2 ps, hold +40.5 ps; register port in setup +1,914.1 ps, hold +14.5 ps (func), +9.3 ps (shift); out setup +2,162.8 ps, hold +54.8 ps | `make interfaces-4.0` |
| Slot of release 2.0, 4.0 | the outline, ports, pins and pin order of 2.0 | 0 changes each | frozen |
| Power, 4.0 | at most 42.3 mW on the workload | 40.730 mW (2.0: 44.321); 652 mW for sixteen copies; the own check reads 40.877, 0.147 mW over sign-off as on 2.0 | power; goals; `make power-compare-4.0` |
| Static IR drop, 4.0 | 3% per rail | 1.63% VDD (11.4 mV, at the north edge between the moments window macro and the west delay macro), 1.36% VSS (9.6 mV, east of the east delay macro); the buffer's channel 6.8 and 7.0 mV | ir; `make power-compare-4.0` |
| Outline, Vt, copies, size, 4.0 | as 2.0 | 54.1% at its floorplan, 57.8% final; SLVT 19.4%; copies of 29 sinks at most (314 flops for the 40 coefficient registers, 28 for `read_select`, 10 for `row_select`); 40,799 cells synthesized, 45,823 placed; four macros | own layout check; size |
| Scan, 4.0 | 16 core chains of at most 440 flops | 373 or 374 flops each, 73 on the `cfg_clk` chain, all shifted through | own scan check |
| Release 5.0 at 889 ps | as 4.0 | setup +18.7 ps, hold +6.2 ps, both modes, all corners (4.0: +18.0 and +9.4) | slack |
| Cell area, 5.0 | at most 6,500 um2 | 6,402.8 um2 (4.0: 6,605.9); 5,588.8 um2 synthesized (4.0: 5,629.7) | goals; `make area-breakdown-5.0` |
| Die, 5.0 | at most 25,200 um2, 1.5:1, 54 +-0.5% at the start | 192.24 x 127.44 um (1.5085:1, 24,499 um2; 4.0: 27,924), core 187.92 x 123.12 um; 54.4% at its floorplan, 57.9% final | goals; own layout check |
| Power, 5.0 | at most 41.0 mW on the workload | 39.861 mW (4.0: 40.730); 638 mW for sixteen copies | power; goals |
| Static IR drop, 5.0 | 3% per rail | 1.50% VDD (10.5 mV), 1.95% VSS (13.7 mV, at a clock buffer between the window macro and the west delay macro) | ir |
| Latencies, 5.0 | 655 and 140 cycles, as 4.0 | 655 and 140 on the bench, the RTL and the final netlist; `solve_start`, `fill` and the status counters equal to 4.0's in every cycle and the sums in the solver's three read cycles of the window equality bench | bench; own latency check; `make window-equivalence-5.0` |
| Ports, 5.0 | 4.0's budgets, edges and order | input setup +43.8 ps, hold +17.8 ps; output setup +177.0 ps, hold +49.9 ps; register port in setup +1,952.0 ps, hold +7.7 ps; out setup +2,095.3 ps, hold +67.7 ps; 0 changes of ports and pin order against 4.0, no pin over a macro | `make interfaces-5.0`; frozen; floorplan check |
| Vt, copies, size, 5.0 | as 4.0 | SLVT 25.0%; copies of 32 sinks at most (one, `coef_a[13]`, at 32); 39,695 cells synthesized, 43,932 placed; three macros | own layout check; size |
| Scan, 5.0 | 16 core chains of at most 440 flops | 376 or 377 flops each with the hold register, 73 on the `cfg_clk` chain, all shifted through | own scan check |
| Release 6.0 at 889 ps | as 5.0 | setup +19.9 ps, hold +6.0 ps, both modes, all corners (5.0: +18.7 and +6.2) | slack |
| Slot, 6.0 | 1:1.5, long axis south to north, 54 +-0.5% at the start, at most 25,200 um2 | 127.44 x 192.24 um (0.6629:1, 24,499 um2), core 123.12 x 187.92 um; 54.3% at its floorplan, 57.8% final | goals; own layout check; floorplan check |
| Pins, 6.0 | 5.0's ports turned a quarter clockwise, each edge in 5.0's order turned | `in_*` north, `out_*` south, `reg_*`, `cfg_clk`, `cfg_rst_n` west, `core_clk`, `core_rst_n`, `scan_*` east; 0 pins out of edge or rank against 5.0's final layout under the turn, no pin over a macro; ports unchanged against 5.0 | floorplan check; own layout check; frozen (ports) |
| Cell area, 6.0 | at most 6,500 um2 | 6,392.8 um2 (5.0: 6,402.8) from 5,584.1 um2 synthesized | goals; `make area-breakdown-6.0` |
| Power, 6.0 | at most 41.0 mW on the workload | 39.699 mW (5.0: 39.861); 635 mW for sixteen copies | power; goals |
| Static IR drop, 6.0 | 3% per rail | 1.12% VDD (7.9 mV), 1.34% VSS (9.4 mV), both at a clock buffer in the delay channel at its south end | ir |
| Ports, 6.0 | 5.0's budgets, turned edges | input (north) setup +69.1 ps, hold +15.7 ps; output (south) setup +46.7 ps, hold +54.6 ps; register port in setup +1,831.8 ps, hold +6.3 ps; out setup +2,110.2 ps, hold +69.2 ps | `make interfaces-6.0` |
| Latencies, Vt, copies, size, 6.0 | as 5.0 | 655 and 140 on the bench, the RTL and the final netlist; SLVT 26.0%; copies of 31 sinks at most; 39,648 cells synthesized, 43,365 placed; three macros | bench; own latency and layout checks; size |
| Solver start, 3.0 and 6.0 | the normal found from any warm start (Solver, step 3) | clean DP-QPSK whose normal stands at right angles to the reset normal demultiplexed from the first output sub-block; the earlier RTL passes it through unchanged | bench `+case=swap` (second segment); model check; solver unit bench |
| Scan, 6.0 | 16 core chains of at most 440 flops, ports on the east edge | 376 flops each in horizontal stripes, 73 on the `cfg_clk` chain, all shifted through | own scan check |

Size: the plan's 52,000 cells are corrected to the measured figures at
`ESTIMATOR_LANES` = 2. The estimate counted the derotator's 64 registered
products and the estimator's registered window differences, which the RTL
replaced by registered rounded sums and a direct read of the oldest
partial (see the specification, Main sizes). No logic was added to reach a
size.

## Status

**Signed off, release 3.0 with its lane-select copies on port buffers of
their own.** `signoff-20`, a `make signoff` from a clean checkout of
commit 7519911 with an empty build folder and an empty home, ended with
exit status 0 and SIGNOFF PASS at the release bars for all eight
configurations: 1.0 (29 checks), and 1.1, 1.2, 2.0, 3.0, 4.0, 5.0 and
6.0 (30 each). Every own script passed on all eight, and the views of all
eight equal their checksums (`runs/signoff-20.rst`). Each copy of 3.0's
pilot lane select takes `in_pilot_lane` through a port buffer of its
own, with the port net kept from the repairs, so each path from the port
drives and pads one flop (`runs/west-inputs-3.0.rst`). 3.0's west inputs
keep +70.3 ps at 520 ps and +12.3 ps at the 1.125 GHz budget of 578 ps,
hold +11.8 ps; setup +15.2 ps and hold +8.1 ps at 800 ps, 48.509 mW,
drop 1.88% (VSS). The flow change is taken by 3.0 alone; the other seven
rebuilt equal to their checksums. No ECO script or metal change of 3.0
drops out: 3.0 was laid out anew before as well. `signoff-21`, the same
run from a clean checkout of commit eeb293f (documents only after
7519911) on a 15-core 2.0 GHz machine, gave the same result with every
view equal to its checksums (`runs/signoff-21.rst`).

**Signed off, releases 6.0 and 3.0 with the solver start.** `signoff-19`,
a `make signoff` from a clean checkout of commit 76f951d with an empty
build folder and an empty home, ended with exit status 0 and SIGNOFF PASS
at the release bars for all eight configurations: 1.0 (29 checks), and
1.1, 1.2, 2.0, 3.0, 4.0, 5.0 and 6.0 (30 each). Every own script passed on
all eight, and the views of all eight equal their checksums
(`runs/signoff-19.rst`). Both releases start each
solve's iterations from the warm start with 16 added to n3, n2 and n1 in
turn (`eco/6.0/rtl.patch`), and their test patches carry the model, a
model check and a second segment of the swap case in which clean DP-QPSK
at right angles to the reset normal is demultiplexed from the first
output sub-block; the earlier RTL and model fail both
(`runs/solver-start.rst`). 6.0 is synthesized anew and laid out by its
flow in the same slot: 6,392.8 um2 of cells against 6,500, 39.699 mW
against 41.0, drop 1.34% (VSS) and 1.12% (VDD), setup +19.9 ps and hold
+6.0 ps. 3.0 is synthesized at high effort from four builds, since one
build started the 2.0 outline at 54.8%, with its lane and bank selects
copied by the flow; that layout gave way to the one above. The 3.0 RTL is proved equal to 2.0's with
the same patch (`make equivalence-3.0`, 1,289 points), and the 6.0
placement to its RTL (CI). Releases 1.0, 1.1, 1.2, 2.0, 4.0 and 5.0 keep
the fault, and their views are unchanged.

**Release 6.0 as first signed off.** `signoff-18`, a `make signoff` from a
clean checkout of commit 19da1f5 with an empty build folder and an empty
home, ended with exit status 0 and SIGNOFF PASS at the release bars for
all eight configurations: 1.0 (29 checks), and 1.1, 1.2, 2.0, 3.0, 4.0,
5.0 and 6.0 (30 each). Every own script passed on all eight, and the
views of all eight equal their checksums (`runs/signoff-18.rst`). 6.0
lays 5.0's netlist out in the tall slot of 127.44 x 192.24 um with the
pins turned. It meets its area goals, 6,373.1 um2 of cells against 6,500
(5.0: 6,402.8) and a die of 24,499 um2 against 25,200, and its power
goal, 39.716 mW on the workload against 41.0 (5.0: 39.861), with a
static drop of 1.11% on VDD and 1.10% on VSS against 3%. The bench
passed 16 of 16 with latencies 655 and 140, gate simulation 24 of 24,
coverage 99.789% of lines and 99.733% of branches, mutants 28 of 30 and
17 of 20 in control, equivalence, slack at every corner in both modes
(setup +18.3 ps, hold +5.2 ps), the frozen check of the ports against
the 5.0 layout, DRC, LVS, routing in M1 to M7 and its record, written
before by a run of its own with `--record`. Its own scripts (scan, known
outputs, layout with the tall slot's ratio and edges, latency, gated
clocks, macro clocks) passed, and so did its floorplan check, which holds
each pin's edge and rank against 5.0's final layout under the turn and
every macro pin on the M4 tracks and was seen to fail on three bad
floorplans. The placed netlist is proved equal to its RTL. The outline,
both starting points and the choice are in `runs/floorplan-6.0.rst`.

**Signed off, release 5.0.** `signoff-17`, a `make signoff` from a
clean checkout of commit 8ee984a with an empty build folder and an empty
home, ended with exit status 0 and SIGNOFF PASS at the release bars for
all seven configurations: 1.0 (29 checks), 1.1, 1.2, 2.0, 3.0, 4.0 and
5.0 (30 each). Every own script passed on all seven, and the views of all
seven equal their checksums (`runs/signoff-17.rst`). 5.0 meets its area
goals, 6,402.8 um2 of cells against 6,500 (4.0: 6,605.9) and a die of
24,499 um2 against 25,200 (4.0: 27,924), and its power goal, 39.861 mW on
the workload against 41.0 (4.0: 40.730), with a static drop of 1.50% on
VDD and 1.95% on VSS against 3%; the bench passed 16 of 16 with
latencies 655 and 140, gate simulation 24 of 24, coverage 99.789% of
lines and 99.733% of branches, mutants 28 of 30 and 17 of 20 in control,
equivalence, slack at every corner in both modes (setup +18.7 ps, hold
+6.2 ps), the frozen check of ports and pin order against the 4.0 layout,
DRC, LVS, routing in M1 to M7 and its record, written before by a run of
its own with `--record`. Its own scripts (scan, known outputs, layout,
latency, gated clocks, its macro clock check) passed, and so did the
window equality bench (both bad window units caught), the estimator bench
and the floorplan check. The 5.0 RTL is proved equal to 4.0's outside the
window path, and the placed netlist equal to its RTL. The breakdown
behind the area measures is `runs/area-4.0.rst`, the outline, the two
places of the window macro and each try `runs/floorplan-5.0.rst`.

**Signed off, release 4.0.** `signoff-16`, a `make signoff` from a
clean checkout of commit 6bcff44 with an empty build folder, ended with
exit status 0 and SIGNOFF PASS at the release bars for all six
configurations: 1.0 (29 checks), 1.1, 1.2, 2.0, 3.0 and 4.0 (30 each).
Every own script passed on all six, and the views of all six equal their
checksums (`runs/signoff-16.rst`). For 4.0 the sign-off command measured
40.73 mW on the workload against the goal of 42.3 (2.0: 44.321 in the
same run) and a static drop of 1.63% on VDD and 1.36% on VSS against 3%;
the bench passed 16 of 16 with latencies 655 and 140, gate simulation 24
of 24, coverage 99.777% of lines and 99.722% of branches, mutants 29 of
30 and 18 of 20 in control, equivalence, slack at every corner in both
modes (setup +18.0 ps, hold +9.4 ps), the frozen check against the 2.0
layout, DRC, LVS, routing in M1 to M7 and its record, written before by
a run of its own with `--record`. Its own scripts (scan, known outputs,
layout, latency, gated clocks, its macro clock check) passed, and so did
its sample path and buffer equality benches, which caught both bad
buffers. The 4.0 RTL is proved equal to 2.0's outside the delay buffer,
and the buffer's equality with 2.0's is shown by its bench. Power and
drop of 4.0 against 2.0, by group, unit and macro, are in
`runs/signoff-16.rst` and `runs/power-4.0.rst`.

The layout is that of `signoff-15`. There the specification's 4.0 limits
still gave a fixed power for `fakeram_256x128`, which 4.0 does not
contain, and the sign-off command, which refuses a listed macro that the
layout lacks, could not run the power and drop checks and the power goal.
The limits were corrected to the two macros that 4.0 holds; nothing else
changed.

**Release 3.0 as first signed off.** `signoff-14`, a `make signoff` from a clean
checkout of commit 79f7119 with an empty build folder, ended SIGNOFF PASS
at the release bars for all five configurations: 1.0 (29 checks pass),
1.1, 1.2 and 2.0 (30 each) and 3.0 (30 pass). For 3.0 the locked bench runs
at 800 ps with the clips case of its test patch (`eco/3.0/tests.patch`):
all 16 bench items pass on the RTL and all 24 gate-simulation items on
both netlists, line coverage is
99.778% (898 of 900) and branch coverage 99.727% (365 of 366), and 27 of 30 mutants over all modules
and 18 of 20 in control logic are caught (2.0: 28 and 18). The grade meets
at 800 ps setup +16.7 ps and hold +8.9 ps in both modes at every corner,
the port budgets of 520 and 360 ps, power 48.612 mW against 57.1, IR drop
1.68%, 26.0% SLVT, copies of 29 sinks at most, latencies 655 and 140 on
the RTL and the final netlist, and the 2.0 slot. Every own script passed
on each release, and the views of 1.0, 1.1, 1.2, 2.0 and 3.0 equal their
release runs' checksums. In `signoff-13`, on the same 3.0 layout, the
locked clips case failed at 800 ps because its stimulus was timed for
889 ps: its first CLIP_COUNT read reached the core 0.7 cycles outside the
case's own 16-cycle guard, on the 2.0 RTL at 800 ps too. The cause, the
new layout of the case and the runs at every `cfg_clk` phase are in
`runs/clips-3.0.rst`. The 3.0 RTL is proved equal to 2.0's. The path
report and plan are in `runs/timing-3.0.rst`.

**Signed off, release 2.0.** `signoff-13` to `signoff-17` signed off
1.0, 1.1, 1.2 and 2.0 again, `signoff-15` to `signoff-17` 3.0 as well,
and `signoff-17` 4.0 (SIGNOFF PASS at the release bars, own checks and views
passing, views equal to their checksums). `signoff-12` ended SIGNOFF
PASS at the release bars for each of the four configurations: the frozen 1.0 design
(29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing
to judge), the 1.1 ECO and the 1.2 ECO (30 pass each, as in
`signoff-11`), and release 2.0 (30 pass: its frozen check keeping the
outline, ports, pins and pin order of the rebuilt 1.2 layout, its power
goal of at most 51.4 mW met at 44.321 mW, and its record among them).
Every own script passed on each release in the same `make signoff`: scan
shift through all 17 chains, known outputs after reset in four states,
the layout targets with the die's aspect ratio, both latencies on the
final netlist against the model, the gated clocks' edges on the RTL and
both netlists, for 2.0 each SRAM clock edge against the SRAM's enable,
the hand-off views and the interface figures. The same build rebuilt the
1.0, 1.1 and 1.2 views equal to their release runs' checksums.
`tb/pending` is empty. The power breakdown of 1.2
and the plan that chose the SRAM clock gates are in `runs/power.rst`.

Listed weaknesses and items not run:

- Release 5.0: the window path's equality with 4.0's rests on its unit
  bench (392,730 cycles, 18,178 sum compares, 710 of them at a window of
  64), not on a proof; the proof covers every point outside the window
  control, moment and pilot units. The bench keeps register writes at
  least 16 cycles apart, as the register port does (about 28 core cycles
  between writes). Freezes of one to three cycles that start at phases 0
  to 2 cannot come from the port: with them 4.0 and 5.0 differ, and both
  start a solve on sums that the freeze cleared.
- Release 6.0 departs from the requirements' slot as a derivative for
  another die plan: the sample input stands on the north edge, the
  sample output on the south edge, the register port on the west edge
  and the long axis runs south to north, where the requirements name the
  west, east and south edges and a long axis west to east. 1.0 to 5.0
  keep the requirements' slot.
- Release 6.0's frozen check holds the ports only. The pin order against
  5.0 is held by the project's floorplan check (in CI), not by sign-off.
  That check does not test that the scan chains lie in horizontal
  stripes; the own scan check shifts every chain through.
- Releases 1.0, 1.1, 1.2, 2.0, 4.0 and 5.0 keep the solver fault that
  3.0 and 6.0 mend: a clean signal whose normal stands at right angles to
  the warm start is never demultiplexed. Their views are those of their
  release runs.
- The solver unit bench never resets the solver, so the start count's
  reset is seen only through the core resets of the top-level cases. The
  clean stream at right angles to the reset normal runs as a second
  segment of the swap case, since the bench holds at most twelve runs.
- Release 6.0 keeps +6.0 ps of hold at the worst end (5.0: +6.2) and its
  register port inputs +6.3 ps; the flow pads hold to 4 ps at the fast
  corner. Its sample outputs keep +46.7 ps of setup at the 400 ps budget.
- Release 6.0's congestion was judged by the router's tightest area and
  its share of the die above capacity, and by the pictures; the router
  gives no per-gcell map in batch, so no map at the pin edges was read.
  The stacked column was taken to global route only.
- The mutant survivors of the locked bench on 5.0 are 11, 16, 106, 108
  and 109, and on 6.0, whose draw the solver start moved, 11, 16, 107,
  109 and 110, the same kinds. The window equality bench catches 5.0's
  11, 16 and 108, which are 6.0's 11, 16 and 109
  (`make window-equivalence-5.0-mutants`, in CI): 16, the moment hold
  register's clock inverted, changes the register between the rising
  edges of the core clock, which the bench's hold register check sees.
  That check's test before the rising edge has not been seen to fail on
  its own, and it does not check a register that holds unknown values.
  5.0's 106 and 109 and 6.0's 107 and 110 stay uncaught; 6.0's two are
  the Jones stage's cancel term and the solver's pulse reset, which reach
  no port (`runs/solver-start.rst`).
- Release 5.0's window macro reads keep +44.3 ps of setup at SS (4.0's
  window macros +72.1 and +89.2 ps) with the macro clock 59.2 ps ahead of
  the register mean; its inputs keep +41.7 ps of hold at FF.
- Release 5.0 keeps less hold margin than 4.0: +6.2 ps at the worst end
  (4.0: +9.4), since the flow pads hold to 4 ps at the fast corner, and
  the sample inputs keep +43.8 ps of setup at the 578 ps budget against
  59.9, because the hold cells that pad their minimum delay of 0 lie on
  the same paths.
- Release 5.0's cells go down a drive size after routing where 25 ps of
  setup slack allow (50.1 um2); a cell's slack is shared by many paths,
  so this takes setup from 17.6 to 13.4 ps by the router's timing.
- Release 5.0: one coefficient copy, `coef_a[13]`, drives 32 sinks, the
  limit; the flow copies to 30 and repair added the rest.
- Release 4.0's power and drop, like every release's, rest on the SRAMs'
  typical-only views and the fixed figures of the limits; the delay
  macros' 10 mW of fixed power is a quarter of the total.
- Release 4.0: the delay buffer's equality with 2.0's rests on its unit
  bench (96 runs, 88,753 valid cycles), not on a proof; the proof covers
  every point outside the buffer. The bench does not compare `der_data`
  during scan shift, when both buffers hold shifted data.
- Release 4.0's window macros lead the register mean by 24.1 and 32.3 ps
  at SS (2.0: 43.9 and 52.4), under the plan's aim of 40 ps for them. In
  `signoff-16` their reads keep +72.1 and +89.2 ps of setup at SS and
  their inputs +20.3 and +21.3 ps of hold at FF, four and two times the
  block's worst; the moments reads have 29 ps less than in 2.0 against a
  slower SRAM than its view (`doc/integration.rst`). The lead was not
  restored.
- Release 4.0's five scan pin pairs over the delay macros reach their
  port buffers along the 2.16 um margin north of the macros, on M4 (M6
  for `scan_in[11]`), rather than across them; none of their wires runs
  over a macro. Their shift-mode slack in `signoff-16` is at least
  +5,774.7 ps setup at SS and +26.4 ps hold at FF.
- Release 4.0's mutant survivors are 26, 104 and 106, 2.0's kinds; the
  three mutants drawn in the buffer and its wrapper were caught.
- Synthesis of 3.0 ran without the interface constraints (port delays and
  SRAM derates), which its constraints source from a folder that
  synthesis did not read; its layout read them. 4.0's synthesis reads
  them.
- Release 3.0: the mutant survivors are 2.0's four (19, 27, 105, 107 in
  the draw of the solver start, 104 and 106 before) and mutant 2, `negate_yx` stuck at 0 in the test of the
  CORDIC's `2'b00` arm, which in the netlist that the check simulates is
  consulted only where the mutated test gives the same answer; that it
  changes no signal is an argument in `doc/verification.rst`, not a
  proof, and the check counts it as a survivor. Every mutant that both
  draws hold has the same verdict.
- Release 3.0's clips case holds its guards by construction at 800 and
  889 ps, the two periods it runs at, and not between them: a bench run
  at 833 or 850 ps fails it at nearly every `cfg_clk` phase, with no
  fault in the block (`runs/clips-3.0.rst`).
- The 3.0 RTL differs from 2.0's with the solver start patch only in the
  CORDIC, which the equivalence with that RTL proves at all 1,289 points
  with registers free, not paired one to one.
- Release 3.0 starts at 54.2% utilization in its floorplan against the
  54% that sized the outline, with its netlist from four synthesis builds
  at high effort; one build started it at 54.8%, outside 54 +-0.5%. It
  ends at 58.0%.
- Release 3.0's west inputs are timed at the locked 520 ps, where they
  keep +70.3 ps. At the 1.125 GHz budget of 578 ps this layout keeps
  +12.3 ps, but no flow target holds that: the figure moves with the hold
  buffers that each layout's repairs leave on the data captures
  (`runs/west-inputs-3.0.rst`). A parent whose
  crossing needs more than 520 ps registers the bus or checks the figure
  of the layout it takes.
- Releases 5.0 and 6.0 copy the lane select without port buffers of
  their own: the port buffer of each `in_pilot_lane` bit drives three
  flops, and in 6.0 one copy carries a hold buffer of its own on the port
  path. Their worst lane paths keep +58.0 ps (5.0) and +69.1 ps (6.0) at
  their 578 ps input delay (`runs/west-inputs-3.0.rst`, Other releases).
- Release 3.0's window SRAMs lead the register mean by 48.5 and 52.8 ps
  at SS against the aim of 60, and their reads keep +25.2 and +14.3 ps of
  setup; the estimator's registers are clocked after the free ones on
  purpose (`runs/timing-3.0.rst`, whose figures are those of the layout
  first signed off). Its drop is 1.88% on VSS against 3%.
- Mutants: in 2.0, 28 of 30 over all modules and 18 of 20 in control
  logic are caught (1.2: 27 and 18). The survivors are the same mutations
  as in 1.2 (bank 3 write enable stuck at 1, a constant bit of the pilot
  sums' reset branch, the Jones stage's cancel term, the request
  synchronizer's reset seen by the solver); they change no port, and the
  arguments are in `doc/verification.rst`. The one mutant drawn in the new
  clock gates (an enable stuck at 0) is caught. A gate enable stuck at 1
  would pass the locked bench and is caught only by the macro clock
  check.
- The equivalence of the 2.0 RTL with 1.2 proves every output and SRAM
  pin with each 1.2 SRAM clock gated by its enable; that an SRAM output
  after an edge without enable is never used (unknown in 1.2, held in
  2.0) rests on the bench and the macro clock check, not on a proof.
- The 1.2 sample path unit bench cannot build against the 2.0 RTL, which
  has no test patch; CI runs a copy with `scan_en` declared low.
- The macro clock check runs without cell delays, and its cases with a
  window SRAM enabled while the estimator clock is stopped are few (3 and
  2 edges).
- The estimator's gated registers arrive 25 ps after the free ones in
  2.0, and the block's skew at SS is 34.2 ps (1.2: 20.5 ps); timing is
  met with it.
- The rtl check rests on 20,000 random cycles for 704 of 19,786 compare
  points of 2.0 (the derotator's rounded sums; 480, 479 and 709 in 1.0,
  1.1 and 1.2 in the same run; 692 in 3.0 in `signoff-14`); it is not a full proof there.
- DRC ran on 59 of the die's 294 windows, as the command draws them.
- The read-and-clear case learns the register port's sampling cycle from
  its first read and checks the later reads against it; the reads of the
  full-speed and register-map runs are not compared cycle by cycle; the
  clips case keeps its 16-cycle guard between clips and reads; the bench's
  scoreboard of clips ignores the count's saturation.
- The count's stop at all ones is simulated at widths 4 and 5 and proved
  at width 32 for the clip count unit alone, not for the whole block.
- The plain `+case=fullscale` and `+case=reset_cfg` runs gave way to
  `+case=clips` and `+case=clip_reads` under the bench's limit of twelve
  runs; the full-scale inputs still run, with every output compared,
  under `+registers`, and the cfg reset run is part of `clip_reads`.
- CI misses its aim of 20 minutes on this machine: 40.1 minutes beside
  the release run `signoff-21`, most of it the 5.0 flow that 6.0 takes its
  pin order from (see Use). Alone, in a clone of commit 3d2ea16, it took
  45.6 minutes (place 1,872 s), so the time is this machine's and not the
  release run's load.
- Not run: scan capture, dynamic drop, current density (the kit has no
  limits), and timing with a parent or with the sixteen copies together.
- SRAM paths and the SRAM power rest on typical-only macro views with a
  10% derate, so their figures are estimates. Most of the 2.0 saving
  (12.1 of 12.8 mW) is the clock-pin energy that these views charge at
  every edge, whether the SRAM is enabled or not.

## Use

The tree holds the frozen 1.0 design (`rtl/`, `tb/`, `tests/`, `model/`,
`constraints/`, `flow/`); `eco/1.1` and `eco/1.2` hold each later
release's RTL and test patches, its layout scripts on the database of the
release before it and its sign-off configuration, and `eco/2.0` holds the
low-power revision's RTL patch, its flow settings (`eco/2.0/flow.tcl`),
its own macro clock check and its sign-off configuration. `eco/3.0`
holds the 1.25 GHz grade's RTL patch, its constraints at 800 ps
(`eco/3.0/constraints`), its flow settings, its modes and its sign-off
configuration (`eco/3.0/curassow_pdm-3.0.toml`). `eco/4.0` holds the
two-macro derivative's RTL and test patches, its constraints (the
1.125 GHz ones with the new macro's derates), its floorplan script
(`eco/4.0/floorplan_def.py`, the two macros placed from their LEF), its
flow settings, its own floorplan check, unit benches and macro clock
check (`eco/4.0/tests`, `eco/4.0/tests.mk`) and its sign-off
configuration (`eco/4.0/curassow_pdm-4.0.toml`). `eco/5.0` holds the
area recovery's RTL patch, its outline, macro and pin script
(`eco/5.0/floorplan_start.tcl`, with `eco/5.0/pin_order.py`), its flow
settings, its own floorplan check, its window equality, estimator and
macro clock benches (`eco/5.0/tests`, `eco/5.0/tests.mk`) and its
sign-off configuration (`eco/5.0/curassow_pdm-5.0.toml`), and takes 4.0's
constraints and modes. `eco/6.0` holds the tall slot's outline, macro and
pin script (`eco/6.0/floorplan_start.tcl`, with `eco/6.0/turn_pins.py`,
which turns 5.0's pin order), its flow settings, its slot for the own
layout check (`eco/6.0/slot.tcl`), its floorplan check with its bad
inputs (`eco/6.0/check_floorplan.tcl`, `eco/6.0/checks.mk`) and its
sign-off configuration (`eco/6.0/curassow_pdm-6.0.toml`), and takes 5.0's
synthesized netlist, sources, constraints and modes. `make` builds
the 1.0 layout, applies each release's patches to a copy of the sources
under `build/eco/`, lays the 1.1 functional ECO into the 1.0 database
(`make function_eco`) and the 1.2 metal-only ECO into the 1.1 database
(`make metal_eco`), runs the whole flow for 2.0 in `build/eco/2.0/flow`
from the floorplan of the 1.2 layout (`make cts-2.0` and the other stages
with the suffix), runs it for 3.0 in `build/eco/3.0/flow` from the
floorplan of the 2.0 layout (`make cts-3.0` and so on), runs it for 4.0
in `build/eco/4.0/flow` from the same outline and pins with the two new
macros (`make cts-4.0`; `E40_TRY` and `E40_PLACEMENT=facing|back` run a
trial placement in a folder of its own), runs it for 5.0 in
`build/eco/5.0/flow` from its own outline and pins (`make cts-5.0`;
`E50_TRY` and `E50_WINDOW=north|south` run a trial in a folder of its
own, and `make try-figures-5.0` gives a try's figures at global route),
runs it for 6.0 in `build/eco/6.0/flow` from its own netlist in the tall
slot (`make cts-6.0`; `E60_TRY` and `E60_PLACE=pair|column` run a trial
in a folder of its own, and `make try-figures-6.0` gives its figures),
and writes each release's hand-off views into `build/`,
a local folder that is never committed: GDS, DEF, abstract LEF, the final
netlist, SPEF and Liberty at SS and FF, and the func and shift SDC, with a
manifest (`make views`, `views-1.1`, `views-1.2`, `views-2.0`,
`views-3.0`, `views-4.0`, `views-5.0`, `views-6.0`). Each stage is redone when the content of its inputs or the
thread count changes; runs repeat exactly at `THREADS=8`, the default,
which the release checksums were taken with.

`make signoff` runs, for each release in turn, the sign-off command at the
release bars, the project's own checks on that release's layout and
source copy, the check of its hand-off views and its interface figures,
and ends with the rebuild check of every release (`make release-checks`);
`make signoff-1.0` to `signoff-6.0` run one of them. `make interfaces`
and `make interfaces-1.1` to `interfaces-6.0` give a layout's interface
figures; with `SAMPLE_IN_DELAY=578` they time the sample inputs in func
mode at that budget from a copy of the func constraints, into a folder
of its own (`interfaces-578`). `make
check-floorplan-6.0` runs the 6.0 floorplan check on a floorplan and a
placed DEF, and `make check-floorplan-6.0-faults` runs it on three bad
floorplans. `make area-breakdown-6.0` (and `-5.0`, `-4.0`) splits a release's final cells by kind
and unit against its synthesized netlist and its sign-off figure
(`scripts/area_breakdown.py`), and `make power-compare-5.0` sets the
sign-off power and drop of 4.0 and 5.0 side by side, after `make
power-check-4.0` and `power-check-5.0`, and `make power-compare-6.0`
those of 5.0 and 6.0 after `power-check-6.0`. `make
power-check-4.0` (and `power-check-2.0`) gives the workload power and the
static drop of a routed release from the activity of its sign-off run, by
the project's own script; it stood in for 4.0's power and drop checks
while they could not run, and reads 0.147 mW over sign-off on both
releases. `make power-compare-4.0` sets the sign-off power and drop of
2.0 and 4.0 side by side, with the own check beside them
(`scripts/power_compare.py`), and `make pin-slack-4.0` gives the slack
at 4.0's scan pins over the delay macros and at the window macros' pins
from the sign-off run, and where those scan pins' wires run. `make power-breakdown-1.2` writes
`runs/power.rst` from a power run of 1.2, `make power-breakdown-2.0`,
`power-breakdown-3.0`, `power-breakdown-4.0` and `power-breakdown-5.0`
write `runs/power-2.0.rst`, `runs/power-3.0.rst`, `runs/power-4.0.rst`
and `runs/power-5.0.rst`
from the release run, and `make power-estimate ACTIVITY=FILE` estimates
the power of a database before routing (`ESTIMATE_SDC` for 3.0's
constraints). `scripts/timing_paths.tcl` and `scripts/timing_classes.py`
write the path report of `runs/timing-3.0.rst` from a placed or clocked
database, and `scripts/unit_slack.py` gives the worst slack of each unit
from a sign-off run.
`make eco-masks-1.2` lists the layers that the 1.2 ECO changed against
the 1.1 GDS, and `make frozen-config-1.2` writes its frozen check from the
ECO's report (`make eco-masks-1.1` and `frozen-config-1.1` likewise for
1.1).

The test command, which CI runs, is:

    make -f ci.mk ci

It works on the release under work, 6.0: the model checks and the
sample path bench of the frozen design, the model checks and the solver
unit bench of the 6.0 copy, the window equality bench with its two bad window units and its
three survivors of the locked bench, the estimator bench of 5.0, and
4.0's sample path and delay buffer benches; the sign-off command on that
RTL with the 6.0 configuration (lock, design, bench, coverage and
mutants); the 5.0 flow, whose final layout gives 6.0 its pin order, and
the 6.0 flow from scratch through placement with its constraint,
floorplan and scan checks; equivalence of the 6.0 placed netlist with its
RTL and of the 5.0 RTL with the 4.0 RTL; and the early sign-off on the
placed layout. The rebuild of every release against its checksums runs
in `make signoff`, not in CI. CI (`.ci/run`, empty home) in a clone of
commit eeb293f with no history passed its five steps in 40.1 minutes
(model 230 s with the solver unit bench, sign-off on the RTL 315 s, place
1,565 s with the whole 5.0 flow, equivalence 113 s, early 172 s) beside
the release run `signoff-21` on this 15-core 2.0 GHz machine, against the aim of 20
minutes; in a clone of commit 76f951d on the machine before it took 19.8
minutes beside the release run `signoff-19`. Most of the place step is the 5.0
flow to its final layout, which 6.0 reads its pin order from.

Sign-off is the installed `signoff` command, which the project needs. Each
release has its configuration; 1.0 to 2.0 include the locked limits
`signoff/curassow_pdm.limits.toml` and the modes of the 1.125 GHz grade,
3.0 includes `signoff/curassow_pdm-3.0.limits.toml` and its own modes,
4.0 `signoff/curassow_pdm-4.0.limits.toml` and its own modes, 5.0
`signoff/curassow_pdm-5.0.limits.toml` and 4.0's modes, and 6.0
`signoff/curassow_pdm-6.0.limits.toml` and 4.0's modes:

    signoff run signoff/curassow_pdm.toml --release       # 1.0, the frozen design
    signoff run eco/1.1/curassow_pdm.toml --release       # 1.1, frozen check against 1.0
    signoff run eco/1.2/curassow_pdm.toml --release       # 1.2, frozen check against 1.1, base layers kept
    signoff run eco/2.0/curassow_pdm.toml --release       # 2.0, outline and pins of 1.2, power at most 51.4 mW
    signoff run eco/3.0/curassow_pdm-3.0.toml --release   # 3.0 at 800 ps, outline and pins of 2.0, power at most 57.1 mW
    signoff run eco/4.0/curassow_pdm-4.0.toml --release   # 4.0, outline and pins of 2.0, power at most 42.3 mW
    signoff run eco/5.0/curassow_pdm-5.0.toml --release   # 5.0, ports and pin order of 4.0, power at most 41.0 mW
    signoff run eco/6.0/curassow_pdm-6.0.toml --release   # 6.0, the tall slot, ports of 5.0, power at most 41.0 mW

Only `SIGNOFF PASS` is signed off. Open items stand in `tb/pending`,
which the lock leaves to the project; it is empty today. `make clips-phases-3.0` (and `clips-phases-2.0`) runs the clips
case on a release's RTL at every `cfg_clk` phase at 800 and 889 ps.

The tools and their versions, and which one runs each step, are in
`tools/README.rst`. The specification is `doc/plan.rst`, the ports and
registers `doc/interface.rst`, the integration notes
`doc/integration.rst`, and run records are in `runs/`.

RTL freeze: the RTL is frozen at commit 4599adb, and the tree keeps it.
Release 1.1 changes it once (`eco/1.1/rtl.patch`) for the clip count, and
release 1.2 once (`eco/1.2/rtl.patch`) for READ_CLEAR, after its failing
case `clip_reads` (commit 03f247a). Release 2.0 changes the 1.2 RTL once
(`eco/2.0/rtl.patch`, commit 30943cc) for power, from the breakdown in
`runs/power.rst`. Release 3.0 changes the 2.0 RTL once
(`eco/3.0/rtl.patch`, commit 238ded1) in the CORDIC, from the path report
in `runs/timing-3.0.rst`. Its test patch (`eco/3.0/tests.patch`, commits
f90665f and 79f7119) changes only the clips case's generator and
generated files. Release 4.0 changes the 2.0 RTL once
(`eco/4.0/rtl.patch`, commit bb7082d) in the delay buffer and its SRAM
wrapper; its test patch only adds the new macro's model. Release 5.0
changes the 4.0 RTL once (`eco/5.0/rtl.patch`, commit e28d2b9) in the
window control, moment and pilot units, the window macro's wrapper and
their wiring; it has no test patch. Release 6.0 changes the 5.0 RTL once
(`eco/6.0/rtl.patch`, commit 7f87978) in the solver's start, for the
fault in the design review's Solver start, and release 3.0 takes the same
patch after its own; their test patches (`eco/6.0/tests.patch`,
`eco/3.0/solver_tests.patch`) carry the model's change, its model check,
the swap case's second segment and every case generated again.
