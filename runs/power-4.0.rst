Power of release 4.0
====================

Release 4.0 keeps the delay buffer's rows in two 256 x 256 macros instead
of four 256 x 128 banks. Each macro's clock is gated by its own enable, as
in 2.0, and each now sees an edge at half the cycles, writes on even edges
and reads on odd ones, so the buffer's macros take about half the clock
events of 2.0's four banks.

The sign-off command's power and drop checks do not run on 4.0: the locked
4.0 limits give fixed power for ``fakeram_256x128``, which 4.0 no longer
contains, and the command stops both checks on that entry. Both stand open
in ``tb/pending``. The figures below come from ``make power-check-2.0``
and ``make power-check-4.0`` at commit 38a2371, the project's own check
(``scripts/power_check.tcl``): the routed DEF with its slow SPEF at the
typical corner, the workload activity of each release's sign-off run, and
the fixed power of the limits for each macro. On 2.0 it reads 44.468 mW
where sign-off read 44.321, so it reads about 0.15 mW high. The SRAMs'
figures rest on their typical-only views and are estimates.

Totals
------

.. list-table::
   :header-rows: 1

   * - mW
     - 2.0
     - 4.0
     - Change
   * - Total on the workload
     - 44.468
     - 40.877
     - -3.591
   * - Internal
     - 20.994
     - 17.741
     - -3.253
   * - Switching
     - 10.198
     - 10.108
     - -0.090
   * - Leakage (TT)
     - 0.876
     - 0.628
     - -0.248
   * - Fixed power of the macros
     - 12.400
     - 12.400
     - 0
   * - Sequential cells
     - 10.706
     - 10.349
     - -0.357
   * - Combinational cells
     - 10.788
     - 10.883
     - +0.095
   * - Clock tree
     - 3.696
     - 3.611
     - -0.085
   * - Macros, from their Liberty
     - 6.880
     - 3.635
     - -3.245

The goal of 4.0 is 42.3 mW. The own check gives 40.877 mW, 1.4 mW under
it, and 40.7 after its offset on 2.0.

By macro
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Release
     - Power (mW, fixed included)
     - Clock events a cycle
   * - ``u_delay_buffer.g_bank[0..3].u_sram.u_macro`` (256 x 128), each
     - 2.0
     - 4.116 (2.5 fixed)
     - 0.484
   * - ``u_delay_buffer.g_bank[0..1].u_sram.u_macro`` (256 x 256), each
     - 4.0
     - 6.608 (5.0 fixed)
     - 0.484
   * - ``u_moments.u_window.u_macro``
     - both
     - 1.409 (1.2 fixed)
     - 0.026
   * - ``u_pilot_sums.u_window.u_macro``
     - both
     - 1.409 (1.2 fixed)
     - 0.026

The delay buffer's macros take 1.94 clock events a cycle in 2.0 and 0.97
in 4.0. Each edge costs the same clk-pin energy in both macros' views, so
their power from the Liberty falls from 6.46 to 3.22 mW. A macro is
enabled at 0.5 of the cycles while the stream is valid; the workload's
gaps and its start bring that to 0.484.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit (mW, cells and macros from their Liberty)
     - 2.0
     - 4.0
   * - ``u_delay_buffer``
     - 10.020
     - 6.214
   * - ``u_derotator``
     - 5.883
     - 5.838
   * - Top (clock tree, port and repair buffers)
     - 5.399
     - 5.709
   * - ``u_moments``
     - 3.643
     - 3.602
   * - ``u_solver``
     - 3.000
     - 2.987
   * - ``u_pilot_sums``
     - 2.002
     - 1.968
   * - ``u_ingress``
     - 0.852
     - 0.882
   * - ``u_coeff``
     - 0.621
     - 0.641
   * - ``u_regs``
     - 0.388
     - 0.387
   * - others (``u_window_ctrl``, ``u_reg_port``, ``u_clip_count``,
       clock gates, reset synchronizers)
     - 0.262
     - 0.250

Besides its macros, the buffer holds 640 data flops against 768, and the
first-row and capture registers load at every second edge behind gates of
their own, so its cells draw 2.99 mW against 3.56. The top's figure, 0.3
mW more, holds the clock tree, the port and repair buffers and the copies
of the buffer's two selects (38 flops in all); it was not split further.

Drop
----

.. list-table::
   :header-rows: 1

   * - Static drop (mV, % of 0.70 V)
     - 2.0 own check
     - 2.0 sign-off
     - 4.0 own check
   * - VDD
     - 9.86 (1.41%)
     - 1.58%
     - 10.58 (1.51%)
   * - VSS
     - 10.69 (1.53%)
     - 1.75%
     - 8.79 (1.26%)

The own check reads 0.2 points below sign-off on 2.0, so 4.0 stands near
1.7% on VDD against the bar of 3%.

Not run
-------

- The sign-off power and drop checks of 4.0, as above.
- The breakdown by register and by Vt of ``runs/power-2.0.rst``, whose
  script reads the sign-off power run's tables.
- ``make power-check-4.0`` was seen to fail once, with a limit of 40.0 mW
  given on the command line (``power 40.877 mW over 40.0 mW MISS``).
