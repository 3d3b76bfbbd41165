Release 1.2: read-and-clear as a metal-only ECO
==============================================

Release 1.2 adds READ_CLEAR, CLIP_CONTROL bit 1, and wires it into the
1.1 layout with the spare cells that 1.1 placed. Before the change, the
releases were put back into the shape that an ECO needs: the tree holds
the frozen 1.0 design, and 1.1 is a folder in ``eco/`` with its patches,
its scripts and its own sign-off configuration.

Rebuilding the releases
-----------------------

``make release-1.0`` builds the frozen design from the tree at 8 threads
and compares its ten views with ``runs/release-1.0-views.sha256``;
``make release-1.1`` applies the 1.1 patches to a copy of the sources,
synthesizes it, lays the functional ECO into the 1.0 database and
compares with ``runs/release-1.1-views.sha256``::

    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.1-views.sha256

A first ``make release-1.0`` in the working build folder failed on the
DEF and GDS: its stage stamps matched a 1.0 build of an earlier session
whose fill differed, so nothing was redone. From an empty build folder
the same target passed, and so do clean checkouts, which start empty.

The failing case
----------------

The case ``clip_reads`` reads CLIP_COUNT 19 times over clipped samples,
each read followed by a clear, as the 1.1 registers require. On the 1.1
RTL::

    clips read 659, model total 1483, lost 824 (19 reads, 22 left at the end)

With READ_CLEAR set, the same series reads every clipped sample once
(``clips read 1622, model total 1622, lost 0`` in the case as rewritten
for 1.2, which also checks each read against the model at its cycle).

The spare patch
---------------

``eco/1.2/spare_patch.tcl`` gives the new cones as roles on the nets of
the 1.1 database, and ``eco/1.2/metal_eco.tcl`` maps each role to the
nearest free spare of its master within the cluster it names. The
clear of the count feeds the start of its 32-bit carry chain, which had
97.5 ps of slack at SS in 1.1. Four layouts were judged at the routed
database, with the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Structure of the read term into the clear
     - Worst setup at SS (ps)
   * - decode from the read multiplexer's select (33 loads), AOI21 and
       INVx4 after the old clear
     - -251.6
   * - own decode, AO22 with a tie after the old clear, the read enable
       from the OR3 of the read data flops (128 ps slew)
     - -81.8
   * - own decode and enable in two parts of two or three gates, AOI21
       and INVx4 after the old clear
     - -39.7 (core_clk), -43.3 after a second placement
   * - the clear's own AND4 as driver: three of its pins rewired to the
       upper address bits, acc_valid and one OAI22 for the rest of the
       write or the read
     - -2.7; +2.6 with the low address gates moved to c01; +6.6 with
       the OAI22 on the AND4's A pin; +12.1, the design's own worst
       path, once the register's QN and the clear's inverter had only
       loads in c01

Hold was never short: +12.2 ps in every try, the 1.1 figure.

The result (``make metal_eco``)::

    metal_eco: route: 42 nets with changed pins
    metal_eco: check: every cell has its start master, place and orientation
    metal_eco_shift: round 0: hold at spare_c01_sdfhx1_1/SI 27.9 ps
    metal_eco_shift: round 0: hold at u_regs.snap_delta\[13\]$_DFFE_PP_/SI 32.4 ps
    metal_eco_shift: 0 spare buffers on the new scan connections
    metal_eco_final: read term into the count worst max slack at slow 28.0 ps
    metal_eco_final: read term into the count worst min slack at fast 42.0 ps
    metal_eco_final: write of READ_CLEAR worst max slack at slow 385.5 ps
    metal_eco_final: write of READ_CLEAR worst min slack at fast 58.4 ps
    metal_eco_final: read data bit 1 worst max slack at slow 63.9 ps
    metal_eco_final: read data bit 1 worst min slack at fast 78.8 ps

The same report on the 1.1 database gives 97.5/42.0 ps for the count and
126.6/71.0 ps for read data bit 1.

.. list-table::
   :header-rows: 1

   * - Leaf ``clknet_leaf_103_core_clk``
     - 1.1
     - 1.2
   * - sinks
     - 21
     - 22
   * - insertion at SS (ps)
     - 169.4 to 170.3
     - 169.8 to 171.1
   * - insertion at FF (ps)
     - 106.8 to 107.8
     - 106.9 to 108.4

Frozen check and masks
----------------------

A sign-off run of the logic, timing and layout groups on this layout
(``signoff run eco/1.2/curassow_pdm.toml --only logic,timing,layout``)
passed all 20 checks that ran, equiv against the resynthesized 1.2 RTL
among them, with::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44
    setup_slack_ns 0.01889, hold_slack_ns 0.010519, power_mw 57.149, ir_drop_pct 1.728

The whole configuration then passed with ``--record`` in the working
build (commit 6f50b0e, 29 passed, the record written and not compared)
and with ``--release`` in the clean-checkout release run ``signoff-11``
(30 passed, ``runs/signoff-11.rst``), with the same figures.

``make eco-masks-1.2`` against the 1.1 GDS, the same in ``signoff-11``'s
build::

    instances added: 0 cells, 0 fillers, 432 vias
    instances removed: 0 cells, 0 fillers, 248 vias
    mask_changes: 13 of 48 layers changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    mask_changes: base layers (below the first metal) changed: none

M1 changes only in the via cells that the router drew; the cells' own M1
and every layer below it are those of 1.1.

The scan shift check on the 1.2 netlist passes through all 17 chains;
chain 9 holds 400 flops.
