Coefficient register copies
===========================

Each of the 40 coefficient register bits (``u_coeff.coef_a``,
``u_coeff.coef_b``) drove 181 to 260 sinks from one flop in the
solver's corner, through a tree of buffers and inverters. The limit is 32
sinks a copy. A new stage between global placement and scan stitching
(``flow/register_copy.tcl``) now copies these registers on the placed
design. The run below is the flow of commit 3f6fdd3 with that stage added,
on the same RTL. The stage (commit 0379f2b) was taken out of the flow
again, because the placed netlist with copies gets no answer from the
equivalence proof that CI runs, and CI fails on that.

Method
------

- Sinks are counted as the own layout check counts them: through buffers
  and inverters to the first other gate.
- The sinks of a register are halved along the longer side of their box
  until no group holds more than 28. Each group gets a flop of the
  original's master on the same D, clock and scan enable, placed at the
  centre of its sinks. The group nearest the original stays on it.
- Sinks that were inverted get one inverter per group, since the scan
  flops have QN alone. The old buffer tree goes, and placement repair
  buffers the new nets.
- Copies are named after the original with ``_copyN``, so they pair with
  the RTL register by name prefix. They are scan flops, and the stitching
  that follows puts them into the chains by location.
- The lane selects (``u_ingress.capture_lane``,
  ``u_delay_buffer.read_select``) drive 3 to 5 sinks and are left alone.

The router's own register copying (``-copy_registers any`` in setup
repair on the stitched placement) made no copy of these registers, since
it copies only late registers and has no bound on the sinks, so it was
not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eco-1)
     - After
   * - Flops of the 40 coefficient bits
     - 40
     - 317 (277 copies)
   * - Sinks per copy, worst
     - 260
     - 29
   * - Core chain length
     - 361 to 362
     - 378 to 379
   * - Setup WNS at SS, placement
     - +24.3 ps
     - +13.4 ps
   * - Setup WNS at SS, clock tree
     - +17.6 ps
     - +15.2 ps
   * - Setup WNS at SS, global route
     - +9.1 ps
     - +9.6 ps
   * - Setup WNS at SS, after the ECO
     - +15.6 ps
     - +13.9 ps
   * - Hold at FF, after the ECO
     - +12.1 ps
     - +12.2 ps
   * - Router and checker violations
     - 0
     - 0
   * - Cells besides fillers and taps
     - 44,342
     - 44,560
   * - Area with macros
     - 15,291 um2
     - 15,359 um2

Right after copying, on placement estimates and before repair, the worst
path from the copies was -98.9 ps, against -14.5 ps from the single
registers, because the copies and their inverters drive unbuffered nets.
Placement repair took it back to a met placement. The layout check on the
final DEF finds between 7 and 10 flops a bit and 26 to 29 sinks for each
of them, the scan input of the next flop in its chain included. The scan
shift check passes on all 17 chains of the final netlist.

Not yet checked
---------------

Equivalence of the copied netlist was not proved. The proof of the placed
netlist against the RTL, as CI runs it, ended without an answer at its
600 s budget: it found no difference, but paired none of the 277 copies
and asked for the core reset to be named, since without it a copy may
power up apart from its original. Ad hoc runs against the synthesized
netlist, in settled and in reset mode, took every copy as merged with its
original and also ended without an answer. Naming the core reset in the
proof's job (held 8 cycles) did not help within the budget either. The
copies can go back into the flow once the proof pairs them, for example
with hints that name each copy's original.
The same checker on the final netlists, with and without the copies, finds
that the two window macros are clocked from an ungated branch of the
core clock instead of the estimator's gated clock. This comes from the
choice of tree nets for the SRAM clock branches in the clock tree stage,
not from the copies. Sign-off was not run.
