West inputs of release 3.0 and the lane-select copies
=====================================================

Release 3.0 copies the pilot lane select, ``u_ingress.capture_lane``,
since its netlist drives each bit as one level of 67 gates. That register
samples ``in_pilot_lane`` at the port. This record gives the cause of the
loss that the copies brought to the port paths, the change, the two
layout runs and the interface figures of the layout before and after, at
the locked 520 ps and at the 1.125 GHz budget of 578 ps. The layout
before is that of commit 76f951d (signed off in ``signoff-19``), rebuilt
equal to its checksums; the layout after is that of commit 6110fdf, from
its record run (``runs.csv``, rev30-9).

Cause
-----

The flow (``flow/register_copy.tcl``) made each copy a flop on the same
data net as the original. For a register that samples a port, that net is
the output of the port buffer, so the buffer drove three flops, and the
hold repairs padded the copies on the port path: some pads on the port
net ahead of the buffer, some behind it for one copy alone. In the layout
before, ``in_pilot_lane[0]`` reached ``capture_lane[0]`` copy 2 through
two pads, its port buffer (three loads, 7.2 fF) and a pad of that copy's
own::

    578.0   768.8  input external delay
      3.1   771.9  in_pilot_lane[0]
     41.0   812.9  hold9568/Y   (BUFx4)
     40.6   853.5  hold8057/Y   (BUFx4)
     37.6   891.0  input4276/Y  (BUFx2, fanout 3, 7.2 fF)
     52.9   943.9  hold7692/Y   (BUFx4)
            943.9  u_ingress.capture_lane[0]$_DFF_P__copy2/D
    required 915.9: slack -28.1

The lane paths were the worst west inputs at -28.1 ps at 578 ps; the
worst data capture stood at -23.7 ps.

Change
------

A release that sets ``copy_port_buffers`` has each copy of such a
register take the port through a buffer of its own: a buffer of the port
buffer's master on the port net, placed at the port buffer, feeding that
copy's data pin alone. The port net is then kept from the repairs
(dont-touch), so that the hold buffers of each copy go behind its own
buffer. Each path from the port drives and pads one flop, as the other
sample inputs do. The port pin itself carries the three buffer inputs,
which is the one load that the copies still share (2.2 ps of the modelled
driver's delay at SS). Only 3.0 sets ``copy_port_buffers``
(``eco/3.0/flow.tcl``); 5.0 and 6.0 copy the lane select the earlier way
(see below). The copies of the coefficients and of the bank read select
are fed from logic and are unchanged.

Runs
----

Both runs lay 3.0 out with 8 threads from the same netlist and the same
placement up to the copy step; rev30-9 ran again from that step. Figures are from the routed database with the views'
parasitics (``make interfaces-3.0``, ``make interfaces-3.0
SAMPLE_IN_DELAY=578``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (76f951d)
     - Own port buffers, pads on the port net (rev30-8)
     - Own port buffers, port net kept (rev30-9, 6110fdf)
   * - sample input setup at 520 ps, func, SS
     - +29.9
     - +40.4
     - +70.3
   * - sample input setup at 578 ps, func, SS
     - -28.1
     - -17.6
     - +12.3
   * - sample input hold, func and shift, FF
     - +22.8
     - +16.6
     - +11.8
   * - worst lane path at 578 ps
     - -28.1 (``capture_lane[0]`` copy 2)
     - -13.1 (``capture_lane[1]`` copy 1, behind a pad on the port net
       that drove all three port buffers)
     - +23.8 (``capture_lane[1]``)
   * - worst data capture at 578 ps
     - -23.7 (``capture_data[31]``)
     - -17.6 (``capture_data[32]``)
     - +12.3 (``capture_data[0]``)
   * - setup, hold at 800 ps (flow, after the ECO)
     - +13.2, +12.3
     - +9.5, +12.0
     - +12.0, +11.9

In rev30-9 every lane path at 578 ps runs port, its own buffer (fanout
1), one hold buffer of its own (fanout 1), flop:

.. list-table::
   :header-rows: 1

   * - Flop
     - Buffer, hold buffer
     - Setup at 578 ps, SS
     - Hold, FF
   * - ``capture_lane[0]``
     - ``input4276``, ``hold8295``
     - +32.9
     - +29.5
   * - ``capture_lane[0]`` copy 1
     - ``register_copy304_port``, ``hold8291``
     - +31.3
     - +29.0
   * - ``capture_lane[0]`` copy 2
     - ``register_copy305_port``, ``hold8330``
     - +34.8
     - +12.4
   * - ``capture_lane[1]``
     - ``input4277``, ``hold8266``
     - +23.8
     - +24.5
   * - ``capture_lane[1]`` copy 1
     - ``register_copy307_port``, ``hold8275``
     - +30.6
     - +33.3
   * - ``capture_lane[1]`` copy 2
     - ``register_copy308_port``, ``hold8284``
     - +27.3
     - +25.6

The hold figures of this table come from the worst path to each flop at
FF with the 578 ps copy of the constraints (the hold check does not
depend on the maximum input delay).

The worst west input at 578 ps is now a data capture::

    578.0   772.0  input external delay
      2.4   774.5  in_data[0]
     42.1   816.6  input4145/Y  (BUFx2)
     47.8   864.3  hold8246/Y   (BUFx4)
     25.9   890.3  hold9464/Y   (BUFx2)
            890.3  u_ingress.capture_data[0]$_DFF_P_/D
    required 902.6 (capture clock 156.5, uncertainty 27.0, setup 26.9): slack +12.3

The data captures carry two hold buffers here, against four or five in
the layout before, and their hold at FF is +11.8 ps against +22.8. Their
gain comes from this layout's clock tree and hold repairs, not from the
change, which touches only the lane paths; the margin of the data
captures at 578 ps moves with the hold buffers that each layout's repairs
leave (-23.7, -17.6 and +12.3 ps in the three layouts above). The flow
times the sample inputs at the locked 520 ps only.

Interface reports
-----------------

Before, at 520 ps (``make interfaces-3.0`` on the layout of 76f951d)::

    Interface          Ports               func setup SS   func hold FF shift setup SS  shift hold FF
    sample input       in_*                        +29.9          +22.8        +5749.9          +22.8
    sample output      out_*                      +214.6          +39.9        +5774.6          +39.9
    register port in   reg_*, cfg_rst_n          +1937.9          +12.1        +5271.4           +9.6
    register port out  reg_*                     +2139.3          +53.5        +5639.3          +53.5
    scan in            scan_in*                   +243.9          +22.5        +5662.8          +22.5
    scan out           scan_out*                  +203.7          +34.1        +5554.2          +34.1

Before, at 578 ps (the same layout, the report script run with the func
constraints' ``sample_in_delay`` set to 578 in a copy)::

    sample input       in_*                        -28.1          +22.8        +5749.9          +22.8
    (other rows as at 520 ps)

After, at 520 ps (``make interfaces-3.0`` on the layout of 6110fdf)::

    Interface          Ports               func setup SS   func hold FF shift setup SS  shift hold FF
    sample input       in_*                        +70.3          +11.8        +5790.3          +11.8
    sample output      out_*                      +191.2          +54.2        +5751.2          +54.2
    register port in   reg_*, cfg_rst_n          +1940.1          +11.9        +5276.9           +9.7
    register port out  reg_*                     +2142.5          +55.2        +5642.5          +55.2
    scan in            scan_in*                   +261.9          +12.1        +5650.7          +12.1
    scan out           scan_out*                  +199.0          +36.4        +5558.6          +36.4

After, at 578 ps (``make interfaces-3.0 SAMPLE_IN_DELAY=578``)::

    sample input       in_*                        +12.3          +11.8        +5790.3          +11.8
    (other rows as at 520 ps)

Sign-off of the new layout
--------------------------

The record run (``make signoff-3.0 SIGNOFF_ARGS=--record``) gave SIGNOFF
PASS with 29 checks, and all six own checks passed. Against the layout
before: setup +15.2 ps (+17.1), hold +8.1 ps (+9.5), 48.509 mW (48.519),
6,624.5 um2 of cells (6,606.3), 44,849 placed cells (44,945), drop 1.88%
on VSS and 1.70% on VDD (1.88% and 1.94%), SLVT 26.0%, lane-select
copies of at most 23 sinks (3 flops each), bank read-select copies of at
most 28 (5 flops each), mutants 27 of 30 and 18 of 20 with the same
survivors (2, 19, 27, 105, 107). The frozen and floorplan figures are
unchanged: the outline, pins and macros are read from the 2.0 layout.

Other releases
--------------

The flow change runs only where a release sets it, so 1.0, 1.1, 1.2 and
2.0 were rebuilt through it in the working folder with views equal to
their checksums, and the release run ``signoff-20`` rebuilt all eight
equal to them. 5.0 and 6.0 copy the lane select without port buffers of
their own, and are left as they were signed off. In each, the port
buffer of each ``in_pilot_lane`` bit drives the three flops; in 6.0
copy 0 of ``capture_lane[1]`` also carries a hold buffer of its own. The
worst lane paths keep +58.0 ps in 5.0 (``capture_lane[1]`` copy 0, behind
a port buffer with 8.6 fF of load) and +69.1 ps in 6.0 (that copy 0) at
their 578 ps input delay, from their routed databases with the views'
parasitics (5.0 from the build of ``signoff-20``, 6.0 from the working
build).
