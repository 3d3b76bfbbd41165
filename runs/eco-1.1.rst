Release 1.1 ECO
===============

Release 1.1 adds the clip count (specification, Clip count) to the
signed-off 1.0 layout as a functional ECO, and spare cells for a later
metal-only change. The figures below come from ``make views`` and the
sign-off run ``signoff-8`` of commit b1b284d, whose layout the release
run ``signoff-9`` rebuilt view for view (``runs/signoff-9.rst``).

Start
-----

``make start`` rebuilt the 1.0 database from commit 439fabc at 8 threads
(2 m 16 s) and compared its ten hand-off views with the release run's
checksums in ``runs/release-1.0-views.sha256``::

    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256

A clone without history takes the same 60 files from the committed copy
of the 1.0 source, checked against ``runs/release-1.0-tree.sha256``. In a
clone of depth 1 (``git clone --depth 1``) ``make start`` did so and
rebuilt the start in 3.1 minutes::

    start: 439fabc is not in this checkout's history, 1.0 source from release/curassow_pdm-1.0-source.tar.gz
    start: 60 files equal to runs/release-1.0-tree.sha256
    view_checksums: PASS, 10 of 10 views equal to runs/release-1.0-views.sha256

Patch
-----

``flow/eco_patch.py`` compares the new netlist (40,071 cells) with the
1.0 layout's. It finds 40 new registers (the 32 count bits and two clip
flags a lane) and 32 changed ones, the read data flops
``u_reg_port.core_rdata``, whose cones read the count. Their data cones
down to registers and ports are 451 gates::

    function_eco: patch: 40 new registers, 451 new gates
    function_eco: sweep: 140 gates of the old cones went dead and were removed
    function_eco: clock: 40 registers joined 11 leaf nets

Every start cell is locked and held (master and nets) through the stage,
so the legalizer places only new cells and the repairs buffer only new
nets. The functional session added 56 buffers and resized only new gates,
and found no hold miss; the shift-mode session added one hold buffer on a
new scan connection.

Clock leaves
------------

Each new flop takes the leaf net of the nearest flop on the free-running
``core_clk`` tree. The 11 leaves that gained sinks, from the report
session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks per leaf
     - Insertion (ps)
     - Skew within a leaf (ps)
   * - SS
     - 17 to 41
     - 169.7 to 183.4
     - 0.4 to 2.1
   * - FF
     - 17 to 41
     - 108.7 to 115.8
     - 0.5 to 2.3

Over all 6,098 register sinks the sign-off clock check reads 20.5 ps of
skew at SS, as in 1.0.

Scan chains
-----------

Each new flop goes into the chain just ahead of the flop whose clock leaf
it took. The scan shift check traced and shifted all 17 chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - 1.0 flops
     - 1.1 flops
   * - 9
     - 379
     - 399
   * - 10
     - 378
     - 392
   * - 11, 12
     - 379
     - 381
   * - 13
     - 378
     - 379
   * - 14
     - 379
     - 380
   * - 0 to 8, 15, 16
     - unchanged
     - unchanged

Timing of the new logic
-----------------------

From the report session (router's extraction; setup at SS, hold at FF,
functional mode):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup (ps)
     - Hold (ps)
   * - count (worst from the CLIP_CONTROL decode, a cfg_clk to core_clk
       path bounded at 889 ps)
     - +97.5
     - +42.0
   * - read data (from the address flops through the new multiplexer)
     - +100.2
     - +37.8
   * - clip flags
     - +427.6
     - +35.3

The worst read-data path runs from an address flop through the decode
and the new multiplexer into a read data flop::

       0.0    0.0 ^ u_reg_port.acc_addr[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      99.8   99.8 ^ u_reg_port.acc_addr[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      37.2  136.9 ^ eco__2411_/Y (AND4x1_ASAP7_75t_SL)
     ...
      57.3  751.3 ^ u_reg_port.eco__0468_/Y (AO32x1_ASAP7_75t_R)
       0.7  752.0 ^ u_reg_port.core_rdata[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     889.0  889.0   max_delay
     -36.9  852.1   library setup time

Sign-off reads setup +18.9 ps and hold +10.5 ps for the whole block, both
on paths of the 1.0 layout (1.0: +19.1 and +10.5 ps).

Frozen check
------------

The sign-off command's frozen check compares the layout with the rebuilt
1.0 DEF and keeps placement, pins, pin order, outline, ports and the
clock tree. Under except stand the new count and flag flops and the spare
flops (clock tree), and the 140 removed gates (placement), listed by
``make frozen-config``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 1,008
   * - cells_removed
     - 140
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 1,286

Masks
-----

``make eco-masks`` compares the GDS with the 1.0 start's, layer by layer::

    instances added: 1029 cells, 2544 fillers, 11655 vias
    instances removed: 139 cells, 6304 fillers, 3517 vias
    mask_changes: unchanged: M4 label, M4 pin, M5 label, M5 pin, M6 label, M6 pin, M7 label, M7 pin, M8 drawing, M8 label, M8 pin, M9 drawing, M9 label, M9 pin, 235/0

Every base layer (well, fin, gate, active, implants, threshold layers,
local interconnect, V0 and M1) holds new shapes, from the new cells and
the fill laid again, and so do M2 to M7 and V1 to V6 from the new
wiring. M8 and M9 and every pin shape are unchanged.

The DEF holds 1,030 new cells (451 gates and 40 registers of the patch,
484 spare and tie cells, 55 cells from the repairs) and lacks 140. The frozen
check's 1,008 is 22 fewer, the number of TIEHI cells, which connect to
nothing; that it leaves out unconnected cells is read from the counts,
not from the command. The GDS count of 1,029 added and 139 removed is one
fewer each because one new OA332x1 stands exactly where a removed one
stood.

Not run
-------

The ECO was not compared with a layout of the new RTL from scratch. The
clock leaves' figures before the ECO were not reported.
