Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan added four cases,
a reading of the routed design for hand-off added three more, and the
readings of releases 1.0, 1.1 and 1.2 added three, four and one.
Each finding below was worked through the plan, and the plan was fixed where
the case held. The last column names the bench run (``+case=NAME``), model
check (``tests/test_model.py``) or flow run that shows the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Freeze, then a core reset of 10 cycles: the closed solver gate keeps
       the warm start, kept sign and angle, and the first solve after reset
       no longer matches the model.
     - serious
     - Both clock gates are forced open while their domain's reset is
       asserted, and the core reset lasts at least 8 cycles.
     - bench ``reset_core`` (reset while frozen, then compared from the
       first output)
   * - An X/Y swap channel drives the normal to -[1, 0, 0], where the
       half-angle quaternion divides by zero and a = b = 0 reaches the
       derotator.
     - serious
     - A normal with n1 < 0 is first turned by 180 degrees about S2, and
       the half-angle construction works on the turned normal.
     - bench ``swap``; model check
       ``test_normal_near_minus_s1_gives_a_unitary_matrix``
   * - The retarder passes from 179 to 181 degrees; atan2 wraps and the
       matrix changes sign, a cycle slip for carrier recovery.
     - serious
     - a and b are negated when Re(a a_p* + b b_p*) < 0, in the model and
       the RTL.
     - bench ``retarder``; model check
       ``test_retarder_wrap_keeps_the_output_phase``
   * - Freeze in mid sub-block stops solves half-way, and they land after
       the release from windows older than the freeze.
     - serious
     - Setting freeze cancels every solve that has not reached its
       boundary and clears the open partials before the gates close.
     - bench ``freeze`` (three phases), ``override``
   * - Solves overlap, so a snapshot can return the normal of one solve
       with the matrix of the one before.
     - serious
     - Normal, angle, turn flag and matrix of one solve travel together and
       load the result registers in one cycle.
     - bench ``readback`` (result sets at every phase against one solve)
   * - Back-to-back override writes A1, B1, A2, B2: A2 is staged before the
       boundary takes the pair, and a wrong pair is applied for a whole
       sub-block.
     - serious
     - A write to CONTROL or OVERRIDE_B commits a pending set, and only the
       pending set moves into use.
     - bench ``override`` (full-speed pairs); model check
       ``test_override_pair_is_taken_whole``
   * - reg_rdata driven by core_clk flops cannot meet 2.5 ns against
       cfg_clk, and a core reset just after a read acknowledge clears the
       data while the cfg side samples it.
     - serious
     - Core read-data flops have no reset and change only at an access;
       cfg_clk flops copy them and drive reg_rdata.
     - bench ``reset_core`` (reset right after a read acknowledge); port
       budgets in the timing sign-off
   * - M6 and M8 both run horizontally in ASAP7, so vias alone leave the
       core and macros floating.
     - serious
     - Sparse vertical M7 straps join M6 to M8.
     - grid and IR checks of the first routed run; the supply check of the
       placement flow in CI
   * - The cfg_clk domain holds about 100 flops, so 17 chains of about 450
       cannot hold without mixing clocks.
     - minor
     - 16 core chains of at most 440 flops and one chain for the cfg
       domain.
     - floorplan and scan check in CI; scan shift simulation
   * - The unit table adds up to about 45,000 cells against 52,000.
     - minor
     - The table counts about 7,000 cells that the flow adds.
     - cell count of the first synthesis (runs/)
   * - Flops next to the macro pins give about 25 ps of hold at the fast
       corner against 63 ps needed, about a thousand hold buffers.
     - minor
     - The six SRAM clock pins run about 60 ps ahead of the registers.
     - clock tree and hold figures of the first routed run
   * - Accumulators in the gap between the window macros reach 74% local
       density and their macro wires cross the capture corner.
     - minor
     - Accumulators in a west strip of at least 25 um facing the macro pins.
     - floorplan check in CI; congestion map of the first placement
   * - M5 and M7 are vertical, so only M6 can carry the write bus over the
       window macros.
     - minor
     - The plan names M6 over the macros and M4 in the gap.
     - routing of the first routed run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The turn [[0, 1], [1, 0]] has determinant -1, which the derotator's
       [[a, b], [-b*, a*]] cannot form; y comes out inverted and S2, S3
       negated for every n1 < 0.
     - serious
     - The turn is [[0, j], [j, 0]] (a = 0, b = j), a rotation by 180
       degrees about S2, and the retarder is measured after it.
     - model check ``test_swap_channel_recovers_the_transmitted_symbols``
       (output against the transmitted symbols); bench ``swap``
   * - A held retarder angle is wrong by 180 degrees when the normal
       crosses n1 = 0 while the angle's pilots are missing.
     - serious
     - With the pilot difference zero and a changed turn flag, the whole
       previous result is kept (degenerate solve).
     - model check
       ``test_missing_retarder_pilots_with_a_turn_change_keep_the_matrix``;
       solver unit vectors
   * - An 8-cycle core reset lets the core serve an acknowledged read again
       while its data is copied to cfg_clk.
     - serious
     - The minimum core_rst_n pulse is 8 cfg_clk cycles (40 ns).
     - bench ``reset_core`` (reset right after a read acknowledge, 60
       core cycles)
   * - Freeze and override together have two meanings.
     - minor
     - Override takes priority over freeze, and disabling it while frozen
       returns to the solver matrix held in its own register.
     - bench ``override`` (both orders)

Hand-off reading
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The floorplan aimed the core at 1.5:1 and then added the 2.16 um
       margins, so the die came out 202.61 x 138.24 um (1.466:1), 2.3%
       off the outline. The floorplan check held only the core, within 2%.
     - serious
     - The die is aimed at 1.5:1 with the core height in eight-row steps
       (205.20 x 136.08 um, 1.508:1, 54.2%), and both the floorplan check
       and the layout targets check hold the die within 1%. Both fail on
       the old outline.
     - floorplan check in CI; layout targets check in ``make signoff``;
       the sign-off goal on the die area
   * - Whether a clock gate stops its clock was not specified, so a
       solver gate whose test enable is inverted (always open) passed
       every bench run and survived the mutant draw.
     - minor
     - The specification gives the edges that each gated clock passes,
       and an own testbench counts them on the RTL and both netlists.
     - ``make -f checks.mk check-gates`` (fails with the inverted test
       enable)
   * - The window macros led the registers by 45 to 50 ps against the
       plan's 60, since their branches start below the estimator's gate.
     - minor
     - The window macros get their own aim of at least 40 ps at SS, with
       hold at their inputs at FF as the limit.
     - ``make interfaces`` (lead, read setup and input hold of each
       window macro)

Release 1.0 reading
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The release sign-off of 1.0 ran without ``--release``, so the
       release bars were never applied to it.
     - serious
     - ``make signoff`` runs the sign-off command with ``--release``
       (``SIGNOFF_ARGS``) on every release's configuration, and release
       runs are made that way from a clean checkout.
     - the release 1.1 and 1.2 runs, whose reports give the release
       verdicts
   * - The last layout stage named one shift-mode hold buffer by hand
       (on the first stage of the ``cfg_rst_n`` synchronizer), because
       the flow repaired hold only in functional mode.
     - minor
     - The frozen 1.0 flow keeps the buffer, since it rebuilds 1.0 as
       signed off. Each later change repairs shift-mode hold in a session
       of its own, after the functional one, and names no instance by
       hand: ``function_eco_shift.tcl`` in ``eco/1.1`` and
       ``metal_eco_shift.tcl`` in ``eco/1.2``, which buffers a new scan
       connection with a spare when it must.
     - the frozen and slack checks of the 1.1 and 1.2 release runs
   * - The 1.0 layout held no spare cells, so no later change could be
       made in metal alone.
     - minor
     - Release 1.1 adds 22 clusters of spare gates and flops (about 1% of
       the logic cells), inputs tied and outputs open, most of them
       beside the register port, the derotator and the solver
       (``eco/1.1/spare_cells.tcl``). Release 1.2 is built on them.
     - the spare list in the integration notes, the floorplan picture,
       and the release 1.2 metal-only ECO

Release 1.1 reading
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The 1.1 ECO edited the frozen RTL and flow in place, so the 1.0
       design survived only as history and a source archive, and the
       change had no sign-off configuration of its own.
     - serious
     - The tree holds the frozen 1.0 design again. Each change is a
       folder in ``eco/`` with its RTL and test patches, which make
       applies to a copy, its layout scripts on the database of the
       release before, and its own sign-off configuration with the same
       limits, a ``[frozen]`` table and its own goals.
     - ``make release-1.0`` and ``make release-1.1``: the rebuilt views
       equal the release runs' checksums; ``make signoff`` signs off
       every configuration
   * - Gain control reads CLIP_COUNT and then writes CLIP_CONTROL[0]; the
       clipped samples between the read's capture cycle and the clear's
       cycle, two ``cfg_clk`` transfers later, are lost.
     - serious
     - READ_CLEAR, CLIP_CONTROL bit 1: with it set, a read clears the
       count in the cycle in which it takes it (release 1.2).
     - ``+case=clip_reads``: read-then-clear on the 1.1 RTL lost 824 of
       1,483 clipped samples; with READ_CLEAR every read is exact and the
       reads and the count left add up to the model's total
   * - The clips case keeps clipped samples 16 cycles from every read, so
       it cannot see a read captured a cycle early or late.
     - minor
     - The read-and-clear case places clips on ``out_data`` in every
       cycle around each read and compares each read exactly with the
       model at its capture cycle.
     - ``+case=clip_reads``; the derotator's unit bench checks the clip
       flags in every cycle
   * - The count's stop at all ones is simulated at widths 4 and 5 only.
     - minor
     - A proof at width 32, in the counter's unit script: from any
       count, every edge gives 0 after a reset and min(2^32 - 1, (clear ?
       0 : count) + flags) otherwise. Wrapping and hold-only-when-full
       copies, which pass the width-32 simulation, fail it.
     - ``tests/unit/clipcount/run.sh`` in release 1.2's copy, run by CI

Release 1.2 reading
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The block's power (57.1 mW a copy, 914 mW for sixteen) was
       reported at every release but never broken down, so its largest
       consumers and the share that could be recovered were unknown.
     - serious
     - The sign-off power run of 1.2 is split by part, unit, Vt class,
       register group and macro (``runs/power.rst``). The six SRAM clock
       pins drew 18.2 mW at every edge while the macros were accessed in
       2.6 to 48.4% of cycles, so release 2.0 gates each macro's clock
       with its own enable.
     - ``runs/power.rst`` from the record run of 1.2; release 2.0 at
       44.3 mW in ``signoff-12``


Release 2.0 reading
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - core_clk skew rose from 20.5 to 34.2 ps in 2.0, because the
       estimator gate drives the two window gates over the wire and its
       registers arrive 25 ps after the others. At 800 ps that is 4.3% of
       the period.
     - major
     - The 3.0 tree was planned from the path report at 800 ps
       (``runs/timing-3.0.rst``, Clock tree). The estimator registers'
       lateness is kept as a useful skew: it gives the paths from the
       ingress buffer into the Stokes squares their 14 ps and costs the
       paths from the moments and pilot sums into the solver as much,
       with both classes met after the tree. The worst paths run within
       one branch.
     - ``runs/timing-3.0.rst``; sign-off clocks and slack of 3.0 in
       ``signoff-13``
   * - The delay buffer's valid line is 649 flops, about a tenth of the
       block's flops. It shifts in every cycle while D differs from Q in
       0.05% of them, and draws 0.83 mW, more at 1.25 GHz.
     - minor
     - A measure in hand, taken only with a reason from the breakdown.
       3.0 draws 48.6 mW against its goal of 57.1, so it was not taken.
     - ``runs/power-3.0.rst``
   * - Most of 2.0's saving rests on the SRAMs' clock-pin energy in their
       typical-only views.
     - major
     - Listed in the README for 2.0 and 3.0, with every power figure
       that counts the SRAMs marked as an estimate.
     - README, Status
   * - The clips case's stimulus was timed for one core period. At 800 ps
       its register events, one per sub-block, each started later than
       the one before, since a timed access with the port's idle gap takes
       longer than a sub-block, and the bench's wait for a start edge clear
       of ``core_clk`` can start a CLIP_COUNT read or clear up to 15 ns
       after its aim where the 16-cycle guard allows 12.8 ns. Its first
       CLIP_COUNT read missed its guard by 0.7 cycles on the 2.0 and 3.0
       RTL alike.
     - serious
     - Release 3.0's test patch lays the case out again: whole sub-blocks
       are put in on ``out_data`` so that timed accesses stand two
       sub-blocks apart, and each read and clear takes the phase nearest
       32 that the bench starts inside its guard. The generator follows
       the bench's port timing and asserts guards, windows and spacing at
       800 and 889 ps for every cfg_clk phase. It holds by construction
       at the two periods the case runs at, not in between: at the 88
       periods from 801 to 888 ps the same model finds 296,701 of 440,000
       period and phase pairs at which the bench can start one access
       outside its guard, and the bench failed at every phase at 833 ps
       and at 4,853 of 5,000 at 850 ps.
     - ``signoff-13`` (the failure); ``runs/clips-3.0.rst`` and the 3.0
       bench, gate simulation, coverage and mutants in ``signoff-14``
   * - The west inputs of 3.0 are timed at the locked 520 ps, not at the
       1.125 GHz input delay of 578 ps that a parent whose bus crosses
       the channelizer unregistered needs. The layout of 6110fdf keeps
       +70.3 ps at 520 ps and +12.3 ps at 578 ps, with hold +11.8 ps at
       FF; the margin at 578 ps moves with the hold buffers that each
       layout's repairs leave.
     - major
     - The parent keeps the crossing within 520 ps for this grade, or
       uses this layout's margin knowing that no flow target holds it;
       it stays in ``doc/integration.rst``.
     - ``make interfaces-3.0`` and ``make interfaces-3.0
       SAMPLE_IN_DELAY=578``; ``runs/west-inputs-3.0.rst``
   * - The window macros lead the register mean by 40.7 and 46.7 ps
       against the aim of 60, since each window gate hangs below the
       estimator gate.
     - minor
     - Kept: no listed path needs more.
     - ``runs/timing-3.0.rst``, Clock tree; ``signoff-13``

Release 3.0 reading
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The clips case holds its guards at 800 and 889 ps, the two periods
       it runs at, and not at every period between, which the 3.0 order
       asked for. The bench skips start edges within 0.15 ns of a
       ``core_clk`` edge, so between the two periods the generator's model
       finds 296,701 of 440,000 period and phase pairs at which an access
       can start outside its guard.
     - minor
     - Listed as open in the README. The locked bench runs the case at
       800 and 889 ps only, where all 5,000 ``cfg_clk`` phases pass on the
       3.0 and 2.0 RTL.
     - ``runs/clips-3.0.rst``; ``make clips-phases-3.0``
   * - Mutant 2 of 3.0 (``negate_yx`` stuck at 0 in the 2'b00 arm's test of
       the CORDIC) survives. In the simulated netlist that arm is consulted
       only where the mutated test gives the same answer, so the mutant is
       taken to change no signal. This rests on an argument, not on a
       proof.
     - minor
     - Counted as a survivor and listed in the README. No better test can
       reach it if the argument holds; no equivalence proof of the mutant
       was run.
     - mutants of 3.0 in ``signoff-14``; ``doc/verification.rst``
   * - The lane-select copies sampled ``in_pilot_lane`` on the data net
       of the original: each port buffer drove three flops, and the hold
       repairs padded single copies on the port path, which made the lane
       paths the worst west inputs.
     - major
     - Each copy takes the port through a buffer of its own at the port
       buffer, and the port net is kept from the repairs, so each path
       from the port drives and pads one flop (``copy_port_buffers`` in
       the 3.0 flow settings).
     - ``runs/west-inputs-3.0.rst``; the own layout check (copies of at
       most 32 sinks); interface figures of 3.0

Release 4.0 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.0 moved each scan pin pair off its banks to the nearest halo edge,
       so its frozen north pins stand at most about 21 um apart, and a
       33.25 um macro flush with the north edge lies under some of them.
     - serious
     - The pins are read from the 2.0 floorplan before the macros are
       placed. ``scan_in`` and ``scan_out`` 7 and 8 stand over the west
       macro and 11 to 13 over the east one; ``core_clk``,
       ``core_rst_n``, ``scan_en`` and ``scan_mode`` stand in the channel,
       clear of both. The floorplan check lists the pins over each macro
       and allows only scan pins there. In the routed layout each of
       these pins reaches its port buffer along the 2.16 um margin north
       of the macro.
     - ``runs/floorplan-4.0.rst``; ``eco/4.0/check_floorplan.tcl`` in CI;
       frozen and routing checks of 4.0
   * - 2.0 starts at 54.5% utilization against 54 +-0.5%, so any area that
       the 4.0 buffer adds would fail the layout check.
     - major
     - One 256-bit capture register behind a 2:1 macro select, so the
       buffer holds 640 data flops against 2.0's 768. 4.0 starts at 54.1%.
     - own layout check of 4.0
   * - CI took 44.7 minutes against its aim of 20, 21 of them in the
       rebuild of every release.
     - major
     - CI works on the release under work; the rebuild of every release
       against its view checksums runs in ``make signoff``.
     - CI time in the README
   * - The sample-path bench, the macro clock check and the floorplan
       check look inside the delay buffer and are written for four banks.
     - major
     - 4.0 carries its own versions in ``eco/4.0``, with the same vectors
       and figures and only what the two-macro schedule needs, each seen
       to fail on a bad buffer or floorplan.
     - CI's model and place steps; ``make signoff-4.0``
   * - The specification's 4.0 limits gave a fixed power for
       ``fakeram_256x128``, a macro that the 4.0 layout does not contain.
       The sign-off command refuses a listed macro that the layout lacks,
       so the power and drop checks and the power goal of 4.0 could not
       run.
     - serious
     - The 4.0 limits were corrected to list only the two macros that 4.0
       holds (``fakeram7_64x256`` and ``fakeram7_256x256``); nothing else
       in them changed, and no check of the command was at fault. The
       three open rows that stood for those checks were removed.
     - power, ir and goals of 4.0 in ``signoff-16``
       (``runs/signoff-16.rst``)

Release 5.0 plan review
-----------------------

The first three rows are the findings of the plan's review of release
5.0 (Curassow-PDM design review, section on release 5.0), and the last is
from the reading of the 4.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The cell-area goal was set from a 5% cut of what the flow adds,
       but about 625 um2 of it is set by the design: the scan swap, the
       copies that the 32-sink rule needs and the spares.
     - serious
     - The goal is 6,500 um2. 4.0's breakdown measured those groups at
       418.7, 140.7 and 63.2 um2 and the flow's groups at 390.5 um2
       (``runs/area-4.0.rst``). 5.0 took its measures from it: four
       synthesis builds (108 um2 less before layout), port buffers of the
       smallest size, the kit's hold cells, a 4 ps hold margin, 30 sinks a
       copy and one drive size less after routing where 25 ps of slack
       allow.
     - breakdown of 4.0; cell area of 5.0 in its sign-off record
       (``runs/floorplan-5.0.rst`` gives each try)
   * - A close register of all four words (414 bits) was twice its need,
       since the first words can be written from the partials at their
       closes.
     - major
     - A 207-bit hold register for the second words, one access a cycle:
       reads at phases 1, 2, 3 and 6, writes at 4, 5, 7 and 8. Pilot sums
       are exact from phase 5 and moment sums from 9, before the solver's
       reads at 11 to 13. An assertion in the window control fails a cycle
       that asks the macro for two accesses.
     - ``make window-equivalence-5.0`` (392,730 cycles against 4.0, 0
       mismatches) and its two bad copies, both caught; the assertion in
       the locked bench and the unit benches
   * - If an area or power goal stayed missed, 5.0 could never pass
       ``--release``, so the one run with every configuration at
       ``--release`` and exit status 0 could not happen.
     - major
     - In that case 5.0 runs at the plain bars and must give SIGNOFF OPEN
       on the listed goal alone, and the README says it is not signed off.
       5.0 met both goals, so the fallback was not needed and ``make
       signoff`` judges all seven configurations at ``--release``.
     - ``make signoff``
   * - The window macros of 4.0 lead the registers by 24.1 and 32.3 ps
       against the 60 ps aim, because each macro's gate hangs on the
       estimator's gated clock; this left 121 hold buffers at their inputs
       and less read margin against a slower SRAM than 2.0's.
     - minor
     - 5.0's window macro gate takes ``core_clk`` with the estimator's
       enable folded into its own, which gives the macro an edge exactly
       where the estimator clock would, one gate after the root. The tree
       then hangs it 59.1 ps ahead of the register mean at the slow corner
       (45.7 at the fast).
     - clock figures of the 5.0 layout (``runs/floorplan-5.0.rst``);
       window equality bench; macro clock check of 5.0

Minor points of the review: the flow took the width midway between exact
utilization and exact ratio, which would exceed the die bound above about
5,900 um2 of synthesized cells, so 5.0 takes the smallest die that passes
both checks; at exactly 1.5:1 the first outline would start at 53.3%, so
the outline uses the 1% that the layout check allows on the ratio; the
power estimate of 40.87 mW stood close to the 41.0 mW goal before the
shorter wires were counted.

Release 6.0 plan review
-----------------------

The first two rows are the findings of the plan's review of release 6.0
(Curassow-PDM design review, section on release 6.0), and the last is
from the reading of the 5.0 layout and its survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - MX and R180 put every M4 pin centre of a macro 24 nm off the
       tracks, and 5.0's floorplan check tests only the macro's lower edge
       against the 48 nm grid, so a delay macro flipped to MX flush north
       would pass it with every pin between tracks.
     - serious
     - MX and R180 macros stand 24 nm off the 48 nm grid, 24 nm short of
       flush. 6.0's window macro is R180 at y 106.056 um. The 6.0
       floorplan check tests every macro pin centre against the M4 tracks.
     - ``eco/6.0/check_floorplan.tcl`` in CI, seen to fail on a delay
       macro in MX flush north (``make check-floorplan-6.0-faults``)
   * - In the facing pair a window macro flush north would share at least
       8.7 um of rows with the pair and leave an accumulator strip of at
       most 12.25 um, against about 1,889 um2 of moment and pilot sums.
     - serious
     - In that starting point the window macro stands in R180 in the
       northwest, pins east with its read pins at the top, and the
       accumulators take the 104 um wide region east of it above the pair.
       It shares 10.34 um of rows with the pair and its halos.
     - ``runs/floorplan-6.0.rst``; 6.0 floorplan check
   * - Mutant 16 of the locked bench (the moment hold register's clock
       inverted) survived every bench, since it loads the same partials
       half a cycle early in a simulation without delays.
     - minor
     - The window equality bench checks that both hold registers (moments
       and pilot sums) keep the value that they took just after a rising
       edge of the core clock through the falling edge and up to the next
       rising edge. The mutant now fails with 7,726 mismatches. The check
       before the rising edge has not been seen to fail alone, and a
       register that holds unknown values is not checked.
     - ``make window-equivalence-5.0-mutants`` (3 of 3 caught), in CI

Minor points of the review, all fixed in the plan: with ``keep =
["ports"]`` the frozen check no longer holds the pin order, so the 6.0
floorplan check compares each pin's edge and rank with 5.0's final DEF
under the quarter turn (seen to fail on two pins swapped); the plan names
all four departures from the requirements (input, output and register
edges, and the long axis); the input budget is 284 ps after the setup
uncertainty and about 255 ps of data delay after the derates; 15.6 um of
the 19.92 um between the stacked delay macros are clear of both halos.
The reviewer's request for a drop limit below 3% was not taken, since the
requirements give this block 3% per rail; the integration notes give the
drop that 6.0 leaves to the die's grid.

Solver start
------------

A clean signal run on the 6.0 RTL after its sign-off found one more
fault in the plan's solver, which the model shared. Releases 3.0 and 6.0
take the fix; 1.0, 1.1, 1.2, 2.0, 4.0 and 5.0 keep the fault.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a core reset, noise-free DP-QPSK through a rotation of 90
       degrees about S2 has s3 = 0 in every Stokes vector, so c13 = c23 =
       0 and the iteration from the reset normal [8192, 0, 0] never grows
       n2 or n3. The normal stays on S1 and the identity is applied for as
       long as the stream runs; with 0.1 LSB of noise the normal wanders
       in the S1-S2 plane instead.
     - serious
     - Each solve starts from the warm start with 16 added to n3, n2 and
       n1 in turn (Solver, step 3), so among any three solves in a row
       one starts with a part along the normal. The stream is
       demultiplexed from the first output sub-block.
     - bench ``swap`` (its second segment, with result and STATUS reads);
       model check ``test_normal_across_the_reset_normal_is_found``;
       solver unit bench, in CI
