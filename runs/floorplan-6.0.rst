Release 6.0 floorplan
=====================

Release 6.0 is release 5.0 laid out for a tall slot, 1:1.5 with the long
axis south to north, samples in at the north edge and out at the south
edge. It builds 5.0's RTL and starts from 5.0's synthesized netlist
(5,588.8 um2 of cells). ``eco/6.0/floorplan_start.tcl`` sets the outline,
places the macros and lays the pins, ``eco/6.0/turn_pins.py`` turns 5.0's
pin order, ``eco/6.0/check_floorplan.tcl`` is the floorplan check of this
release, and ``make try-figures-6.0`` gives the figures of a try at
global route (``eco/6.0/try_figures.tcl``, 5.0's figures and the
coefficient broadcast). ``E60_PLACE`` selects the starting point and
``E60_TRY`` a folder of its own.

Outline
-------

The outline is the smallest die whose starting utilization lies within
54 +-0.5% and whose width over height lies within 1% of 1:1.5. The core
height now runs along the long axis and moves in steps of 2.16 um, so
that a macro flush with the north or south core edge keeps its M4 pins on
the track grid. The width moves in steps of eight sites (0.432 um), and
the die adds 2.16 um on each side.

.. list-table::
   :header-rows: 1

   * - Cells and macros (um2)
     - Core (um)
     - Start
     - Die (um)
     - Die area (um2)
   * - 5,588.8 and 6,990.5
     - 123.12 x 187.92
     - 54.37%
     - 127.44 x 192.24 (0.6629:1, 1:1.5085)
     - 24,499

The height of 87 steps is the least at which a width within both bounds
exists. The die is 5.0's turned, and the same 24,499 um2.

Starting points
---------------

A 256 x 256 delay macro is 33.25 x 84.0 um and the 256 x 128 window macro
16.72 x 84.0 um, each with its M4 signal pins on one 84 um edge. The kit's
rows are horizontal and the pins must face east or west, so the macros
keep R0, MY, MX or R180. R0 and MY put every pin centre on an M4 track
when the macro's lower edge lies on the 48 nm grid. MX and R180 put every
centre 24 nm off, so such a macro stands 24 nm off that grid, here 24 nm
short of flush with the north core edge.

Both starting points of the specification were taken through global
route with the same settings (``eco/6.0/flow.tcl``, 5.0's measures).

Stacked column (try ``t0``, ``E60_PLACE=column``)
  Both delay macros in R0 flush east, pins west, one flush north and one
  flush south, 19.92 um apart. The window macro stands in R0 flush north
  at x 38.016 um, pins west into an accumulator strip of 33.7 um (the
  accumulators' area at 60% density over its 84 um height).

Facing pair (try ``t1``, ``E60_PLACE=pair``)
  4.0's facing pair flush east, MY at x 37.612 um and R0 at 92.030 um
  with the 21.168 um channel between the pin edges, from y 28.08 to
  112.08 um. The derotator band below it is 22.02 um (the derotator's and
  coefficients' area at 60% over the core width), snapped up to the
  2.16 um grid. The window macro stands in R180 flush west at
  y 106.056 um, 24 nm short of flush north, pins east with its read pins
  at the top. It shares 10.34 um of rows with the pair and its halos,
  and the accumulators take the 104 um wide region east of it above the
  pair.

Figures at global route, slow corner, slack in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stacked column
     - Facing pair
     - 5.0 (north)
   * - Setup, whole design
     - +11.2
     - +12.7
     - +13.8
   * - Hold, whole design
     - +5.5
     - +6.9
     -
   * - Window macro inputs / outputs
     - +168.4 / +74.9
     - +154.5 / +103.9
     -
   * - Delay macro inputs / outputs (read path into the derotator)
     - +331.0 / +504.6
     - +479.2 / +571.1
     -
   * - Sample inputs at 578 ps (north edge)
     - +68.0
     - +61.6
     -
   * - Sample outputs at 400 ps (south edge)
     - +182.5
     - +85.9
     -
   * - Coefficient broadcast
     - +11.4
     - +13.6
     -
   * - Overflow of the first routes (tracks)
     - 43,572
     - 23
     - 1,268
   * - Final overflow
     - 0
     - 0
     - 0
   * - Tightest area, share of the die above 100%
     - 117% at (86.6, 66.1), 2.2%
     - 93% at (66.1, 21.7), 0.0%
     - 119%, 0.7%
   * - Wire length (um)
     - 408,904
     - 355,649
     - 376,322
   * - Design area at global route (um2)
     - 13,511
     - 13,485
     - 13,541

In the stacked column every delay macro pin opens west into the single
column of logic beside it, and the tightest gcells of the column lie
against the pins of the south macro (x 86.6 to 90.1 um). The first routes
overflowed 43,572 tracks there, and 2.2% of the die stayed above what
detailed routing can fill. The writes from the ingress to the south macro
and the reads from the north macro to the derotator cross the whole
height, so the design needs 15% more wire than in the pair.

In the facing pair both pin edges open into the channel, as in 4.0 and
5.0, and the buffer logic (purple in the picture) fills the channel and
the gap above it. The writes come down from the ingress band and the
reads go down into the derotator band, so the delay macro paths keep
148 and 67 ps more than in the column. Its tightest gcells are in the
derotator band at 93%, and it needs the least wire of the three layouts.

The column gives the sample inputs 6.4 ps and the outputs 96.6 ps more,
since its ingress sits right under the north pins and its derotator band
spans the free south edge. Both keep over 60 ps at the inputs. The
router offers no per-gcell map in batch, so the congestion at the pin
edges was judged from the tightest areas above and the pictures; neither
try's tightest area lies at a pin edge.

We kept the facing pair: it has the better worst slack, far less
congestion and wire, and more margin on every macro path, which set the
cell area after repair. ``curassow_pdm-6.0_column.png`` and
``curassow_pdm-6.0_pair.png`` show both tries at global route, cells
coloured by unit.

Pins
----

The ports turn with the block, a quarter clockwise. A point (x, y) of
5.0's die of width W goes to (y, W - x), so 5.0's west edge from south to
north becomes the north edge from west to east, its north edge the east
edge from north to south, its east edge the south edge from east to west,
and its south edge the west edge from south to north. Each pin takes the
layer of the other direction next to its own (M4 and M5, M6 and M7) with
its size turned. ``eco/5.0/pin_order.py`` lists 5.0's final DEF by edge
and ``eco/6.0/turn_pins.py`` turns the listing. Each edge's positions are
then scaled to the free length of the new edge, less the stretches beside
a macro within 0.05 um of that edge and its halo, and each pin takes the
next free track as in 5.0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Free of macros (um)
     - Positions (um)
   * - North
     - ``in_*``
     - 134
     - 99.9 of 114.5
     - x 52.048 to 116.604
   * - South
     - ``out_*``
     - 129
     - 114.5 of 114.5
     - x 13.164 to 51.920
   * - West
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - 85
     - 97.4 of 179.3
     - y 44.748 to 101.004
   * - East
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 38
     - 91.0 of 179.3
     - y 9.900 to 182.364 (``core_clk`` 23.916, ``core_rst_n`` 25.212)

The window macro blocks the north edge for its width and the west edge
for its height, and the pair blocks the east edge from y 25.92 to
114.24 um. ``core_clk`` enters from the east edge below the pair. The scan
ports lie on the east edge, so the chains are stitched in horizontal
stripes, north to south in the order of their ports, each running west
and back east (``scan_port_edge`` in the flow settings).

Checks
------

``eco/6.0/check_floorplan.tcl`` holds the outline bounds, each pin's edge
and its rank along the edge against 5.0's final DEF under the quarter
turn, pins clear of every macro that meets an edge, the macros'
orientations and arrangement, every macro M4 signal pin centre on an M4
track, and the scan chains. It passes on both tries at the floorplan and
after placement. ``make check-floorplan-6.0-faults`` makes three bad
copies of the floorplan and passes only if the check fails each with the
expected line:

- ``in_valid`` moved to the south edge: ``port in_valid is on the south
  edge, the turned earlier layout has it on the north edge``;
- two ``out_data`` pins of one layer swapped: ``port out_data[9] is pin 1
  from the west on the south edge, 3 in the turned earlier order``;
- a delay macro flipped to MX flush north: ``523 of 523 M4 signal pins of
  u_delay_buffer.g_bank\[0\].u_sram.u_macro are off the M4 tracks``.

The macro clock bench and the interface figures know no positions, so
6.0 runs 5.0's. The port route and pin slack scripts of 4.0 measure pins
that stand over a macro, and 6.0 has none, so they were not run for it.

The own layout check takes the slot from ``eco/6.0/slot.tcl``
(``SLOT_SETTINGS``). On 5.0's final layout with 6.0's slot it reports the
ratio (1.5085 against 1:1.5) and all seven pin groups as misses.

After the choice, the first routed layout (``rev60-1`` in ``runs.csv``)
failed sign-off on one net and the own layout check on the SLVT share.
Downsizing had taken a write data inverter (``u_delay_buffer._3377_``)
from x4 to x1. It drives both delay macros and a flop 53 um away, which
sign-off read at 323 ps against the kit's 320 ps. The share of SLVT cells
was 29.5% against 28% (5.0: 25.0%). 6.0 therefore holds downsized nets to
300 ps, which leaves that inverter at x2, and takes SLVT cells with
20 ps of slack back to LVT down to 26%, as 3.0 does. Setup after the ECO
stays at +12.3 ps by the router.
