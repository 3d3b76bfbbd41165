Window macro clocks
===================

In the RTL the two window macros (``u_moments.u_window.u_macro`` and
``u_pilot_sums.u_window.u_macro``) are clocked by the estimator's gated
clock, the output of ``u_est_gate.u_icg``, and the four delay-buffer banks
by the free ``core_clk``. The clock tree script took all six clock pins off
before the tree and hung each on an early net of the free tree, which put
the window macros on the ungated clock. The first whole sign-off run
failed equivalence on exactly that:

::

    fail macros: 2 of 1086 macro inputs differ from the synthesised netlist:
         u_pilot_sums.u_window.u_macro/clk, u_moments.u_window.u_macro/clk

Change
------

- Each macro keeps the net that its clock pin came from, and its branch
  is taken only from the tree below that net, through buffers and never
  through a clock gate. The banks stay on the free tree with their
  two-buffer branches as before.
- The gate's output is the only net of the estimator tree that comes
  before the register mean by more than a buffer delay, and the tree
  builder had left it too late. It hung the gate on a leaf net in one
  placement (output at 130 ps at SS against an aim of 130 ps) and kept an
  ICGx2 in another, which took 55 ps from clock to output with the window
  branches on it. The gate is now fed from
  the root net of the free tree, through a buffer beside the root driver
  where it was not already on that net, and gets an ICGx8DC. Of the
  sizes tried it gave the earliest output (105 ps against 131 for ICGx2).
- Each window macro gets one BUFx12f beside its clock pin, driven by the
  gate across the wire. Two buffers, or one beside the gate, left the
  moments macro 28 and 53 ps later than the aim after the tree, against
  18 ps now.
- Delay buffers ahead of the estimator tree would bring its registers
  back to the others where the new feed makes them early. None was needed
  here.

Results
-------

The routed layout of RTL 4599adb with this tree and the new power grid
(flow 90d208b), on extracted wires after the ECO:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion delay (ps)
     - Skew (ps)
     - Bank clock lead (ps)
     - Window clock lead (ps)
   * - core_clk, SS
     - 5,781
     - 166 to 189
     - 22.3
     - 57 to 67
     - 45 and 50
   * - core_clk, FF
     - 5,781
     - 104 to 123
     - 19.7
     - 37 to 45
     - 27 and 32

The window clocks lead the register mean by 45 ps (moments) and 50 ps
(pilots) at SS, short of the 60 ps aim. The gate sits between the two
window macros, 80 um from the root, and the moments macro's clock pin is
a further 70 um away, so its branch has no time for more than one buffer.
The load of the two branch wires on the gate also puts the 1,695
estimator registers 11.6 ps behind the free ones (mean 184.1 against
172.5 ps at SS), which sets the skew. Against their own launching
registers the window macros run 53 and 58 ps early.

Sign-off on this layout (``--only power,ir,equiv,slack,clocks``):

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

Setup slack is +18.4 ps and hold slack +10.0 ps over both modes and all
corners, with a clock skew of 23.1 ps. Hold at the macro inputs at FF is
at least +19.1 ps (bank 2 address) and +20.8 ps at the window macros.
The flow's own figures are +9.6 ps setup at SS and +11.8 ps hold at FF,
with 546 hold buffers after the tree. Global routing ended without
overflow, and the detailed route and the checker after fill report no
violations.

Open
----

The window lead and the skew between the estimator and the free
registers could both improve if the gate stood closer to the root net or
the window clock pins. That needs the gate placed before the tree, which
has not been tried.
