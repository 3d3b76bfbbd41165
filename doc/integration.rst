Integration notes
=================

Curassow-PDM is delivered as a flat hard macro for ASAP7, placed sixteen
times on the die, once per subcarrier. These notes are for the engineers
who place, connect and time it at the chip level. Ports, registers and
their behaviour are in the interface specification. Every figure below
comes from the release sign-off run ``signoff-6`` unless a row names
another source, and rests on the SRAMs' typical-only views with a 10%
derate, so figures on macro paths are estimates.

Outline and pins
----------------

The block is a rectangle of 205.20 x 136.08 um (27,924 um^2, 1.508:1),
long axis west to east, with its origin at the lower left corner. The core
starts 2.16 um (eight rows) inside each edge, so the block has no cells
there and a parent's cells may abut the outline.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers
   * - sample input
     - ``in_valid``, ``in_data``, ``in_pilot*``
     - west
     - M4 and M6
   * - sample output
     - ``out_valid``, ``out_data``
     - east
     - M4 and M6
   * - register port
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - south
     - M5 and M7
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - north
     - M5
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - north, each chain's input and output side by side
     - M5 and M7
   * - supplies
     - ``VDD``, ``VSS``
     - whole area
     - M8 (horizontal) and M9 (vertical)

- The abstract LEF obstructs M1 to M7 over the whole block, so a parent
  routes no signal across it. M8 and M9 hold the block's supply straps
  (M9 at a pitch of 21.6 um per net, VDD and VSS alternating), and the
  parent's grid joins them from M9 or above.
- Pins stand no closer than 4.32 um to a corner, and none stands over the
  macros that meet the north and south core edges.

Clocks
------

``core_clk`` runs at 889 ps and ``cfg_clk`` at 5 ns, asynchronous to each
other. Both enter on their own north and south pins and are buffered inside.

.. list-table:: Insertion delay from the clock pin, func mode (``make interfaces``)
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 6,058 registers
     - 164.6
     - 184.6
     - 173.0
     - 20.0
   * - ``core_clk``, SS
     - 6 SRAM clock pins
     - 110.3
     - 129.7
     - 119.3
     - 19.3
   * - ``core_clk``, FF
     - 6,058 registers
     - 105.5
     - 120.0
     - 110.9
     - 14.5
   * - ``core_clk``, FF
     - 6 SRAM clock pins
     - 68.1
     - 84.8
     - 75.7
     - 16.6
   * - ``cfg_clk``, SS
     - 73 registers
     - 48.1
     - 48.8
     - 48.5
     - 0.8
   * - ``cfg_clk``, FF
     - 73 registers
     - 30.6
     - 31.4
     - 31.1
     - 0.7

- Two clock gates sit in the ``core_clk`` tree. ``u_est_gate`` feeds the
  Stokes units, the accumulators and the two window macros, and stops only
  while frozen. ``u_sol_gate`` feeds the solver and runs from each solve's
  start to its hand-off. The gated registers are balanced with the free
  ones within the skew above.
- The four delay-buffer SRAMs are clocked about 60 ps and the two window
  SRAMs about 45 ps ahead of the register mean, on purpose, for hold at
  their inputs.
- The port budgets count from the mean clock arrival at the block's
  registers. A parent that launches ``in_*`` or captures ``out_*`` must
  therefore balance its own flops against the ``core_clk`` pin plus the
  mean above (173 ps at SS, 111 ps at FF). The Liberty models carry the
  insertion delay in their arcs, and the hand-off SDC fixes the reference
  register that sign-off used.

.. list-table:: Port budgets and worst slack of the port paths (``make interfaces``)
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - func setup, SS (ps)
     - func hold, FF (ps)
     - shift setup, SS (ps)
     - shift hold, FF (ps)
   * - sample input
     - input delay 578 ps
     - +74.2
     - +26.8
     - +5,763.2
     - +26.8
   * - sample output
     - output delay 400 ps
     - +261.7
     - +41.6
     - +5,772.7
     - +41.6
   * - register port inputs
     - 2.5 ns against ``cfg_clk``
     - +2,018.7
     - +14.1
     - +5,342.9
     - +10.5
   * - register port outputs
     - 2.5 ns against ``cfg_clk``
     - +2,168.3
     - +53.9
     - +5,668.3
     - +53.9

The samples cross the channelizer from timing recovery with no flop stage,
so only 311 ps of the 889 ps period remain inside the block for the input
bus.

Resets
------

- ``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins, active
  low, and each feeds a two-flop synchronizer.
- ``core_rst_n`` must stay low for at least 8 ``cfg_clk`` cycles (40 ns),
  and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles.
- A core reset alone resets every ``core_clk`` flop that has a reset, the
  register file included. Samples presented during it are dropped, and
  ``out_valid`` stays low until the first sample after it has crossed the
  pipeline (655 cycles).
- A ``cfg_clk`` reset alone returns the port side of the handshake to
  idle, and the sample path runs on.
- No port accepts a transfer while the logic behind it is in reset. A
  register request waits until the core has left reset, and the port
  takes no new request until the core side of the old handshake is idle.

Registers
---------

The registers are 32-bit words behind a four-phase request and
acknowledge handshake on ``cfg_clk``. The map, the access rules and the
outcome of writes that meet a solve, a freeze or a reset are in the
interface specification. A write takes effect in the core at a sub-block
boundary, so writes should reach the core between phases 16 and 55 of a
sub-block for one defined outcome.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 15
     - ``core_clk``
     - 378 or 379
   * - 16
     - ``cfg_clk``
     - 73

- In functional mode ``scan_en`` and ``scan_mode`` are held low. In shift
  mode ``scan_en`` is high, ``scan_mode`` high, and both clocks run at
  10 ns.
- The scan flops have an inverting output, so a pattern is inverted at
  every stage, and the pattern seen at ``scan_out`` depends on the parity
  of the flops and inverters in the chain. The chain list with each
  chain's polarity comes from ``make signoff`` (scan shift check).

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload, TT
     - 57.0 mW
   * - SRAM power assumed for the drop
     - 2.5 mW each 256x128, 1.2 mW each 64x256
   * - static drop inside the block, worst rail
     - 1.72% (VSS), 1.68% (VDD)
   * - share of the die-level 3% per rail
     - 57%, leaving 1.28% for the chip grid and bumps

The drop is solved with the block's M9 straps as ideal sources. The chip
grid's own drop adds to it.

Not checked
-----------

- Dynamic drop and current density (the kit gives no limits).
- Scan capture. Only scan shift is simulated, through all 17 chains.
- Timing of the block together with a parent, and the 16 copies side by
  side.
- Hold and setup on the macro paths rest on the SRAMs' typical views with
  a 10% derate.
- DRC covers only the windows that the sign-off deck draws: 59 of 294 in
  the release run, and two further draws of 59 on the same GDS, whose
  overlap with it was not measured. None found a violation. The SRAMs
  have no layout in the kit and are checked as their LEF pins.
