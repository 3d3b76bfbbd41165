Power grid
==========

The block is fed over its nine VDD and nine VSS straps on M9, which the
static drop analysis takes as ideal sources. From there the current runs
down through M8, the vertical M7 straps, M6, M5 and the M1 and M2 rails.
At 56.5 mW the block draws about 81 mA. The four delay-buffer banks take
23 mW of it, and they sit against the north edge with the write-data and
read-capture flops of their two channels, which switch every cycle.

Cause
-----

The first whole sign-off run failed the drop on both rails:

::

    fail drop/VDD: 5.4377 % (at most 3), 38.1 mV at u_delay_buffer.g_bank[1].u_sram._016_ (99.009, 131.49)
    fail drop/VSS: 5.9549 % (at most 3), 41.7 mV at u_delay_buffer.bank_address[1][3]$_DFF_P_ (98.415, 131.22)

Its pin map puts every cell pin above 30 mV in the west channel of the
delay buffer (x 88 to 101 um), in its north 17 um and in its heavily
loaded rows further down, with bank 0's own pin at 30.3 mV. The east
channel reached 24 to 27 mV. We solved the same
layout again with the same sources, resistances and instance powers
(37.5 mV at the same place) and read the drop on each layer at the worst
point:

.. list-table::
   :header-rows: 1

   * - Node near (99, 131)
     - VDD drop (mV)
   * - M8 at the M7 strap (x 100.1, y 118.4)
     - 2.8
   * - M7 strap at its north end (y 134.8)
     - 18.3
   * - M6 at the west end of the channel
     - 22 to 26
   * - M5 strap in the channel (x 91.5)
     - 29.5
   * - rails at the east end of the channel
     - 37.5

Three parts stand out.

- The last M8 strap lay at y 118.4 um, 17.7 um below the core's north
  edge. Everything north of it was fed up the M7 straps alone. Sign-off's
  current map shows 2.49 mA in the VDD strap at x 100.1 just above that
  M8 strap, and those 16 um of 0.544 um M7 account for 15 mV.
- M7 straps stood 43.2 um apart, so M6 carried the channel's current up
  to 21.6 um sideways, another 5 to 8 mV.
- Each channel held one M5 strap pair, at its west end. The rails of the
  channel rows were fed from that end alone over 8 um, and the write-data
  and read-capture flops at the east end added 8 mV on the rails.

Fix
---

The floorplan's grid changed in three pitches. Widths, offsets and the
cut pitches of the via arrays stay as before.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width (um)
     - Pitch before (um)
     - Pitch now (um)
   * - M5
     - 0.12
     - 10.8
     - 5.4
   * - M7
     - 0.544
     - 43.2
     - 21.6
   * - M8
     - 1.6
     - 21.6
     - 10.8

M8 now has a strap pair at y 126.4 and 129.2 um, so no M7 run is longer
than 5.4 um. Every channel has two M5 pairs, one near each end of its
rows, and the rest of the core gains the same. M8 carries no signals,
and M9 stays at 21.6 um as the block's pins. The M7 straps now take
about 6% of M7's tracks (3% before), and the M5 straps about 7%.
Global routing ended without overflow (M5 at 6.9%, M7 at 7.9% of their
resources), and the detailed route and the checker after fill report no
violations.

Result
------

``signoff run signoff/curassow_pdm.toml --only power,ir`` on the routed
layout of RTL 4599adb (flow 90d208b), with the new grid and the clock
tree described in Window macro clocks:

::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.5051 % (at most 3), 10.5 mV at u_delay_buffer._3273_ (94.554, 132.03)
            drop/VSS: 1.6111 % (at most 3), 11.3 mV at u_delay_buffer.write_data[29]$_DFF_P_ (93.393, 131.76)

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (mV)
     - Before (%)
     - After (mV)
     - After (%)
   * - VDD
     - 38.1
     - 5.44
     - 10.5
     - 1.51
   * - VSS
     - 41.7
     - 5.95
     - 11.3
     - 1.61

Power was 56.5 mW before and 56.6 mW after. The worst points are still
in the west channel at the north edge, now at about 11 mV, and most of
the core lies between 3 and 9 mV.

Not checked
-----------

The analysis is static and takes the M9 straps as ideal. Dynamic drop
and the resistance of the package or bumps above M9 are not judged.
Current density is not judged either, since the kit gives no limits.
