# Curassow-PDM

Curassow-PDM is the polarization demultiplexer of one 4.5 GBd digital
subcarrier of a coherent DSP. Each cycle of `core_clk` (1.125 GHz) it takes
four dual-polarization samples, estimates the polarization rotation in
Stokes space once per 64-cycle sub-block from a blind plane fit, fixes the
normal's sign and the residual retarder from the DP-QPSK pilots, and applies
the inverse Jones matrix to the same samples after a fixed delay. It is a
flat ASAP7 block with six SRAM macros; the die holds sixteen copies.

![Placed layout](runs/curassow_pdm_placed.png)

The picture is the placed design of run `place-1` (RTL f68155b, flow
183769b): the two window macros at the west, the four delay-buffer macros
as two facing pairs along the north edge, the derotator at the east.

## Targets

| Item | Target | Measured | Run |
|---|---|---|---|
| Sample latency, input to output | fixed, at most 780 cycles | 655, every sample | bench `+case=workload` (RTL) |
| Sub-block end to new matrix at the derotator | at most 160 cycles | 140 | bench `+case=workload` (RTL) |
| Throughput | 4 samples per cycle | 4.000 | bench `+case=workload` (RTL) |
| core_clk at SS, 0.63 V, 100 C | 889 ps | placed WNS +5.7 ps, ideal clocks | `place-1` |
| Sample input, west edge | 578 ps input delay | placed input slack +205 ps | `place-1` |
| Sample output, east edge | 400 ps output delay | placed output slack +252 ps | `place-1` |
| Register port, south edge | 2.5 ns in and out | constrained; not yet timed with a clock tree | |
| Outline | 1.5:1, 54% starting utilization | core 205.20 x 138.24 um, 54.0% | `place-1` |
| Layers | M1 to M7 signal, M8 and M9 power | set in the flow; not yet routed | |
| Static IR drop | 3% per rail | not yet run | |
| Vt mix | SLVT at most 28% of cells | 11.5% at placement | `place-1` |
| Coefficient and lane-select copies | at most 32 sinks each | not yet measured | |
| Size | about 52,000 cells | 46,940 synthesized, 49,878 placed | `synth-1`, `place-1` |

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
- Full RTL, `ESTIMATOR_LANES` = 2, which comes nearest the planned size.
- The self-checking testbench: twelve runs pass in the sign-off command's
  bench check, with coverage and the mutant bars met.
- Constraints for both modes, synthesis, floorplan, power grid, scan swap,
  placement and scan stitching; placed timing at SS meets 889 ps with ideal
  clocks.

Open:

- The scan chains hold 487 flops each against the 440 of the plan; the
  flip-flop count is being cut in the derotator and estimator.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run.
- Equivalence in CI, and the project's own scripts (scan shift simulation,
  four-state reset check, measurements on the final layout, latencies on
  the final netlist).

The design is not signed off.

## Use

`make` builds synthesis and the layout flow into `build/` (a local folder,
never committed); each stage is redone when the content of its inputs
changes. The test command, which CI runs, is:

    make -f ci.mk ci

Sign-off is the installed `signoff` command, configured in
`signoff/curassow_pdm.toml` (which includes the locked limits
`signoff/curassow_pdm.limits.toml`):

    signoff run signoff/curassow_pdm.toml

Only `SIGNOFF PASS` is signed off. Open items stand in `signoff/pending`.

The tools and their versions, and which one runs each step, are in
`tools/README.rst`. Run records are in `runs/`.
