Integration notes
=================

Curassow-PDM is delivered as a flat hard macro for ASAP7, placed sixteen
times on the die, once per subcarrier. These notes are for the engineers
who place, connect and time it at the chip level. Ports, registers and
their behaviour are in the interface specification. Every figure below
comes from the release 2.0 sign-off run ``signoff-12`` unless a row names
another source, and rests on the SRAMs' typical-only views with a 10%
derate, so figures on macro paths are estimates.

Release 2.0 keeps the outline, ports, pins and port order of release 1.2,
which are those of 1.0, so a parent that placed 1.2 places 2.0 in the
same slot unchanged. Its cells are placed, clocked and routed anew, so
its timing views, clock figures and port slack are new; those of 1.2 are
in ``runs/signoff-11.rst``.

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

.. list-table:: Insertion delay from the clock pin, func mode (``make interfaces-2.0``)
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 6,084 registers
     - 165.5
     - 197.1
     - 180.5
     - 31.7
   * - ``core_clk``, SS
     - 6 SRAM clock pins
     - 117.8
     - 136.6
     - 124.5
     - 18.8
   * - ``core_clk``, FF
     - 6,084 registers
     - 108.1
     - 132.3
     - 120.8
     - 24.2
   * - ``core_clk``, FF
     - 6 SRAM clock pins
     - 68.5
     - 94.4
     - 76.5
     - 25.9
   * - ``cfg_clk``, SS
     - 73 registers
     - 52.8
     - 53.9
     - 53.3
     - 1.1
   * - ``cfg_clk``, FF
     - 73 registers
     - 33.5
     - 34.5
     - 34.1
     - 1.0

- Eight clock gates sit in the ``core_clk`` tree. ``u_est_gate`` feeds
  the Stokes units, the accumulators and the two window macros, and stops
  only while frozen. ``u_sol_gate`` feeds the solver and runs from each
  solve's start to its hand-off. The gated registers are balanced with
  the free ones within the skew above. In release 2.0 each SRAM has a
  gate of its own in front of its clock pin (``u_ram_gate``), opened by
  the SRAM's enable and by ``scan_en``, so a delay-buffer SRAM sees an
  edge in about half of the cycles and a window SRAM in 2 of 64.
- The four delay-buffer SRAMs are clocked about 60 ps and the two window
  SRAMs about 45 to 50 ps ahead of the register mean, on purpose, for hold
  at their inputs. Each SRAM's gate stands beside its clock pin as the
  last stage of its branch.
- The port budgets count from the mean clock arrival at the block's
  registers. A parent that launches ``in_*`` or captures ``out_*`` must
  therefore balance its own flops against the ``core_clk`` pin plus the
  mean above (181 ps at SS, 121 ps at FF). The Liberty models carry the
  insertion delay in their arcs, and the hand-off SDC fixes the reference
  register that sign-off used.

.. list-table:: Port budgets and worst slack of the port paths (``make interfaces-2.0``)
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - func setup, SS (ps)
     - func hold, FF (ps)
     - shift setup, SS (ps)
     - shift hold, FF (ps)
   * - sample input
     - input delay 578 ps
     - +74.7
     - +19.4
     - +5,763.7
     - +19.4
   * - sample output
     - output delay 400 ps
     - +276.1
     - +44.1
     - +5,787.1
     - +44.1
   * - register port inputs
     - 2.5 ns against ``cfg_clk``
     - +2,023.2
     - +14.2
     - +5,316.1
     - +12.4
   * - register port outputs
     - 2.5 ns against ``cfg_clk``
     - +2,178.3
     - +53.9
     - +5,678.3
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

Release 1.1 adds CLIP_COUNT (0x0034), the number of clipped output
samples since the last clear or core reset, and CLIP_CONTROL (0x0038),
whose bit 0 clears it. A read returns the count of one ``core_clk``
cycle. The count stops at 0xFFFF_FFFF.

Release 1.2 adds READ_CLEAR, CLIP_CONTROL bit 1, reset 0 by a core reset
and read back. While it is 1, each read of CLIP_COUNT returns the count
of its sampling cycle and clears the count in that same cycle, so a gain
control that reads the count at the pace of its own loop takes every
clipped sample once. It should write CLIP_CONTROL with both bits set
once, and then only read. With READ_CLEAR at 0, reads leave the count as
in 1.1, and a read followed by a clear loses the clips that reach
``out_data`` between the read's sampling cycle and the clear's cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 15
     - ``core_clk``
     - 380 or 381 (3, 7, 11 and 15: 381)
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
     - Release 3.0, 800 ps
     - Release 2.0, 889 ps
     - Release 1.2 (``signoff-11``)
   * - power on the workload, TT, one copy
     - 48.5 mW
     - 44.3 mW
     - 57.1 mW
   * - sixteen copies
     - 776 mW
     - 709 mW
     - 914 mW
   * - energy of the workload
     - 155.6 nJ in 3,208 ns
     - 157.5 nJ in 3,553 ns
     - 203.1 nJ
   * - SRAM power assumed for the drop
     - 2.5 mW each 256x128, 1.2 mW each 64x256
     - the same
     - the same
   * - static drop inside the block, worst rail
     - 1.88% (VSS), 1.70% (VDD)
     - 1.75% (VSS), 1.58% (VDD)
     - 1.73% (VSS), 1.68% (VDD)
   * - share of the die-level 3% per rail
     - 63%, leaving 1.12% for the chip grid and bumps
     - 58%, leaving 1.25% for the chip grid and bumps
     - 58%

The drop is solved with the block's M9 straps as ideal sources. The chip
grid's own drop adds to it. The power is that of the sign-off workload,
3,997 ``core_clk`` cycles of sustained samples at 4 per cycle; its
breakdown is in ``runs/power.rst`` (1.2), ``runs/power-2.0.rst`` and
``runs/power-3.0.rst``. Release 3.0 runs the same workload in 4,010 cycles
of 800 ps and stays under its goal of 57.1 mW, release 1.2's figure, so
sixteen 3.0 copies draw less than sixteen 1.2 copies did at 889 ps. The
SRAMs' figures rest on their typical-only views and are estimates.

Layout of release 1.1
---------------------

Release 1.1 is the 1.0 layout with the clip count laid in as a
functional ECO. The 1.0 database is rebuilt from its committed source and
must equal the release run's views. Then only the clip flags, the count,
the read multiplexer and their repairs are placed and routed, and every
1.0 cell keeps its place, master and connections, but for the 140 gates
of the old read multiplexer, which were removed. The outline, the pins
and the port order are those of 1.0, so a parent that placed 1.0 places
1.1 unchanged. The run record is ``runs/eco-1.1.rst``.

- The 40 new flops (the count and two clip flags a lane) hang on 11 leaf
  nets of the free-running ``core_clk`` tree, beside the flops they were
  placed near. Their leaves keep 2.1 ps of skew at SS and 2.3 ps at FF,
  and the block's skew stays 20.0 ps at SS.
- They are stitched into chains 9 to 14, which now hold 379 to 399 flops.
- Every base layer, M1 to M7 and V0 to V6 hold new shapes; M8, M9 and the
  pin shapes are those of 1.0.

Spare cells
~~~~~~~~~~~

For a later metal-only change the block holds 22 clusters of spare cells,
440 gates and 44 tie cells, about 1% of the logic cells. Each cluster has
the same mix. Every input is tied to the cluster's TIELO, the flops' clock
and scan pins included, and every output is open. The gates and ties are
dont_touch. The flops are not, so that tree tools accept them, and they
are on no scan chain. A change that uses a flop must give it a clock
leaf. The library has no 2:1 mux, so AO22x1 with one of the cluster's
inverters stands in for one.

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Per cluster
     - Total
   * - SDFHx1
     - 3
     - 66
   * - INVx2, INVx4
     - 3, 1
     - 66, 22
   * - BUFx2, BUFx4
     - 2, 1
     - 44, 22
   * - NAND2x1, NOR2x1
     - 2 each
     - 44 each
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - 22 each
   * - AO22x1 (as a 2:1 mux), XOR2x1
     - 1 each
     - 22 each
   * - TIELOx1, TIEHIx1
     - 1 each
     - 22 each

Cells are named ``spare_<cluster>_<cell>``, for example
``spare_c01_nand2x1_1``. The places are the clusters' points before
legalization, which moved each cell a few microns.

.. list-table::
   :header-rows: 1

   * - Serves
     - Clusters at (x, y) in um
   * - register port and file
     - c01 (118.4, 24.1), c02 (136.4, 16.6), c03 (119.9, 6.5),
       c04 (134.1, 29.4)
   * - derotator
     - c05 (153.3, 6.9), c06 (188.0, 49.5), c07 (179.4, 32.4),
       c08 (153.4, 32.5), c09 (179.6, 15.4)
   * - solver
     - c10 (93.1, 14.8), c11 (101.2, 41.3), c12 (32.8, 59.1),
       c13 (75.2, 24.1), c14 (84.2, 32.4)
   * - the rest of the core
     - c15 (58.4, 75.4), c16 (17.5, 92.7), c17 (15.2, 41.2),
       c18 (15.2, 15.2), c19 (14.5, 67.2), c20 (41.1, 75.5),
       c21 (49.9, 58.6), c22 (187.2, 64.6)

Layout of release 1.2
---------------------

Release 1.2 is the 1.1 layout with read-and-clear of the clip count wired
in the metal layers alone, on spare cells that 1.1 placed. No cell comes,
goes, moves or changes its size, and the fillers stay, so the base layers
are those of 1.1; the outline, pins and port order are those of 1.0. The
run record is ``runs/eco-1.2.rst``.

- The READ_CLEAR register is the spare flop ``spare_c01_sdfhx1_1``. It
  hangs on the ``core_clk`` leaf ``clknet_leaf_103_core_clk``, whose 22
  sinks arrive at 169.8 to 171.1 ps at SS and 106.9 to 108.4 ps at FF
  (21 sinks, 169.4 to 170.3 and 106.8 to 107.8 ps, in 1.1). It is
  stitched into chain 9 ahead of ``u_regs.snap_delta[13]``, which now
  holds 400 flops.
- 18 spare gates in clusters c01, c02 and c03 form the decode, the
  READ_CLEAR write and hold, the read term of the count's clear and read
  data bit 1. Three pins of two existing gates of the clear
  (``u_clip_count.eco__137_``, ``u_clip_count.eco__138_``) are rewired,
  so the clear keeps its own AND4 as driver. Which spare serves which role
  is in ``eco/1.2/spare_patch.tcl`` and the ECO's report.
- 44 nets are routed again, in M2 to M7. M1 to M7 and V1 to V6 hold new
  shapes; M8, M9, the pin shapes and every layer below M1 are unchanged.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used by release 1.2
     - Left
   * - c01
     - SDFHx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI22x1, AO22x1
     - 10 of 20
   * - c02
     - INVx2, NAND2x1, 2 NOR2x1
     - 16 of 20
   * - c03
     - INVx2, 2 NAND2x1, 2 NOR2x1
     - 15 of 20
   * - c04 to c22
     - none
     - 20 of 20 each

421 of the 440 spare gates and flops are left, 65 of them flops. The tie
cells are unchanged, every TIEHI still open. An AOI21 whose B input stays
tied low serves as a third NAND2 in a cluster. The floorplan picture draws
the used spares in black.

Layout of release 2.0
---------------------

Release 2.0 is laid out anew from its own netlist, in the floorplan of
the 1.2 layout: the die, rows, tracks, macro places and pins are read
from it, so the outline, the pins and the port order are those of 1.0
to 1.2. Cells, clock tree and signal wires are new, the power grid is
built by the same script, and the hand-off views are new. The run record is ``runs/signoff-12.rst``, and the power
work behind it is in ``runs/power.rst``.

- Each SRAM's clock gate (``u_ram_gate.u_icg``, SLVT, ICGx4 for the
  delay buffer and ICGx8DC for the window macros) stands beside the
  SRAM's clock pin and takes the branch that the clock tree script hangs
  on an early net of the free tree (the delay buffer) or of the
  estimator's gated tree (the window macros).
- The 22 spare clusters have the mix of 1.1 and are placed the same way,
  ahead of the clock tree: three beside the register port and file, five
  in the derotator, five in the solver and nine over the rest of the
  core. The new placement leaves the register port too compact for a
  fourth cluster 12 um from the others, so the spread took it. None is
  used.
- The spare flops are on no scan chain. The 16 core chains hold 380 or
  381 flops and the ``cfg_clk`` chain 73.

.. list-table::
   :header-rows: 1

   * - Serves
     - Clusters at (x, y) in um
   * - register port and file
     - c01 (128.1, 23.4), c02 (118.8, 6.1), c03 (112.0, 24.3)
   * - derotator
     - c04 (187.8, 15.4), c05 (188.0, 58.2), c06 (187.8, 40.9),
       c07 (162.0, 15.0), c08 (153.3, 32.3)
   * - solver
     - c09 (93.0, 15.0), c10 (92.9, 40.9), c11 (32.5, 59.0),
       c12 (84.3, 32.2), c13 (101.5, 32.5)
   * - the rest of the core
     - c14 (57.9, 75.7), c15 (16.2, 84.3), c16 (14.9, 15.0),
       c17 (15.1, 41.0), c18 (14.2, 59.5), c19 (56.9, 58.5),
       c20 (168.3, 40.6), c21 (40.8, 75.8), c22 (188.3, 75.2)

Release 3.0, the 1.25 GHz grade
-------------------------------

Release 3.0 is release 2.0 at 800 ps, for 5.0 GBd subcarriers at four
samples a cycle, with the solver start of the specification (Solver,
step 3). It takes the slot of 2.0: the die, rows, macro places,
pins and port order are read from the 2.0 layout, and cells, clock tree
and wires are new. ``core_clk`` runs at 800 ps and ``cfg_clk`` at 5 ns;
scan shift stays at 100 MHz in both domains. The 3.0 figures come from
``make interfaces-3.0`` on the layout of commit 6110fdf and, for power
and drop, from the release run ``signoff-20``, which rebuilt its views
equal to their checksums.

.. list-table:: Insertion delay from the clock pin, func mode (``make interfaces-3.0``)
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 6,088 registers
     - 166.2
     - 199.2
     - 180.0
     - 32.9
   * - ``core_clk``, SS
     - 6 SRAM clock pins
     - 123.0
     - 131.5
     - 125.7
     - 8.6
   * - ``core_clk``, FF
     - 6,088 registers
     - 110.6
     - 134.2
     - 118.8
     - 23.6
   * - ``core_clk``, FF
     - 6 SRAM clock pins
     - 70.4
     - 89.6
     - 76.6
     - 19.3
   * - ``cfg_clk``, SS
     - 73 registers
     - 47.0
     - 47.8
     - 47.4
     - 0.8
   * - ``cfg_clk``, FF
     - 73 registers
     - 30.2
     - 31.1
     - 30.6
     - 0.9

- A parent balances its flops against the ``core_clk`` pin plus the mean
  above: 180 ps at SS and 119 ps at FF, 1 ps earlier than 2.0 at SS and
  2 ps at FF.
- The estimator's registers are clocked later than the free ones on
  purpose (``runs/timing-3.0.rst``, Clock tree). The window SRAMs lead
  the register mean by 48.5 and 52.8 ps at SS, and their reads into the
  window adders keep +25.2 and +14.3 ps of setup.

.. list-table:: Port budgets and worst slack of the port paths, 3.0 (``make interfaces-3.0``)
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - func setup, SS (ps)
     - func hold, FF (ps)
     - shift setup, SS (ps)
     - shift hold, FF (ps)
   * - sample input
     - input delay 520 ps (65%)
     - +70.3
     - +11.8
     - +5,790.3
     - +11.8
   * - sample output
     - output delay 360 ps (45%)
     - +191.2
     - +54.2
     - +5,751.2
     - +54.2
   * - register port inputs
     - 2.5 ns against ``cfg_clk``
     - +1,940.1
     - +11.9
     - +5,276.9
     - +9.7
   * - register port outputs
     - 2.5 ns against ``cfg_clk``
     - +2,142.5
     - +55.2
     - +5,642.5
     - +55.2

The west input bus keeps 280 ps of the 800 ps period inside the block.
Its worst path uses 209.7 ps of it, 26.6 ps less than in 2.0. At the
1.125 GHz budget of 578 ps the same path keeps +12.3 ps, since the input
delay moves the slack one for one (``make interfaces-3.0
SAMPLE_IN_DELAY=578``). The flow times the bus at 520 ps only, and the
margin at 578 ps is this layout's: it moves with the hold buffers that
the repairs leave on the data captures, two on each of the worst here
(hold +11.8 ps at FF; ``runs/west-inputs-3.0.rst`` gives the
interface reports). Each ``in_pilot_lane`` bit drives three
port buffers, one for each copy of the lane select, so the parent's
driver sees three buffer inputs there. The crossing's wire from timing
recovery does not shrink with the clock, so a parent that needs more than
520 ps for it registers the bus, takes the slower grade, or checks the
figure of the layout it takes.

Release 4.0, two 256 x 256 delay macros
---------------------------------------

Release 4.0 takes the slot of 2.0 with the same outline, ports, pins, pin
order, port budgets, clocks and latencies (655 and 140 cycles), so a
parent that placed 2.0 places 4.0 unchanged. Only the inside differs: the
delay buffer keeps its rows in two ``fakeram7_256x256`` macros instead of
four ``fakeram_256x128`` banks, which makes two memory instances fewer per
copy and 32 fewer on the die. Cells, clock tree and wires are new, so the
timing views and the figures below are new. They come from ``make
interfaces-4.0`` on the layout of commit 554b3ce, which ``signoff-15``
rebuilt with equal views.

The two macros stand flush with the north edge as a facing pair, the west
one mirrored, with one 21.2 um channel between their pin edges. Five scan
pin pairs of the frozen north edge stand over them: ``scan_in`` and
``scan_out`` 7 and 8 over the west macro and 11 to 13 over the east one.
The macros block M1 to M4 only, and each of these pins reaches its port
buffer along the 2.16 um margin north of the macro rather than across it:
a short M5 drop from the pin (M7 for ``scan_in[11]``), a run of 15 to
20 um along the margin on M4 (on M6 for ``scan_in[11]``), and M3 down to
the buffer, which stands in the channel or beside the macro's outer edge.
No wire of these nets runs over a macro (``make pin-slack-4.0``, which
reads the routed DEF with ``scripts/port_routes.py``). ``core_clk``,
``core_rst_n``, ``scan_en`` and ``scan_mode`` stand in the channel, clear
of both macros. A parent sees the same pins as in 2.0.

Their shift-mode slack in the sign-off run ``signoff-16`` (``make
pin-slack-4.0``, from the run's timing tables; shift runs at 10 ns) is,
worst over the five pins of each kind:

.. list-table:: Scan pins over the delay macros, shift mode, slack in ps (``signoff-16``)
   :header-rows: 1

   * - Pins
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``scan_in`` 7, 8, 11 to 13
     - +5,774.7
     - +67.0
     - +5,872.3
     - +26.4
   * - ``scan_out`` 7, 8, 11 to 13
     - +5,815.2
     - +90.2
     - +5,888.8
     - +42.3

The worst of each is ``scan_in[7]`` and ``scan_out[8]`` at FF hold and
``scan_in[11]`` and ``scan_out[11]`` at SS setup. The same ten pins in
2.0 give at least +18.8 ps (``scan_in``) and +61.2 ps (``scan_out``) of
hold at FF in the same run.

.. list-table:: Port paths of 4.0, worst slack in ps (``make interfaces-4.0``)
   :header-rows: 1

   * - Interface
     - Budget
     - func setup, SS
     - func hold, FF
     - shift hold, FF
   * - ``in_*``
     - input delay 578 ps
     - +59.9
     - +25.7
     - +25.7
   * - ``out_*``
     - output delay 400 ps
     - +251.2
     - +40.5
     - +40.5
   * - ``reg_*`` in, ``cfg_rst_n``
     - 2.5 ns
     - +1,914.1
     - +14.5
     - +9.3
   * - ``reg_*`` out
     - 2.5 ns
     - +2,162.8
     - +54.8
     - +54.8
   * - ``scan_in*``
     - 40% of the period
     - +280.9 (func)
     - +19.9
     - +19.9
   * - ``scan_out*``
     - 40% of the period
     - +262.0 (func)
     - +27.5
     - +27.5

.. list-table:: Insertion delay from the clock pin, func mode, 4.0 (``make interfaces-4.0``)
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 5,980 registers
     - 166.0
     - 179.8
     - 171.4
     - 13.8
   * - ``core_clk``, SS
     - 4 SRAM clock pins
     - 109.3
     - 147.4
     - 126.9
     - 38.0
   * - ``core_clk``, FF
     - 5,980 registers
     - 104.0
     - 117.7
     - 110.7
     - 13.7
   * - ``cfg_clk``, SS
     - 73 registers
     - 47.5
     - 48.7
     - 48.3
     - 1.2
   * - ``cfg_clk``, FF
     - 73 registers
     - 30.4
     - 31.8
     - 31.2
     - 1.4

- A parent balances its flops against the ``core_clk`` pin plus the mean
  above: 171 ps at SS and 111 ps at FF.
- The delay macros lead the register mean by 62.1 and 59.8 ps at SS, as
  planned. The window macros lead it by 24.1 and 32.3 ps (2.0: 43.9 and
  52.4), under the plan's aim of at least 40 ps for them.
- The input bus keeps +59.9 ps, 14.8 ps less than 2.0 at the same budget.

The window macros' smaller lead moves slack from their read paths and
input hold to their input setup. The sign-off run gives, at their pins
(``make pin-slack-4.0``, func mode):

.. list-table:: Window macro pins, func mode, worst slack in ps (``signoff-16``, 2.0 and 4.0)
   :header-rows: 1

   * - Paths
     - moments, 4.0
     - moments, 2.0
     - pilots, 4.0
     - pilots, 2.0
   * - reads (from ``rd_out``), setup at SS
     - +72.1
     - +101.2
     - +89.2
     - +90.7
   * - inputs, setup at SS
     - +498.1
     - +478.9
     - +496.8
     - +476.8
   * - inputs, hold at FF
     - +20.3
     - +26.1
     - +21.3
     - +22.8

The timing tables keep the worst path of each endpoint, and no read path
is the worst hold path at its endpoint; those endpoints hold +43.3 and
+40.6 ps at FF, a bound from below for the reads.

The smaller lead is not a risk at the sign-off views. The two figures
that it costs, read setup at SS and input hold at FF, stay at four and
two times the block's worst setup (+18.0 ps) and hold (+9.4 ps), with the
10% derate of the macros' typical views and the 8 ps hold uncertainty
already in them, so the lead was not restored in the clock tree stage.
What it does cost is margin against the macro views themselves: the
moments read path has 29 ps less than in 2.0, so a macro whose clock to
output at SS exceeded its derated view by more than 72 ps would fail
there, where 2.0 would allow 101 ps. That margin rests on the
typical-only views, as listed below.

Not checked
-----------

- The bench's clips case, as release 3.0 lays it out, holds its guards by
  construction at 800 and 889 ps only. A run of the bench at a period
  between them can fail it without a fault in the block.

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

Release 5.0, area recovery in a smaller slot
--------------------------------------------

Release 5.0 is release 4.0 in a smaller slot. The function, the port
names, the edge of each port and the order of the ports along each edge,
the port budgets, the clocks and both latencies (655 and 140 cycles) are
those of 4.0. The moment and pilot windows share one ``fakeram_256x128``
in place of two ``fakeram7_64x256``, and the block is laid out anew: a
parent that placed 4.0 needs a new slot and new pin positions, and
nothing else. The figures below come from ``make interfaces-5.0`` on the
layout of commit 3725a99, which the release run rebuilt with equal views.

The block is a rectangle of 192.24 x 127.44 um (24,499 um^2, 1.5085:1),
12.3% smaller than 4.0's 205.20 x 136.08 um. The core starts 2.16 um
inside each edge, as before. The pins stand on the same layers as in 4.0,
and no pin stands over a macro.

.. list-table:: Pins of 5.0 by edge (positions along the edge from the lower left corner)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - From (um)
     - To (um)
   * - west
     - ``in_*``
     - 134
     - 40.40
     - 119.29
   * - east
     - ``out_*``
     - 129
     - 9.37
     - 50.96
   * - south
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - 85
     - 8.41
     - 116.27
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 38
     - 9.28
     - 182.99

On the north edge the three macros stand flush with the core edge from x
29.38 to 46.10 um (window) and 55.73 to 143.40 um (the delay pair with its
channel), so the scan pin pairs are grouped in the free stretches: chains
0 to 3 west of the window macro, 4 to 8 over the delay channel and 9 to 16
east of the pair. ``scan_en``, ``scan_mode``, ``core_rst_n`` and
``core_clk`` stand at x 150.67, 151.36, 151.45 and 154.09 um. The exact
position of every pin is in the hand-off DEF and LEF.

.. list-table:: Port paths of 5.0, worst slack in ps (``make interfaces-5.0``)
   :header-rows: 1

   * - Interface
     - Budget
     - func setup, SS
     - func hold, FF
     - shift hold, FF
   * - ``in_*``
     - input delay 578 ps
     - +43.8
     - +17.8
     - +17.8
   * - ``out_*``
     - output delay 400 ps
     - +177.0
     - +49.9
     - +49.9
   * - ``reg_*`` in, ``cfg_rst_n``
     - 2.5 ns
     - +1,952.0
     - +7.7
     - +7.7
   * - ``reg_*`` out
     - 2.5 ns
     - +2,095.3
     - +67.7
     - +67.7
   * - ``scan_in*``
     - 40% of the period
     - +292.1 (func)
     - +18.4
     - +18.4
   * - ``scan_out*``
     - 40% of the period
     - +155.0 (func)
     - +44.6
     - +44.6

.. list-table:: Insertion delay from the clock pin, func mode, 5.0 (``make interfaces-5.0``)
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 6,017 registers
     - 173.6
     - 194.2
     - 183.4
     - 20.6
   * - ``core_clk``, SS
     - 3 SRAM clock pins
     - 124.3
     - 130.9
     - 126.7
     - 6.7
   * - ``core_clk``, FF
     - 6,017 registers
     - 110.0
     - 130.7
     - 121.0
     - 20.6
   * - ``cfg_clk``, SS
     - 73 registers
     - 50.2
     - 51.6
     - 51.1
     - 1.3
   * - ``cfg_clk``, FF
     - 73 registers
     - 32.0
     - 33.4
     - 32.9
     - 1.4

- A parent balances its flops against the ``core_clk`` pin plus the mean
  above: 183 ps at SS and 121 ps at FF, 12 and 10 ps later than 4.0.
- The window macro leads the register mean by 59.2 ps at SS and 45.7 ps at
  FF, as the delay macros do, because its gate takes ``core_clk`` with the
  estimator's enable folded in. Its read setup at SS is +44.3 ps and its
  input hold at FF +41.7 ps (4.0's two window macros: +72.1 and +89.2 ps,
  and +20.3 and +21.3 ps).
- The input ports keep 43.8 ps of setup at the 578 ps budget against 4.0's
  59.9: the hold padding that their minimum input delay of 0 needs lies
  on the same paths, and 5.0 pads them with the kit's hold cells.

Release 6.0, the block in a tall slot
-------------------------------------

Release 6.0 is release 5.0 for a tall slot, for a die plan that stands
the sixteen copies side by side in one row with the channelizer to their
north and the equalizers to their south. The function, the port names,
the budgets, the clocks and both latencies (655 and 140 cycles) are those
of 5.0, with the solver start of the specification (Solver, step 3), and
the netlist is synthesized anew. The block cannot be 5.0 turned in the parent,
since the kit's rows and routing directions are fixed and the SRAM
macros' pins must face east or west, so it is laid out anew. The figures
below come from ``make interfaces-6.0`` on the layout of commit 9d7af4f,
whose views the release run ``signoff-19`` rebuilt equal to their
checksums.

The block is a rectangle of 127.44 x 192.24 um (24,499 um^2, width over
height 0.6629, 1:1.5085), 5.0's outline turned. The core starts 2.16 um
inside each edge. The ports turn with the block, a quarter clockwise, and
each edge keeps 5.0's order turned the same way: 5.0's west edge from
south to north is the north edge from west to east, its north edge from
west to east the east edge from north to south, its east edge from north
to south the south edge from east to west, and its south edge from east
to west the west edge from south to north. A parent that turns its bus
plan with the block therefore needs no crossing between the buses and
the pins: the channelizer's sample bus arrives at the north edge in the
order that reached 5.0's west edge, the output bus leaves the south edge
towards the equalizers, and the register and test buses keep their
order. Each pin stands on the layer of the other direction next to its
5.0 layer (M5 and M7 on the north and south edges, M4 and M6 on the
east and west), and no pin stands over a macro.

.. list-table:: Pins of 6.0 by edge (positions along the edge from the lower left corner)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - From (um)
     - To (um)
   * - north
     - ``in_*``
     - 134
     - 52.05
     - 116.60
   * - south
     - ``out_*``
     - 129
     - 13.16
     - 51.92
   * - west
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - 85
     - 44.75
     - 101.00
   * - east
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 38
     - 9.90
     - 182.36

The window macro stands in the northwest corner and blocks the west edge
above y 103.9 um and the north edge west of x 21.0 um. The delay pair
stands flush east from y 28.08 to 112.08 um, so the east pins lie below
and above it: ``core_clk`` at y 23.92 um and ``core_rst_n`` at 25.21 um,
below the pair, and the scan pin pairs in the order of their chains from
the north end down. The exact position of every pin is in the hand-off
DEF and LEF.

.. list-table:: Port paths of 6.0, worst slack in ps (``make interfaces-6.0``)
   :header-rows: 1

   * - Interface
     - Budget
     - func setup, SS
     - func hold, FF
     - shift hold, FF
   * - ``in_*`` (north)
     - input delay 578 ps
     - +69.1
     - +15.7
     - +15.7
   * - ``out_*`` (south)
     - output delay 400 ps
     - +46.7
     - +54.6
     - +54.6
   * - ``reg_*`` in, ``cfg_rst_n``
     - 2.5 ns
     - +1,831.8
     - +6.3
     - +6.3
   * - ``reg_*`` out
     - 2.5 ns
     - +2,110.2
     - +69.2
     - +69.2
   * - ``scan_in*``
     - 40% of the period
     - +279.5 (func)
     - +19.0
     - +19.0
   * - ``scan_out*``
     - 40% of the period
     - +212.6 (func)
     - +50.8
     - +50.8

.. list-table:: Insertion delay from the clock pin, func mode, 6.0 (``make interfaces-6.0``)
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 6,016 registers
     - 174.1
     - 186.0
     - 180.1
     - 11.9
   * - ``core_clk``, SS
     - 3 SRAM clock pins
     - 119.1
     - 123.9
     - 121.5
     - 4.8
   * - ``core_clk``, FF
     - 6,016 registers
     - 117.3
     - 126.3
     - 121.0
     - 9.0
   * - ``cfg_clk``, SS
     - 73 registers
     - 46.9
     - 48.0
     - 47.5
     - 1.2
   * - ``cfg_clk``, FF
     - 73 registers
     - 30.0
     - 31.0
     - 30.5
     - 1.0

- A parent balances its flops against the ``core_clk`` pin plus the mean
  above: 180 ps at SS and 121 ps at FF, 4 ps earlier than 5.0 at SS and
  the same at FF.
- The window macro leads the register mean by 58.7 ps at SS and 40.4 ps at
  FF. Its read setup at SS is +58.8 ps and its input hold at FF +21.2 ps
  (5.0: +44.3 and +41.7 ps).
- The sample inputs keep 69.1 ps of setup at the 578 ps budget (5.0:
  43.8), since the ingress band lies right under the north pins.

.. list-table:: Power and drop of 6.0 (``signoff-19``)
   :header-rows: 1

   * - Figure
     - Release 6.0
     - Release 5.0
   * - power on the workload, TT, one copy
     - 39.7 mW
     - 39.9 mW
   * - sixteen copies
     - 635 mW
     - 638 mW
   * - SRAM power assumed for the drop
     - 2.5 mW the 256x128, 5.0 mW each 256x256
     - the same
   * - static drop inside the block, worst rail
     - 1.34% (VSS), 1.12% (VDD)
     - 1.95% (VSS), 1.50% (VDD)
   * - share of the die-level 3% per rail
     - 45%, leaving 1.66% for the chip grid and bumps
     - 65%, leaving 1.05%

The drop is solved with the block's M9 straps as ideal sources, as for
the earlier releases, and the chip grid's own drop adds to it. 6.0 keeps
5.0's grid layers and pitches on the new outline. Its worst point is a
clock buffer in the delay channel at the pair's south end, where 5.0's
was between the window macro and the west delay macro at the north edge.
