First synthesis
===============

The whole RTL at commit f68155b was synthesized with the flow at 183769b
(``make synth``), against the func constraints at the SS corner, with LVT,
RVT and SLVT cells. Flip-flops are plain DFFHQN cells, each with a scan twin,
and every register of the RTL is kept under its own name.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Planned cells
   * - ``u_derotator``
     - 14,800
     - 2,084
     - 2,165
     - 16,000
   * - ``u_solver``
     - 10,843
     - 1,187
     - 1,386
     - 12,000
   * - ``u_moments`` (two Stokes units included)
     - 8,461
     - 1,177
     - 1,157
     - 7,000
   * - ``u_pilot_sums`` (pilot Stokes unit included)
     - 6,414
     - 1,028
     - 876
     - 3,500
   * - ``u_delay_buffer``
     - 2,880
     - 1,485
     - 527
     - 3,000
   * - ``u_regs``
     - 909
     - 292
     - 139
     - 1,500 with the port
   * - ``u_ingress``
     - 549
     - 303
     - 106
     - 1,000
   * - ``u_coeff``
     - 416
     - 128
     - 65
     - 500
   * - ``u_reg_port``
     - 371
     - 106
     - 59
     -
   * - ``u_window_ctrl``
     - 290
     - 73
     - 42
     - 300
   * - synchronizers, clock gates, top-level logic
     - 1,001
     - 4
     - 57
     - small
   * - total
     - 46,934
     - 7,867
     - 6,578
     - 45,000

The six macros add 8,730 um2. At 54% the core is 205.20 x 138.24 um, close
to the planned 203 x 135 um.

Synthesis estimates that the clock is missed by 89 ps, on the window
update (``u_window_ctrl.win_keep`` to ``u_moments.window_sum``) and on the
derotator products fed from ``u_delay_buffer.der_data``. Placement and
repair close both (see the placement record), so the estimate is only a
pointer to the paths that later stages watch.

Open point
----------

The flip-flop count is 12% over the plan. The cfg_clk domain holds 73
flops, so the 16 core_clk chains hold 7,794, which is 488 a chain against
the limit of 440. The delay buffer's valid line (649 flops) and the
derotator's product registers (1,152 flops) are the largest groups.
