Integration notes
=================

Curassow-PDM is delivered as a flat hard macro for ASAP7, placed sixteen
times on the die, once per subcarrier. These notes are for the engineers who
place, connect and time it at the chip level. Ports, registers and their
behaviour are in the interface specification.

Placement and pins
------------------

- The outline is a rectangle of about 1.5:1 with the long axis west to
  east. The sample inputs (``in_*``) are on the west edge and the outputs
  (``out_*``) on the east edge, so copies can sit in a row between the
  channelizer and the equalizer.
- The register port, ``cfg_clk`` and ``cfg_rst_n`` are on the south edge.
  ``core_clk``, ``core_rst_n`` and the scan ports are on the north edge.
- Signals use M2 to M7 inside the block. The top level must not route
  signals over the block on M7 or below.

Power
-----

- The block's supply pins are the M8 (horizontal) and M9 (vertical)
  straps of VDD and VSS. The chip grid connects to them from M9 or above.
- The block's own static drop is budgeted inside the 3% per rail of the
  specification; the chip grid and bumps take the rest, since the drops
  add.
- The SRAM power figures used for the drop are 2.5 mW for each
  fakeram_256x128 and 1.2 mW for each fakeram7_64x256.

Clocks and resets
-----------------

- ``core_clk`` runs at 889 ps, ``cfg_clk`` at 5 ns, asynchronous to each
  other. Both enter on their own pins with a BUFx4-class driver assumed.
- The sample port budgets count from the mean clock arrival at the block's
  registers: inputs arrive at most 578 ps after the clock and outputs must
  be captured within 400 ps outside the block. The register port has 2.5 ns
  in each direction against ``cfg_clk``.
- The samples cross the channelizer from timing recovery with no flop
  stage, so the chip clock tree must balance ``core_clk`` at this block
  against the driving block to within the input budget.
- Both resets are asynchronous, active low and synchronized inside.
  ``core_rst_n`` must stay low for at least 8 ``cfg_clk`` cycles (40 ns).

Test
----

- ``scan_en`` and ``scan_mode`` are held low in functional mode.
- Chains 0 to 15 run on ``core_clk`` and chain 16 on ``cfg_clk``; shift
  runs at 10 ns on both clocks. The scan flops have an inverting output, so
  a chain inverts at every stage; the pattern seen at ``scan_out`` depends
  on the parity of the chain length.

Hand-off views
--------------

``make`` builds the GDS, LEF, Liberty for the slow and fast corners, the
final netlist, SPEF and the SDC of both modes into ``build/``. Timing
figures that rest on the SRAMs rely on their typical-only views with a 10%
derate, so they are estimates for the macro paths.
