Release 5.0 floorplan
=====================

Release 5.0 holds three macros: the two 256 x 256 delay macros of 4.0
(33.25 x 84.0 um each) and one 256 x 128 window macro (16.72 x 84.0 um)
in place of 4.0's two 64 x 256 window macros. It is laid out anew in a
smaller outline. ``eco/5.0/floorplan_start.tcl`` sets the outline, places
the macros and lays the pins, ``eco/5.0/check_floorplan.tcl`` is the
floorplan check of this release, and ``make try-figures-5.0`` gives the
figures of a try at global route (``eco/5.0/try_figures.tcl``).

Outline
-------

The outline is the smallest die whose starting utilization lies within
54 +-0.5% and whose aspect ratio lies within 1% of 1.5:1. The core height
moves in steps of 2.16 um, so that a macro flush with a core edge stays
on the 48 nm pin grid, the width in steps of eight sites (0.432 um), and
the die adds 2.16 um on each side. The flow before 5.0 took the width
midway between exact utilization and exact ratio instead.

.. list-table::
   :header-rows: 1

   * - Synthesized cells (um2)
     - Core (um)
     - Start
     - Die (um)
     - Die area (um2)
   * - 5,695.3 (one build at high effort, the first tries)
     - 188.35 x 125.28
     - 53.76%
     - 192.67 x 129.60 (1.4867:1)
     - 24,970
   * - 5,588.8 (best of four builds, the release)
     - 187.92 x 123.12
     - 54.37%
     - 192.24 x 127.44 (1.5085:1)
     - 24,499

With the macros' 6,990.5 um2 the first netlist needs the full height of
58 steps, where the ratio bound sets the width and the start is 53.76%.
The release netlist is 106.5 um2 smaller, and one step less in height
then fits both bounds. Its die is 12.3% smaller than 4.0's 27,924 um2.

Macros
------

The delay pair stands flush north as a facing pair, the west macro in MY
and the east one in R0, with 4.0's channel of 21.168 um between the pin
edges (1,082 crossing tracks for 1,046 wires). The window macro stands in
the west column at x 29.376 um, east of the accumulator strip, whose
width is that of 4.0 (25.1 um between the core edge and the halo). The
delay pair follows 9.632 um east of it (two halos and the routing gap),
from x 55.728 to 143.396 um, and leaves 44.5 um of core east of its halo for the
derotator.

Pins
----

The 386 signal pins keep the edges and the order along each edge of
release 4.0, which are those of the 1.0 floorplan (``eco/5.0/pin_order.py``
reads them from there; the two files agree pin for pin). Each edge's
positions are scaled to the new core, with the stretches beside a macro
that meets that edge, halo included, taken out, so no pin stands over a
macro. Each pin then takes the next free track of its layer, two tracks
past the last pin of that layer and past the pin before it, so the order
holds exactly. The sizes are rounded to whole pairs of database units, so
that a pin centred half its size in from the die edge ends on it; the
first layout without that rounding had 112 pins 1 nm outside the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
   * - West (``in_*``)
     - 134
     - 40.40 to 119.29
   * - East (``out_*``)
     - 129
     - 9.37 to 50.96
   * - South (``reg_*``, ``cfg_*``)
     - 85
     - 8.41 to 116.27
   * - North (clock, reset, test)
     - 38
     - 9.28 to 182.99

On the north edge 83.1 um of 179.3 um are free of the macros. Chains 0 to
3 land west of the window macro, 4 to 8 in the delay channel and 9 to 16
east of the delay pair, with ``scan_en``, ``scan_mode``, ``core_rst_n``
and ``core_clk`` between x 150.67 and 154.09 um, 7.3 um or more east of
the east macro's halo. The check finds no pin over any macro.

Window macro north or south
---------------------------

The plan names two places for the window macro: flush north at the west
end of the delay pair with its pins facing west into the accumulator
strip, and flush south in the west column with its pins facing east. We
took both through global route twice, first with 4.0's flow settings on
the first netlist and then with the release's settings and netlist. The
figures are at the slow corner on global-route wires (``make
try-figures-5.0``, with ``E50_WINDOW=south E50_TRY=south`` for the
second place).

.. list-table::
   :header-rows: 1

   * - Figure
     - North, first
     - South, first
     - North, release
     - South, release
   * - Worst setup slack (ps)
     - 14.0
     - 12.7
     - 11.3
     - 9.6
   * - Worst hold slack, fast corner (ps)
     - 9.8
     - 10.0
     - 5.6
     - 6.7
   * - Into the window macro (ps)
     - 206.2
     - 135.2
     - 133.5
     - 124.8
   * - Out of the window macro (ps)
     - 112.7
     - 130.3
     - 120.3
     - 72.9
   * - Into the delay macros (ps)
     - 347.4
     - 369.4
     - 316.4
     - 364.9
   * - Out of the delay macros (ps)
     - 536.0
     - 547.9
     - 545.1
     - 569.4
   * - From the ``in_*`` ports (ps)
     - 70.8
     - 82.0
     - 11.3
     - 24.8
   * - To the ``out_*`` ports (ps)
     - 210.5
     - 188.0
     - 178.0
     - 160.6
   * - Wire length (um)
     - 387,999
     - 390,989
     - 376,220
     - 378,637
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - Die above 100% of what detailed routing fills
     - 0.8%
     - 0.5%
     - 0.9%
     - 0.9%
   * - Tightest spot (um), share
     - (29.6, 120.8), 119%
     - (43.3, 3.4), 118%
     - (36.5, 119.7), 119%
     - (43.3, 11.4), 120%

Neither place overflows, and the tightest spot of each lies over the
window macro, near the core edge that it meets, where the routes over it
meet those around its corner. North keeps
the better worst slack, the shorter wires and the window read path (the
slack out of the macro into the sum adders), which is the path that the
plan asks to keep short. South gives the ``in_*`` ports 13.5 ps more,
because its ingress sits in the north-west corner beside those pins,
while in the north place the ingress spreads into the gap beside the
window macro and into the delay channel, where the delay buffer's write
register takes its samples. With the release's hold settings the worst
path of the north try at global route is an ``in_*`` path at 11.3 ps: the
hold padding that the minimum input delay of 0 needs sits on the same
path. We kept the north place, which is also the plan's first.

``curassow_pdm-5.0_north.png`` and ``curassow_pdm-5.0_south.png`` show
the two release tries at global route, cells coloured by unit.

Area measures
-------------

The release settings differ from 4.0's by the measures taken from 4.0's
area breakdown (``runs/area-4.0.rst``). Each try below ran through the
whole flow on the netlist of one build at high effort, except the last,
which is the release. Cell area is the sign-off count, without taps, at
the end of the ECO.

.. list-table::
   :header-rows: 1

   * - Try
     - Settings beyond 4.0's
     - Setup / hold (ps)
     - Cells (um2)
   * - first
     - none (window macro clock already on core_clk)
     - 17.0 / 12.0
     - 6,627
   * - gp
     - placement keeps no repair (judged at global route)
     - 10.4 / -2.3
     - not routed
   * - spend
     - placement and repair give spare slack for area (judged at global route)
     - 12.3 / 10.1
     - not routed
   * - t2a
     - port buffers BUFx2, hold cells usable, 30 sinks a copy, cells with 40 ps a size down
     - 13.6 / 12.1
     - 6,574
   * - t2b
     - t2a with a hold margin of 5 ps
     - 21.7 / 7.5
     - 6,551
   * - t3
     - t2b with 25 ps, a 15 ps floor and a hold margin of 4 ps
     - 11.3 / 7.6
     - 6,511
   * - t4, t4b
     - t3 with 15 ps and a 10 ps floor, and 20 and 12 ps
     - 7.5 / 8.0, 8.4 / 8.0
     - 6,522, 6,521
   * - release
     - t3 on the best of four builds, the lane select copied
     - see the sign-off record
     - see the sign-off record

The first two tries kept placement's repair buffers out or let the repair
spend slack on area; at global route each came back within 5 um2 of the
first try, and the first broke hold, so neither went further. The hold
cells of the kit give 35 ps at the fast corner for 0.102 um2 (HB4xp67)
against 14 ps for 0.073 um2 (BUFx2); the repair took mostly the smallest,
HB1xp67, and the hold buffers fell from 1,273 (100.7 um2) to 771 (46.0
um2). The downsizing after routing (``flow/eco.tcl``, section
Downsizing) gave 50 um2 at 25 ps and less at lower thresholds, since the
cells with the most slack go first and the floor is reached sooner.
