Cell area breakdown of release 4.0
==================================

Release 4.0 of curassow_pdm ends with 6,605.94 um2 of standard cells by
the sign-off count, against 5,629.73 um2 in the synthesized netlist, so
the flow adds 976.21 um2. With the taps and end caps, which sign-off
leaves out, the final layout holds 49,519 cells of 6,713.71 um2 beside
the four macros (8,698.20 um2) and the fill. We split this area by kind
and by unit to see which part the design sets and which part the flow's
own measures can still act on in release 5.0.

The breakdown comes from the release run signoff-16, make signoff of a
clean checkout of commit 6bcff44. It reads the synthesized netlist, the
final DEF and the kit's cell and macro LEF files, and compares its sums
with the sign-off report:

::

    python3 scripts/area_breakdown.py \
      --synth RUN/eco/4.0/synth/curassow_pdm.v \
      --final RUN/eco/4.0/final/curassow_pdm.def \
      --lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            /opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef \
            /opt/orfs/flow/platforms/asap7/lef/fakeram7_256x256.lef \
      --report RUN/signoff/curassow_pdm-4.0/report.json \
      --out build/area-4.0/breakdown.txt --cells build/area-4.0/cells.tsv

with RUN the build folder of signoff-16 and the LEFs those of the kit
(``make area-breakdown-4.0`` runs the same on a build folder). It runs
in about 8 seconds. The final netlist can stand in for the DEF
and gives the same figures, less the taps, which it does not hold.

Method
------

- A cell that keeps its synthesized name is counted at its synthesized
  master. A flop adds the scan swap, the area of its SDFH twin over its
  DFFHQN, and any size beyond that twin counts as upsizing. A cell below
  its synthesized size counts at its final size.
- A cell that synthesis did not make is a clock tree buffer if it lies on
  a clock net, traced from each clock port through buffers, inverters and
  clock gates. Otherwise the name that the flow gives it decides: hold
  buffers (``hold*`` and the reset hold buffers), port buffers
  (``input*``, ``output*`` and the scan_en and scan_mode roots), repair
  buffers (``rebuffer*``, ``load_slew*``, ``max_cap*``), logic rebuilt by
  repair (``remap*``), register copies (``*_copyN`` flops and
  ``register_copyN_inv`` inverters) and spares (``spare_cNN_*``). Tie
  cells and taps go by their LEF class.
- A unit is the top-level instance prefix. An added cell goes to the unit
  of its sinks when they all belong to one, else to that of its driver,
  else to "flow".
- The script fails on a netlist or DEF that it cannot parse, a master
  missing from the LEF files, a cell that falls in no group, kinds or
  units that do not add up to the final area within 0.01 um2, or a report
  figure that matches none of its sums.

It was seen to fail on four bad inputs made in ``build/area-4.0/bad``:
a synthesized netlist with one closing parenthesis removed ("unparsed
statement, '.' expected", line 46572), the LEF list without the 256 x 256
macro ("master fakeram7_256x256 ... is in no LEF file"), a DEF in which
the hold buffer hold6750 was renamed ("falls in no group"), and a report
with cell_area_um2 set to 6,600 ("matches none of the sums"). A run with
one scan swap part dropped after classification failed with "the kinds
add up to 6713.638 um2, the final cells to 6713.711 um2". Each exited
with status 1.

Area by kind
------------

Shares are of all 6,713.71 um2. Scan swap and upsizing are area added to
cells counted in the rows above them, so their cells are not counted
again in the total.

.. list-table::
   :header-rows: 1

   * - Kind
     - Set by
     - Cells
     - Area (um2)
     - Share (%)
   * - Flops, as synthesized
     - design
     - 5,743
     - 1,675.42
     - 25.0
   * - Scan swap
     - design
     - (5,743)
     - 418.66
     - 6.2
   * - Clock gates, as synthesized
     - design
     - 8
     - 2.22
     - 0.0
   * - Combinational logic, as synthesized
     - design
     - 34,264
     - 3,875.99
     - 57.7
   * - Register copies (310 flops, 352 inverters)
     - design
     - 662
     - 140.74
     - 2.1
   * - Spare cells
     - design
     - 440
     - 61.27
     - 0.9
   * - Tie cells
     - design
     - 174
     - 7.61
     - 0.1
   * - Taps and end caps
     - design
     - 3,696
     - 107.78
     - 1.6
   * - Clock tree buffers
     - flow
     - 179
     - 40.24
     - 0.6
   * - Hold buffers
     - flow
     - 1,427
     - 118.03
     - 1.8
   * - Repair buffers
     - flow
     - 2,256
     - 156.41
     - 2.3
   * - Port buffers
     - flow
     - 370
     - 30.88
     - 0.5
   * - Logic rebuilt by repair
     - flow
     - 300
     - 33.52
     - 0.5
   * - Upsizing over synthesis
     - flow
     - (1,713)
     - 44.95
     - 0.7
   * - **Total**
     -
     - 49,519
     - 6,713.71
     - 100.0

Repair also removed 783 synthesized cells (533 buffers and inverters of
43.42 um2, 250 other gates of 27.86 um2) and left 246 cells 4.78 um2
below their synthesized size. These account for the rest of the change:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - Synthesized cells
     - 40,799
     - 5,629.73
   * - Removed, downsized, upsized
     - 783, 246, 1,713
     - -71.28, -4.78, +44.95
   * - Scan swap
     - 5,743
     - +418.66
   * - Added cells, taps aside
     - 5,807
     - +588.66
   * - Sign-off cell area
     - 45,823
     - 6,605.94
   * - Taps and end caps
     - 3,696
     - +107.78
   * - All final cells
     - 49,519
     - 6,713.71

The sign-off figure ``cell_area_um2`` counts the tie cells and leaves out
the taps and end caps. Our sum without taps is 6,605.936 um2, equal to
the report's 6,605.93556 within 0.001 um2. Without the 7.61 um2 of ties
as well it would be 6,598.325 um2, and with the taps 6,713.711 um2.

Area by unit
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized (um2)
     - Final (um2)
     - Added (um2)
   * - u_ingress
     - 106.49
     - 198.58
     - +92.09
   * - u_moments
     - 1,025.15
     - 1,150.64
     - +125.49
   * - u_pilot_sums
     - 696.63
     - 789.83
     - +93.20
   * - u_window_ctrl
     - 41.22
     - 49.15
     - +7.93
   * - u_delay_buffer
     - 491.83
     - 650.28
     - +158.46
   * - u_solver
     - 1,366.53
     - 1,505.82
     - +139.30
   * - u_derotator
     - 1,563.52
     - 1,653.20
     - +89.68
   * - u_coeff
     - 64.40
     - 190.59
     - +126.19
   * - u_regs
     - 140.80
     - 168.22
     - +27.42
   * - u_reg_port
     - 61.73
     - 77.16
     - +15.43
   * - u_clip_count
     - 22.25
     - 25.06
     - +2.81
   * - u_core_reset, u_cfg_reset
     - 1.16
     - 1.69
     - +0.53
   * - u_est_gate, u_sol_gate
     - 0.56
     - 2.51
     - +1.95
   * - Top-level gates
     - 47.47
     - 51.45
     - +3.98
   * - Flow (spares, taps, clock roots)
     - 0.00
     - 199.53
     - +199.53
   * - **Total**
     - 5,629.73
     - 6,713.71
     - +1,083.98

Every flop unit grows by about a quarter of its flop area through the
scan swap. u_coeff grows by 106.6 um2 of copies, u_ingress by 45.4 um2
of hold buffers, most of them behind the ``in_*`` ports, and
u_delay_buffer by 15.3 um2 of copies of its read and row selects and
16.0 um2 of upsizing. The flow row holds the spares (61.3 um2), the taps
(107.8 um2), the clock buffers that serve several units (14.7 um2) and
repair buffers near the scan_en root (13.5 um2).

What the design sets
--------------------

The plan for release 5.0 (Curassow-PDM architecture, section Area
recovery, paragraph Standard cells) estimates the groups that the design
sets and those that the flow's measures act on. The measured figures:

.. list-table::
   :header-rows: 1

   * - Group
     - Estimate (um2)
     - Measured (um2)
   * - Scan swap of 5,743 flops
     - 420
     - 418.66
   * - Register copies for the 32-sink rule
     - 113
     - 140.74
   * - Spare clusters (22), with their ties
     - 63
     - 63.19
   * - Clock tree, hold, repair and port buffers, upsizing
     - 350
     - 390.51

The copies are 117.28 um2 of 310 flops, 4.29 um2 of it from repair
sizing them above SDFHx1, and 23.46 um2 of the 352 inverters that serve
their inverted sinks. Each of the 42 copied registers has exactly ceil(sinks / 28)
flops, so the number follows the sinks and the outline plays no part.

Three parts of the flow's groups are set by the design's rules rather
than by the flow:

- port buffers, 30.88 um2, since sign-off wants a buffer at every port
  that switches;
- the scan_en tree, 336 repair buffers of 28.68 um2, which the limits on
  slew and load need for a net that reaches every scan flop and clock
  gate;
- hold buffers behind the input ports, 41.62 um2 (398 at flop D pins,
  nearly all of them the capture flops of the ``in_*`` ports, and 43 at SI
  pins behind scan_in), set by the minimum input delay of 0 at the mean
  register arrival.

That leaves 289.33 um2 in the clock tree (40.24), the other hold buffers
(76.41), the other repair buffers (127.73) and upsizing (44.95), and the
rebuilt logic (33.52 um2) replaces 71.28 um2 of synthesized cells.

Where the hold buffers sit
--------------------------

A hold buffer is counted against the pin that its chain of hold buffers
drives. Power is that of the sign-off workload in 4.0.

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Starts at
     - Buffers
     - Area (um2)
     - Power (mW)
   * - Flop SI
     - flop on another clock net
     - 653
     - 51.31
     - 0.133 (all SI)
   * - Flop SI
     - flop on the same clock net
     - 113
     - 8.24
     -
   * - Flop SI
     - scan_in port
     - 43
     - 3.86
     -
   * - Flop D
     - input port
     - 398
     - 37.76
     - 0.177 (all D)
   * - Flop D
     - logic or flop
     - 47
     - 3.42
     -
   * - Window macro inputs
     - register or logic
     - 121
     - 8.81
     - 0.022
   * - Other (port buffers, logic, several)
     -
     - 52
     - 4.60
     - 0.011

Between registers the hold buffers sit almost only on scan links, from
one flop's QN to the next flop's SI a median 1.8 um away. Of the 1,723
links between flops on different clock leaf nets, 568 (33.0%) carry hold
buffers, and of the 4,308 links within one leaf net 113 (2.6%). The
functional data paths between registers hold one buffer.

At the macros, the moments window (clock 24.1 ps ahead of the register
mean at the slow corner, 15.3 ps at the fast) has 74 hold buffers of
5.39 um2 at its inputs, and the pilot window (32.3 and 22.2 ps ahead) 47
of 3.43 um2, one buffer for each of 119 pins and two for one. The two
delay macros, about 60 ps ahead, have none.

Measures for release 5.0
------------------------

We took slack from the final layout at the flow's own corners (setup at
the slow corner, hold at the fast one, with the flow's functional
constraints and the final parasitics): 13.00 ps setup and 12.23 ps hold
in the worst case. The trials below ran on the routed database in
sessions of the router and stop before legalization and routing, so the
wires of the changed nets are those of 4.0. Their scripts and logs are in
``build/area-4.0``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving (um2)
     - Basis
     - Timing
     - Power
   * - Synthesis at high effort
     - 46.93 before layout
     - measured
     - estimate meets the clock by 2 ps (missed by 2 ps before)
     - not measured
   * - Scan chains stitched leaf by leaf
     - about 43
     - estimated
     - none in function, shift hold as now
     - up to 0.13 mW
   * - Window macro clock 60 ps ahead
     - up to 8.81
     - estimated
     - 28 to 36 ps less setup at the macro inputs
     - up to 0.022 mW
   * - Surplus hold buffers taken out after routing
     - 11.07
     - measured
     - hold 11.59 ps (func and shift)
     - not measured
   * - Copy limit of 31 sinks instead of 28
     - 13.2
     - computed
     - none expected
     - not measured
   * - Upsized cells with 50 ps of slack back to size
     - 28.29
     - measured
     - setup 13.00 to 0.31 ps, hold -0.13 ps
     - not measured
   * - Repair buffers with 100 ps of slack removed
     - 21.08
     - measured
     - setup 13.00 to 0.40 ps, hold 5.37 ps
     - not measured
   * - Smaller leaf clock buffers
     - up to 9.4
     - estimated
     - latency and skew, not timed
     - not measured

**Synthesis settings.** Synthesis of the 4.0 sources with the release's
script reproduced the 4.0 netlist byte for byte. The area goal at the
release's medium effort changed nothing, since synthesis kept its
balanced build, which it rated 0.2% better. High effort gave 5,582.80
um2, 46.93 um2 (0.8%) and 1,018 cells less, with the largest cuts in
u_moments (22.1 um2), u_derotator (13.0) and u_pilot_sums (6.1). Its
estimate meets the 889 ps clock with 2 ps to spare, where medium missed
it by 2 ps. It took 58 s against 18 s on four threads. What the flow then
adds on this netlist was not measured.

**Scan links within a clock leaf.** A link between two flops on one leaf
net needs a hold buffer in 2.6% of cases, across leaf nets in 33.0%. The
16 core chains and the cfg_clk chain cross the 140 leaf nets some 1,723
times today. Stitched leaf by leaf, in location order within a leaf and
with the chains still balanced, they would cross about 160 times. At
today's rates that leaves about 16 um2 of SI hold buffers instead of
59.55, a saving of about 43 um2. This is an estimate from the link
rates, not a layout. Shift-mode hold is judged as now, and the chains'
wire length was not measured.

**Hold buffers at the macro inputs.** The window macros take all 121 hold
buffers at macro inputs, and the delay macros with their 60 ps lead take
none. A single window macro at the 60 ps aim, as 5.0 plans, should need
few of the 8.81 um2. Its inputs then lose 28 to 36 ps of setup against
4.0's windows.

**Surplus hold buffers.** Hold repair runs at clock tree, global route,
detailed route and ECO, and each round pads under the parasitics of its
time. We removed the 1,184 hold buffers with 25 ps or more of hold slack
at the fast corner and let hold repair at the flow's 10 ps margin put
back what was needed. It put back 1,089, a net 11.07 um2 (11.0 under the
shift constraints), with the worst hold at 11.59 ps in both modes. A pass
that takes out and repairs once after routing would be worth about this.

**Copies.** A smaller outline removes no copy. The limit of 28 sinks
keeps four in hand for the chain's SI and for gates that later repairs
add. At 31 the 42 registers need 275 copies instead of 310, at 32 they
need 267. At the copies' mean of 0.378 um2 that saves 13.2 and 16.3 um2,
computed from the sink counts of the 4.0 run and not laid out. At 31 any
gate other than a buffer that a later repair puts on a copy's net fails
the 32-sink check.

**Sizes and buffers beyond the slack.** Upsizing is 44.95 um2, of which
29.13 um2 in 1,236 cells whose outputs have 50 ps or more of setup slack.
Returning these cells to their synthesized size, then repairing the
limits and setup, saved 28.29 um2 net but took setup from 13.00 to 0.31
ps and hold to -0.13 ps. Removing the 275 repair buffers with 100 ps or
more of slack (26.27 um2) and repairing saved 21.08 um2 net, with setup
at 0.40 ps and hold at 5.37 ps. The repair's own power recovery
(repair_timing -recover_power 100, no threshold change) found nothing to
give at setup margins of 20 and 40 ps, and at 0 it withdrew a 0.4%
saving of its own area figure because setup fell to -0.17 ps. Slack at a
cell's output is shared with many paths, so these measures cost all of
4.0's setup slack for about 28 um2, and the two cannot be added.

**Clock tree.** The tree is 107 BUFx12f (28.08 um2), 57 BUFx8, 12 BUFx4
and 3 BUFx16f. BUFx8 in place of every BUFx12f would save at most 9.4
um2. The slew, latency and skew that would follow were not timed.

Taken together, the measures that cost no setup slack come to about
123 um2: 46.93 (synthesis, measured before layout), 11.07 (hold, measured
before routing), 13.2 (copies, computed), and about 43 and 8.8 estimated.
The 6,500 um2 goal of release 5.0 asks for 181 um2 below 4.0's figure
once the 75 um2 hold register is added, so these measures alone do not
reach it. The effect of the smaller outline on the repair buffers was not
measured.

Not checked
-----------

- No trial was legalized, routed or taken through sign-off. Trial slacks
  come from the router's timer with 4.0's parasitics on unchanged nets,
  and it gives 13.00 ps setup and 12.23 ps hold where sign-off recorded
  +18.0 and +9.4 ps.
- The leaf-by-leaf stitching, the macro lead, the copy limits and the
  clock buffer sizes are estimates or counts, not layouts.
- Power is taken from 4.0's sign-off workload for the cells that a
  measure removes. No trial's power was run.
