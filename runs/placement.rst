First placement
===============

The RTL at commit f68155b was taken through the flow at 183769b to detailed
placement (``make place``). Timing is at the SS corner with ideal clocks,
placement parasitics, 5% derates (10% on the macros, which have a typical
view only), the specified uncertainties and the scan cells in place.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Note
   * - floorplan
     - -87.4
     - synthesized netlist, no wires
   * - scan swap
     - -100.7
     - 7,867 DFFHQN replaced by their SDFH twins
   * - global placement
     - -32.3
     - timing driven, with its own buffering
   * - scan stitching
     - -46.2
     - 17 chains added as loads on the flop outputs
   * - placement
     - +5.7
     - port buffers, scan_en tree, repair, detailed placement

At the end TNS is 0, the worst hold slack under ideal clocks is +17.0 ps,
and the design holds 49,878 cells on 7,377 um2, taps aside. With taps and
macros the core is 57.5% full. SLVT cells are 11.5% of the total.

Worst paths by unit
-------------------

.. list-table::
   :header-rows: 1

   * - Endpoint unit
     - Slack (ps)
     - Path
   * - ``u_pilot_sums``
     - 5.7
     - window macro ``rd_out[84]`` to ``change[4][18]``
   * - ``u_derotator``
     - 11.1
     - ``u_delay_buffer.der_data[81]`` to ``g_lane[2].product[2][16]``
   * - ``u_moments``
     - 13.8
     - ``u_ingress.buf_data[10]`` to ``g_lane[0].u_stokes.xq_yq[14]``
   * - ``u_solver``
     - 13.9
     - ``u_jones.engine_vectoring`` to ``u_jones.u_cordic.y[9]``
   * - ``u_window_ctrl``
     - 124.0
     - ``u_core_reset.stable`` to ``fill[1]``

The pilot window path reads the macro output straight into an adder:

::

    u_pilot_sums.u_window.u_macro/rd_out[84] (fakeram7_64x256)   239.8
    u_pilot_sums._08602_/SN (FAx1_ASAP7_75t_SL)                  726.6
    u_pilot_sums.change[4][18]$_DFFE_PP_/D                       822.8
    slack (MET)                                                    5.7

The macro's clock-to-output is 240 ps with its derate, so this path has the
least margin for the clock tree. The early SRAM clock of the plan gives it
about 60 ps back.

Checks
------

``make ci-place`` passes the constraint checks of both modes and the
floorplan check, and fails the placement check on the chain length only:

::

    FAIL: chain 0 holds 487 flops, over 440
    ...
    check_floorplan: chain 16 holds 73 flops of cfg_clk
    check_floorplan: 7867 of 7867 scan flops in chains

The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc (12 exceptions, 33,732 timed endpoints).

To see the floorplan check fail, the ``in_valid`` pin of the floorplan DEF
was moved to the east edge in a scratch copy; the check stopped with
``FAIL: port in_valid is not on the left edge``.

Not yet checked
---------------

Clock tree, routing, hold at the fast corner and the shift-mode hold of
the chains come with the later stages. The chain length stays over its
limit until the flip-flop count comes down (see the synthesis record).
