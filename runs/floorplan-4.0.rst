Release 4.0 floorplan
=====================

Release 4.0 keeps the outline, pins and window macros of release 2.0 and
puts its delay buffer in two 256 x 256 macros (33.25 x 84.0 um) flush with
the north core edge, where 2.0's four banks stood (x 71.71 to 173.02 um).
Each macro has 523 signal pins on its west edge in R0, on M4 at a pitch of
0.144 um. We placed the two macros both ways that the specification
allows, took each through the flow to global route, and kept the facing
pair. ``eco/4.0/floorplan_def.py`` writes the start floorplan and its pin
report, and ``eco/4.0/check_floorplan.tcl`` is the floorplan check of this
release.

Channels
--------

Every macro wire leaves its pin on M4 and needs a track that crosses M4
to reach its cell or to leave the channel. The crossing layers within the
signal layers are M3, M5 and M7, 64.2 tracks per um together. Counted
between the two halos (2.16 um each) and rounded up to eight sites, this
gives:

- facing pair: 1,046 wires, 20.736 um between the pin edges
- back to back: 523 wires for each pin edge, 12.528 um

The same rule gives 12.96 um for 2.0's banks, the channel that 2.0 used.
Within the region, the candidate positions are then ranked by the scan
pins over the macros, by whether the rows beside each pin edge have an M5
strap pair within 1 um of the halo, by channel width and by how close the
channel (or the gap between the backs) sits to the clock and test pins.
The strap rule was added after the first round of tries (below). It widens
the facing channel by one step, to 21.168 um, because 16.416 um of rows
cannot hold a whole pair at both ends at the 5.4 um strap pitch.

North pins over the macros
--------------------------

The north pins are read from the window floorplan, which is the same file
from 2.0's final layout as from the 1.0 floorplan. In every allowed position of
either placement the same pins stand over the macros. ``core_clk``,
``core_rst_n``, ``scan_en`` and ``scan_mode`` lie between x 118.14 and
126.55 um, and a position that puts one of them over a macro or its halo
is refused. They therefore come down in the facing channel or in the gap
between the backs.

.. list-table::
   :header-rows: 1

   * - Placement
     - Macro (orientation), x (um)
     - Pins over it
   * - facing
     - ``g_bank[0]`` (MY), 77.328 to 110.578
     - ``scan_in[7]``, ``scan_out[7]``, ``scan_in[8]``, ``scan_out[8]``
   * - facing
     - ``g_bank[1]`` (R0), 131.746 to 164.996
     - ``scan_in[11]`` to ``scan_in[13]``, ``scan_out[11]`` to ``scan_out[13]``
   * - back to back
     - ``g_bank[0]`` (R0), 77.760 to 111.010
     - ``scan_in[7]``, ``scan_out[7]``, ``scan_in[8]``, ``scan_out[8]``
   * - back to back
     - ``g_bank[1]`` (MY), 131.328 to 164.578
     - ``scan_in[11]`` to ``scan_in[13]``, ``scan_out[11]`` to ``scan_out[13]``

In the facing floorplan the control pins stand 6.6 to 7.6 um from the
nearest macro edge. The routed layout does not take the ten scan pins'
wires across the macros. The port buffers of these pins were placed in
the north rows beside the macros, chains 7 at x 74 um west of
``g_bank[0]``, 8 and 11 in the channel (x 113 to 129 um), 12 and 13 at
x 167 to 172 um east of ``g_bank[1]``. Each pin reaches its buffer along
the 2.16 um margin north of the macro, on M3 to M5 (M6 and M7 for chain
11). From there the scan inputs run down to their chains below the
macros. The detailed route has no violations, and the shift-mode timing
of these nets is left to sign-off, since the flow repairs the functional
mode only.

Tries
-----

Both tries start at 54.1% utilization (5,630 um2 of cells and 8,698 um2 of
macros in the 26,468 um2 core), inside 54 +-0.5%. Setup is at SS against
889 ps and hold at FF. Routing usage and the drop estimate are described
under the tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Facing
     - Back to back
     - 2.0
   * - setup WNS after placement (ps)
     - +18.6
     - -25.6 (1 endpoint, a solver sum, met after the copies)
     - +18.5
   * - setup WNS after the clock tree (ps)
     - +19.3
     - +15.2
     - +11.7
   * - setup WNS after global route (ps)
     - +10.2
     - +9.1
     - +9.8
   * - TNS and failing endpoints after global route
     - 0, 0
     - 0, 0
     - 0, 0
   * - hold after global route (ps)
     - +9.6
     - +9.4
     - +9.2
   * - global-route overflow
     - 0
     - 0
     - 0
   * - tightest area, share of the die over 100%
     - 115% over the moments window's north end, 0.3%
     - 116% over ``g_bank[0]`` (x 92, y 99), 0.6%
     - 104% among the coefficient copies south of the banks, 0.0%
   * - global-route wire length (um)
     - 371,922
     - 398,532
     - 386,840
   * - M6 over the delay macros, west / east
     - 17% / 5%
     - 43% / 44%
     - 20% over the four
   * - worst setup into / out of the delay macros (ps)
     - +263.6 / +553.9
     - +217.9 / +531.1
     - +393.0 / +627.5
   * - worst hold into the delay macros (ps)
     - +30.8
     - +32.9
     - +30.6
   * - worst drop estimate in the north 17 um of the buffer's channels (mV)
     - 14.8
     - 12.9
     - 9.7

The router wrote no congestion report, since no gcell edge overflowed.
We read its guides instead and counted each layer's use of its nominal
tracks, power straps taken off, around the pin edges (average and highest
gcell edge):

.. list-table::
   :header-rows: 1

   * - Area
     - M4
     - M6
     - M3 / M5 / M7 average
   * - facing, channel
     - 24%, 67%
     - 22%, 85%
     - 15% / 12% / 13%
   * - facing, 3 um at the west pin edge
     - 21%, 42%
     - 21%, 85%
     - 1% / 2% / 2%
   * - facing, 3 um at the east pin edge
     - 18%, 42%
     - 15%, 73%
     - 8% / 5% / 10%
   * - back to back, 3 um at the west pin edge
     - 5%, 34%
     - 12%, 98%
     - 9% / 10% / 11%
   * - back to back, 3 um at the east pin edge
     - 11%, 51%
     - 18%, 85%
     - 9% / 9% / 6%
   * - back to back, over both macros
     - blocked
     - 43%, 98% (121 edges over 90%)
     - 0% / 1% / 1%

The pin edges are light in both tries. The difference is the crossing.
Back to back, the capture register and its 2:1 select sit in the east
channel and the write registers west of the west macro, so the 256 read
wires of the west macro and the 256 write wires of the east macro cross
both macros on M6 along their whole height. In the facing pair the read
pins of the two macros face each other across the select, and each write
net reaches both macros at one height. Only the 128-bit write row crosses
the west macro, and the output row the south end of the east macro. The
tightest area of the facing try lies over the moments window, where the
write row from the ingress crosses on M6. The back-to-back try puts its
tightest area over the west delay macro.

The drop estimate is a static analysis of both rails on each global-route
database, fed from the top straps, with the slow corner's cell powers and
the default activity. That activity takes 184 to 224 mW, four to five
times the workload, and lays most of it on the derotator and the solver, whose
cells at the channels' south mouths read up to 165 mV. The figures
therefore rank the layouts and do not compare with sign-off's 11.3 mV for
2.0, whose worst point lay in the north 17 um of its west channel. The
table gives that part of each layout. There the facing channel reads
14.8 mV against 9.7 mV for 2.0, so it carries about half as much drop
again. Its worst points are the cells of the Stokes units of lanes 0 and
1 (320 um2), which the placer puts into the north end of the channel, as
it put lane 1's into 2.0's west channel. If sign-off's figure grows in
the same ratio, 4.0 would read about 17 mV (2.4%) against the bar of 3%.
Each M4 supply pin of both macros (109 VDD, 110 VSS) has its via to an
M5 strap.

Cause and fix
-------------

In the first round of tries (on the earlier synthesis of 40,643 cells,
with channels of 20.736 um for the facing pair and 12.528 um back to
back) the facing channel's worst drop point stood at its west end in the
north rows. The M5 pair nearest that pin edge stood in the halo, where no
rail runs, so the first 4.2 um of channel rows were fed from their east
end alone. The floorplan now prefers positions with a whole pair within
1 um of the halo at each pin edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Facing, first round
     - Facing, now
     - Back to back, first round
     - Back to back, now
   * - setup after global route (ps)
     - +13.5
     - +10.2
     - +7.5
     - +9.1
   * - global-route wire length (um)
     - 377,416
     - 371,922
     - 404,487
     - 398,532
   * - worst drop estimate, north 17 um of the channels (mV)
     - 16.7
     - 14.8
     - 10.7
     - 12.9

Choice
------

The facing pair is kept as the default placement. It routes with less
wire (7% less than back to back and 4% less than 2.0), leaves M6 over the
macros nearly free, keeps slightly more setup margin after global route,
and puts the tightest area of the die outside the delay buffer. Its open
point is the drop in the north end of its channel, which sign-off's drop
analysis of the routed layout has to judge. The back-to-back
placement crowds M6 over both macros to 98% in places and loads the
derotator's strip with the capture register.

The facing layout was taken through detailed route, fill and ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 2.0
   * - setup WNS at SS after the ECO (ps)
     - +13.0
     - +12.3
   * - hold WNS at FF after the ECO (ps)
     - +12.2
     - +12.2
   * - router violations after detailed route and fill
     - 0
     - 0
   * - detailed-route wire length (um)
     - 283,283
     - 297,051
   * - design area with taps and macros (um2)
     - 15,412 (58%)
     - 15,505 (59%)
   * - core_clk registers, skew at SS (ps)
     - 5,980, 13.8
     - 6,084, 31.7
   * - delay macro clock lead at SS (ps)
     - 62.1, 59.8
     - 57.7 to 62.7
   * - window macro clock lead at SS (ps)
     - 24.1, 32.3
     - 43.9, 52.4

The window macros' clock lead is 20 ps shorter than in 2.0. Their branch
hangs below the estimator clock gate, and the register tree of 4.0 is
9 ps earlier and tighter. The hold into them still passes the flow's
margin, and the macro clock check decides.

Floorplan check
---------------

The release's floorplan check passes on the facing floorplan (54.1%) and
on its placement (56.6%, 17 chains of 354 or 355 core flops and 73 cfg
flops). It lists the ten scan pins over the delay macros and finds all
219 M4 supply pins of each macro joined to M5. On the same floorplan with
``g_bank[1]`` moved 0.96 um below the north edge it failed 9 items (the
macro not flush north, taps in its halo, both grid checks, and none of its
219 supply pins joined to M5), and with ``core_clk`` moved over
``g_bank[0]`` it failed 2 items. The back-to-back floorplan fails it on
the orientations and on a channel of 1,028 tracks for 1,046 wires, as it
should.

Pictures
--------

``curassow_pdm-4.0_facing.png`` and ``curassow_pdm-4.0_back.png`` show
each try's cells by unit after global route. In the facing pair the
capture register fills the south half of the channel and the second-row
register its middle, with the output row east of ``g_bank[1]``. Back to
back, the buffer's cells stand in the gap between the backs and east of
``g_bank[1]``, not at the west pin edge.

Not run
-------

- The power estimate, which needs the activity of a sign-off power run
  of the database. None was made for 4.0.
- Sign-off's drop analysis on the routed layout. The estimate above has
  no workload activity. It ran later, in the release run ``signoff-16``
  on the same layout: 1.63% on VDD and 1.36% on VSS, with the facing
  channel's worst points at 6.76 and 7.03 mV, 4 mV under each rail's
  worst (``runs/power-4.0.rst``, Plan).
- Any placement blockage in the facing channel. The Stokes units in its
  north end routed clean and met timing, so none was added.
