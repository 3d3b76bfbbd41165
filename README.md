# Curassow-PDM

Curassow-PDM is the polarization demultiplexer of one 4.5 GBd digital
subcarrier of a coherent DSP. Each cycle of `core_clk` (1.125 GHz) it takes
four dual-polarization samples, estimates the polarization rotation in
Stokes space once per 64-cycle sub-block from a blind plane fit, fixes the
normal's sign and the residual retarder from the DP-QPSK pilots, and applies
the inverse Jones matrix to the same samples after a fixed delay. It is a
flat ASAP7 block with six SRAM macros; the die holds sixteen copies.

![Routed layout](runs/curassow_pdm_routed.png)

The picture is the routed layout of run `eco-3` (RTL 4599adb): the two
window macros at the west, the four delay-buffer macros as two facing pairs
along the north edge, the solver below them and the derotator at the east.

## Targets

Figures come from the whole sign-off run `signoff-3` (RTL 4599adb, flow
a91dce7, `runs/signoff-3.rst`) unless the row names another run.

| Item | Target | Measured | Run |
|---|---|---|---|
| Sample latency, input to output | fixed, at most 780 cycles | 655, every sample, RTL and final netlist | `signoff-3` bench; own latency check |
| Sub-block end to new matrix at the derotator | at most 160 cycles | 140, RTL and final netlist | `signoff-3` bench; own latency check |
| Throughput | 4 samples per cycle | 4.000 | `signoff-3` bench |
| core_clk at SS, 0.63 V, 100 C; hold also at FF | 889 ps | setup +25.9 ps, hold +10.1 ps, both modes, all corners | `signoff-3` slack |
| Sample input, west edge | 578 ps input delay | met (slack check, at the mean clock arrival) | `signoff-3` |
| Sample output, east edge | 400 ps output delay | met | `signoff-3` |
| Register port, south edge | 2.5 ns in and out | met | `signoff-3` |
| Outline | 1.5:1, 54% starting utilization | die 202.61 x 138.24 um (28,009 um2), core 198.29 x 133.92 um; 54.0% at the floorplan, 58.0% final | `signoff-3`; own layout check |
| Layers | M1 to M7 signal, M8 and M9 power | met (routing check) | `signoff-3` |
| Static IR drop | 3% per rail | 1.65% worst rail | `signoff-3` |
| Vt mix | SLVT at most 28% of cells | 23.6% | own layout check on the routed layout |
| Coefficient and lane-select copies | at most 32 sinks each | 29 at most (277 copies of 40 registers); lane selects 5 | own layout check on the routed layout |
| Size | about 52,000 cells | 40,492 synthesized, 44,780 placed | `signoff-3` |

The design came in below the planned 52,000 cells with `ESTIMATOR_LANES` =
2, which is still the nearest of the two accepted settings (one lane would
take about 4,000 cells off). No logic was added to reach a size.

## Status

The design is not signed off. The last whole run, `signoff-3`, ended
SIGNOFF OPEN: 27 checks pass, and one stands open in `signoff/pending`:

- **mutants**: 25 of 30 mutants over all modules are caught against a bar
  of 26 (the control-logic draw passes). Three survivors leave every port
  unchanged; two mutants of the solver's cross-product operand selection are
  not understood yet. Details are in `doc/verification.rst`.

Also open, though no check fails on them: the rtl check rests on 20,000
random cycles for 705 of 19,702 compare points (the derotator's rounded
sums), and the two window macros' clocks lead by 45 to 50 ps instead of
about 60 ps, because they stay on the estimator's gated clock.

Closed: the specification and review table, the bit-exact model, the RTL,
the testbench (twelve runs, full line and branch coverage, gate-level runs
on both netlists), constraints for both modes, the flow from synthesis to a
routed, filled GDS with the hand-off views, equivalence (synthesized and
final netlists against each other and the RTL), crossings, timing at every
corner, clocks, IR drop, placement, routing, DRC and LVS as the command
runs them for ASAP7, and the project's own checks: scan shift through all
17 chains, known outputs after reset, the layout targets and both latencies
on the final netlist.

RTL freeze: the RTL is frozen at commit 4599adb. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Use

`make` builds synthesis, the layout flow and the hand-off views (GDS, LEF,
Liberty for the slow and fast corners, final netlist, SPEF, SDC) into
`build/`, a local folder that is never committed. Each stage is redone when
the content of its inputs changes. `make signoff` runs the whole sign-off
and the project's own checks.

The test command, which CI runs, is:

    make -f ci.mk ci

It runs the model checks, the sign-off command on the RTL (lock, design,
bench, coverage, mutants), the flow through placement with its constraint,
floorplan and scan checks, equivalence of the placed netlist with the RTL,
and the early sign-off on the placed layout, in about ten minutes.

Sign-off is the installed `signoff` command, configured in
`signoff/curassow_pdm.toml`, which includes the locked limits
`signoff/curassow_pdm.limits.toml`:

    signoff run signoff/curassow_pdm.toml

Only `SIGNOFF PASS` is signed off. Open items stand in `signoff/pending`.

The tools and their versions, and which one runs each step, are in
`tools/README.rst`. The specification is `doc/plan.rst`, the ports and
registers `doc/interface.rst`, and run records are in `runs/`.
