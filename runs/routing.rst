First routed layout
===================

The RTL at commit 4599adb was taken from synthesis to a routed and filled
GDS (``make``). From the clock tree on, setup is timed at the SS corner and
hold at the FF corner in one session, on placement estimates, global
routes or extracted wires as each stage has them. The figures below are
the flow's own. The whole run takes about three minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Hold buffers added
   * - placement (ideal clocks)
     - +24.3
     - 0
     - +15.2
     -
   * - clock tree and repair
     - +17.6
     - 0
     - +9.7
     - 624
   * - global route and repair
     - +9.1
     - 0
     - +9.8
     - 128
   * - detailed route and repair
     - +15.6
     - 0
     - +12.1
     - 265
   * - fill and ECO
     - +15.6
     - 0
     - +12.1
     - 16

Hold is repaired to a margin of 10 ps, and the scan inputs count among
its endpoints. The final design holds 44,341 cells besides fillers and
taps (13,202 LVT, 20,618 RVT, 10,521 SLVT) and the six macros, on
15,291 um2 with the macros, 58% of the core. The global route ended
without overflow, at 11% of the tracks, the tightest gcell at 106%. The
detailed route and the checker after fill report no violations.

Clock tree
----------

Both clocks are built by the tree builder with SLVT buffers (BUFx4,
BUFx8, BUFx12f, a BUFx16f at the root), a skew bound of 30 ps and a slew
aim of 50 ps at the slow corner. Clock wires are estimated with the RC of
M4 and M5, where the trunks run, instead of the platform's figure, which
is close to M2 and made the tree look 50 to 100% slower than it routes.

The six SRAM clock pins are taken off before the tree. Left on, the tree
builder would put the macros on a tree of their own, balanced against the
registers only loosely. After the tree each macro gets a branch of two
buffers, the first beside the driver of an early tree net, the second
(BUFx12f) beside the clock pin, and the net and the size of the first
buffer are chosen by timing the candidates. We chose this over hanging
the pins straight on the tree because a macro clock pin loads 25 fF, which
would slow the registers under that net. Two rounds correct for the load
that the later branches put on the shared net.

On extracted wires after the ECO:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion delay (ps)
     - Skew (ps)
     - SRAM clock lead (ps)
   * - core_clk, SS
     - 5,781
     - 159 to 171
     - 12.1
     - 50 to 62
   * - core_clk, FF
     - 5,781
     - 101 to 114
     - 13.8
     - 32 to 42
   * - cfg_clk, SS
     - 73
     - 46 to 47
     - 1.1
     -
   * - cfg_clk, FF
     - 73
     - 29 to 30
     - 1.0
     -

The gated branches are balanced against the free ones: at SS the mean
latency of the 1,695 estimator registers is 165.3 ps and of the 1,187
solver registers 164.9 ps, against 165.0 ps for the free registers. The
lead of the SRAM clocks is aimed at the SS corner and scales with the cell
delays, so it is about 40 ps at FF, where the macro input hold is checked.

Sign-off's own slack and clocks checks on the final DEF and GDS passed
(36 of 36 and 16 of 16 items), with a setup slack of +23.2 ps and a hold
slack of +8.6 ps over both modes and all corners. Its electrical check
passed 13 of 13 items on the layout before the last ECO buffer.

Problems met
------------

- The first routes left 15 spacing markers on the M8 and M9 supply
  straps. The kit wants 1.0 um beside a wide strap over a long run, and
  the pairs stood 0.8 um apart. The floorplan now spaces them 1.2 um.
- The first names of the SRAM clock buffers took over the macros'
  brackets, and sign-off's SPEF reader stopped at them. They are now
  numbered.
- Sign-off's slack check on the first routed layout failed one endpoint:
  hold in shift mode at FF from ``cfg_rst_n`` into the first stage of its
  synchronizer, by 1.4 ps. The functional constraints false-path that
  hold, so the flow never saw it. The ECO stage now puts one buffer ahead
  of that pin, and the next check passed all 36 slack items.
- Hanging each macro on the nearest tree net that was early enough, with
  one buffer, missed the lead by 15 to 45 ps, because the wire from a far
  trunk net to the macro was not counted. The two-buffer branch with timed
  candidates gives 50 to 62 ps at SS.

Not yet checked
---------------

The flow repairs only the functional mode, so shift-mode hold is known
only from sign-off's check. The drop across the grid and the chain flush
on the routed netlist were not run, nor the full sign-off.
