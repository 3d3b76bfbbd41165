Outline at 1.5:1
================

The floorplan aimed the core at 1.5:1 and then added the 2.16 um margins,
so the die of run ``eco-3`` was 202.61 x 138.24 um, 1.466:1, 2.3% off the
specification's outline. The floorplan check held only the core, within
2%, and passed it.

Change
------

- The floorplan script aims the die at 1.5:1. It tries the two core
  heights in eight-row steps nearest the aim, takes the width between the
  one for exact utilization and the one for the exact ratio, and stops if
  the die misses 1.5:1 by more than 1% or the utilization misses 54% by
  more than half a point. It chose a core of 200.88 x 131.76 um at 54.2%
  and a die of 205.20 x 136.08 um (1.508:1, 27,924 um^2). Macro positions,
  pin spreads and the SRAM clock branches came from the scripts.
- The floorplan check and the layout targets check now hold the die's
  ratio within 1%. Both fail on the ``eco-3`` die:

  ::

      FAIL: die is 202.61 x 138.24 um (1.466:1), not 1.5:1 west to east within 1%
      die aspect ratio, west to east     1.4656     1.5 +-1%   MISS

The first layout on the new outline (flow 66c047a) passed every layout
and timing check of sign-off, but its static drop rose from 1.65% to
2.23%:

::

    drop/VDD: 2.2267 % (at most 3), 15.6 mV at u_delay_buffer._3297_ (69.282, 132.03)

The worst pins lay in the rows between the moments window and delay
bank 0, at the north edge. The M6 pairs started at a fixed offset from
the core's south edge, and on the lower core the last VDD strap fell at
y 124.0 um, 9.9 um below the north edge, so those rows were fed up the M5
straps alone. On the ``eco-3`` core the last one had stood 1.2 um from
the edge, and now it stands 1.0 um from it. The grid now centres the M6 pairs on the core height, so the
rows at either edge have a pair within half a pitch (flow 321a0f9).

Result
------

Whole sign-off runs on each layout (``runs/signoff-3.rst`` and
``runs/signoff-4.rst``; the first new layout had a run without the bench
checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3 (signoff-3)
     - 1.5:1, fixed M6 offset
     - 1.5:1, M6 centred (signoff-4)
   * - die (um)
     - 202.61 x 138.24
     - 205.20 x 136.08
     - 205.20 x 136.08
   * - die aspect ratio
     - 1.466
     - 1.508
     - 1.508
   * - die area (um^2)
     - 28,009
     - 27,924
     - 27,924
   * - setup slack (ps)
     - +25.9
     - +26.4
     - +19.1
   * - hold slack (ps)
     - +10.1
     - +10.1
     - +10.5
   * - static drop, worst rail
     - 1.65%
     - 2.23%
     - 1.72%
   * - global route overflow
     - 0
     - 0
     - 0
   * - DRC violations (59 of 294 windows)
     - 0
     - 0
     - 0
   * - power (mW)
     - 57.3
     - 57.1
     - 57.0

The worst setup path after the change runs from the delay buffer's read
register to the derotator's rounded sums (+19.1 ps). Not run on the first
new layout: bench, coverage, mutants, gatesim, lock and design.
