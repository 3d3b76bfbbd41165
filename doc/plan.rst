Curassow-PDM specification
==========================

Curassow-PDM is the polarization demultiplexer of one 4.5 GBd digital
subcarrier. It takes four dual-polarization samples per cycle of
``core_clk`` (1.125 GHz), estimates the polarization rotation in Stokes
space once per 64-cycle sub-block, and applies the inverse 2x2 Jones matrix
to the same samples after a fixed delay. The die holds 16 copies, one per
subcarrier. The block is a flat ASAP7 hard macro with six SRAM macros.

The method is the pilot-aided normal recovery of "Side Effect of Normal
Vector Recovery based Polarization Demultiplexing in Stokes Space and the
Countermeasure" (sections "Principle of proposed method" and "Experimental
results and discussion"). A blind plane fit gives the normal of the Stokes
plane of the signal. The DP-QPSK pilots then fix the sign of the normal and
the residual retarder, which downstream carrier recovery cannot absorb. The
pilot categories sit at [0, 1, 0], [0, 0, 1], [0, -1, 0] and [0, 0, -1] at
the transmitter, with the normal at [1, 0, 0], as in "Polarization Change
Monitor Based on Geometrical Analysis in Stokes Space" (section "Principle
of proposed monitor").

The reference model in ``model/`` is the executable form of this
specification. The RTL matches it bit for bit, solver included.

Normal operation
----------------

Every cycle the block captures four samples (lanes 0 to 3) and, with
``in_valid``, one optional pilot strobe. The estimator lanes (lanes 0 to
``ESTIMATOR_LANES`` - 1, planned 2) feed the second-moment matrix of their
Stokes vectors. The pilot lane feeds per-category pilot sums. Both are
summed per sub-block and over a sliding window of 4 to 64 sub-blocks
(default 16).

When sub-block *k* closes, the solver finds the normal of the Stokes plane
of the window ending with *k*, fixes its sign and the residual retarder
from the pilot sums, and builds the Jones matrix M_k. M_k is applied to
every sample of sub-block *k* - 7, which starts at the centre of a
16-sub-block window. The samples wait in a delay buffer of four SRAM
macros until their matrix is ready.

Sub-block *k* holds the samples of port cycles 64k to 64k+63, counted from
the release of the core reset (port cycle 0 is defined in the interface
specification). Sub-blocks follow the cycle count, whether samples are
valid or not.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - 889 ps (1.125 GHz); 800 ps (1.25 GHz) in release 3.0
     - 27 ps, 8 ps
     - sample path, estimator, solver, register file
   * - ``cfg_clk``
     - 5 ns (200 MHz), asynchronous to ``core_clk``
     - 150 ps, 8 ps
     - register port handshake

In functional mode both clocks run without stopping.

Setup is signed off at SS, 0.63 V, 100 C; hold also at FF. The modes are
``func`` and ``shift`` (scan shift, both clocks at 10 ns).

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the
pins. Each feeds only a two-flop synchronizer (``pdm_reset_sync``), whose
output is a synchronous reset, since no ASAP7 scan flip-flop has an
asynchronous reset. With ``scan_mode`` high the pin reaches the domain
directly.

- ``core_rst_n`` alone resets every ``core_clk`` flop that has a reset,
  including the register file. Samples presented during the reset are
  dropped. A register request waits and is acknowledged only after the
  core has left reset.
- ``cfg_rst_n`` alone returns the ``cfg_clk`` side of the handshake to idle.
  The sample path runs on. The port accepts no new request until the core
  side of the old handshake has returned to idle.
- ``core_rst_n`` must stay low for at least 8 cycles of ``cfg_clk``
  (40 ns, which also covers the 8 ``core_clk`` cycles that the gated flops
  need). Shorter, a read that the core acknowledged just before the reset
  can be served a second time while its data is being copied to
  ``cfg_clk``.
- ``cfg_rst_n`` must stay low for at least 8 cycles of ``cfg_clk``.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``pdm_ingress``
     - capture flops at the west pins, pilot strobe acceptance, write-data
       pipeline to the buffer, taps to the Stokes units
   * - ``pdm_delay_buffer``
     - four ``pdm_sram_256x128``, bank interleave, read capture at the macro
       pins, bank-read mux, valid delay line
   * - ``pdm_stokes``
     - exact Stokes vector of one lane; one per estimator lane and one for
       the pilot lane behind a 4:1 lane-select mux
   * - ``pdm_moments``
     - products of the truncated vectors, six sub-block sums, sliding window
       in one ``pdm_sram_64x256``
   * - ``pdm_pilot_sums``
     - per-category sub-block sums of exact pilot vectors, sliding window in
       the second ``pdm_sram_64x256``
   * - ``pdm_window_ctrl``
     - sub-block counter, window length, fill count, slot addresses,
       restart, solve start
   * - ``pdm_solver``
     - scaling, power iteration, sign, turn, retarder angle, Jones matrix,
       sign continuity
   * - ``pdm_coeff``
     - matrix in use (solver, override, or held by freeze), switch at the
       output sub-block boundary
   * - ``pdm_derotator``
     - four lanes of 2x2 complex multiply, round half up, saturate
   * - ``pdm_reg_port``, ``pdm_regs``
     - ``cfg_clk`` handshake, ``core_clk`` register file and readback
       snapshot
   * - ``pdm_clip_count``
     - count of clipped output samples, stops at all ones, cleared by
       CLIP_CONTROL
   * - wrappers
     - ``pdm_sync``, ``pdm_reset_sync``, ``pdm_clock_gate``,
       ``pdm_sram_256x128`` (fakeram_256x128), ``pdm_sram_64x256``
       (fakeram7_64x256)

Number formats
--------------

Samples
  Lane *l* of ``in_data`` is ``in_data[32l+31:32l]`` = {y_q, y_i, x_q, x_i},
  each 8-bit two's complement. x = x_i + j x_q, y = y_i + j y_q.

Exact Stokes vector (18-bit signed each)
  s1 = x_i^2 + x_q^2 - y_i^2 - y_q^2,
  s2 = 2 (x_i y_i + x_q y_q),
  s3 = 2 (x_i y_q - x_q y_i).
  This is the Pauli convention s_k = v^H sigma_k v with v = [x, y],
  sigma_1 = diag(1, -1), sigma_2 = [[0, 1], [1, 0]],
  sigma_3 = [[0, -j], [j, 0]]. The ranges are [-32768, 32768] for s1 and
  [-65024, 65536] for s2 and s3.

Truncated Stokes vector (10-bit signed each)
  t_k = s_k >>> 8, an arithmetic shift (floor). Range [-254, 256].

Moment products and sums
  The six terms t1 t1, t2 t2, t3 t3, t1 t2, t1 t3, t2 t3 of every valid
  sample of every estimator lane. A sub-block partial is 27-bit signed per
  term (162 of the 256 bits of a moments word, term order as listed, term 0
  in the low bits). A window sum is 33-bit signed per term.

Pilot sums
  One accepted pilot adds its exact Stokes vector to the partial of its
  category. A partial component is 21-bit signed (8 pilots at most); the
  twelve (category 0 to 3, each s1, s2, s3) fill 252 bits of a pilots word,
  category 0 s1 in the low bits. A window sum component is 27-bit signed.

Normal vector
  Three 16-bit signed components, kept so that the largest magnitude lies
  in [2^13, 2^14]. After reset the normal is [8192, 0, 0].

Angles
  16-bit binary angles: the full circle is 2^16, so pi is 32768 and pi/2
  is 16384. Sums and differences wrap modulo 2^16 and read as signed.

Jones coefficients
  a and b are complex, 10-bit signed per part with 8 fraction bits, so 1.0
  is 256. After reset a = 256, b = 0 (the identity).

Estimator
---------

Pilot acceptance
  A strobe is ``in_pilot`` high in a cycle with ``in_valid`` high. A
  strobe in cycle t is accepted when t - t_a >= 8, where t_a is the cycle
  of the last accepted strobe (the first strobe after reset is accepted).
  Otherwise it is ignored and counted in STATUS. Acceptance runs whether
  or not the estimator is frozen. The lane ``in_pilot_lane`` selects the
  sample, and ``in_pilot_cat`` the category.

Sub-block partials
  Only samples with ``in_valid`` high contribute. The partial of sub-block
  *k* closes with port cycle 64k+63.

Window
  The window length W (4 to 64 sub-blocks) comes from CONTROL. The partial
  of sub-block *k* is written to slot k mod 64 of each window macro. The
  fill count F is the number of sub-blocks in the window. When sub-block
  *k* closes, the window sums add its partial, and subtract the partial of
  sub-block *k* - W (read ahead from slot (k - W) mod 64) when F = W
  before the update. F then becomes min(F + 1, W).

Restart
  A write in sub-block m that changes the window length, or that clears
  freeze, restarts the window with sub-block m + 1 as its first
  sub-block. Sub-block m closes under the old setting: after a length
  change it enters the old window, and solve m runs and is applied; the
  sub-block in which freeze clears is frozen and adds nothing. F keeps its
  value until sub-block m + 1 closes and then becomes 1. While frozen the
  window is held empty.

Solve start
  When sub-block *k* closes with F >= 4 and the block is not frozen, solve
  *k* starts on the window sums of that window. With F < 4 no solve
  starts.

Solver
------

The solver works on the six window moment sums c11, c22, c33, c12, c13,
c23 and the twelve window pilot sums P_c = [P_c1, P_c2, P_c3] for
categories c = 0 to 3. Every step below is exact integer arithmetic.
``>>>`` is an arithmetic right shift (floor), ``<<`` a left shift.

1. Scaling. T = c11 + c22 + c33. If T = 0 the solve is degenerate. Else
   e = max(0, bitlength(T) - 15), and the shifted matrix B = T I - C is
   formed at full width and shifted:
   B11 = (c22 + c33) >>> e, B22 = (c11 + c33) >>> e,
   B33 = (c11 + c22) >>> e, B12 = (-c12) >>> e, B13 = (-c13) >>> e,
   B23 = (-c23) >>> e. Every entry fits 16-bit signed. The normal is the
   eigenvector of the smallest eigenvalue of C, which is the largest of B.
   Each product with B grows the part of a vector along the normal
   against every other part by the ratio of their eigenvalues, so the
   iteration converges to the normal from any start that has a part
   along it, when that eigenvalue is distinct.

2. Normalization, used in several steps. For a vector w, let L be the
   position of the highest set bit of ``|w1| OR |w2| OR |w3|``. With s = L - 13,
   norm(w)_i = w_i >>> s for s >= 0 and w_i << -s for s < 0. A zero vector
   stays zero. The result is 16-bit signed with its largest magnitude in
   [2^13, 2^14].

3. Iterations. The start v is the warm-start normal with 16 added to one
   component: n3, n2 and n1 in turn, by the count of solves started since
   the core reset (the first adds it to n3). From it, eight times
   v = norm(B v), where (B v)_i = sum_j B_ij v_j. If any iterate is zero
   the solve is degenerate.

   A warm start alone can stand at right angles to the normal, for
   example the reset normal for a signal with s3 = 0 everywhere, and the
   iteration would never leave it. The normal has a component on at least
   one axis, so among any three solves in a row one starts with a part
   along it. Against a warm start at the normal, the added part off the
   normal (at most 16 against at least 2^13) shrinks by (l2 / l1)^8 in
   the iterations, where l1 and l2 are the two largest eigenvalues of B:
   to 1/16 of a unit for clean DP-QPSK (l2 / l1 = 1/2) and to 0.6 of a
   unit for clean 16-QAM (l2 / l1 = 264/400). Noise raises the ratio.

4. Sign. u = norm(P_0 - P_2) and w = norm(P_1 - P_3). g = v . (u x w). If
   g < 0 the normal is negated, n = -v; otherwise n = v. With a category
   pair missing g is 0 and the sign is kept, since the warm start carried
   it. n becomes the warm-start normal of the next solve (see the timing
   schedule).

5. Turn. The turn flag is f = (n1 < 0). With f set, the signal is first
   turned by 180 degrees about S2 with the Jones matrix [[0, j], [j, 0]]
   (a = 0, b = j), which maps a Stokes vector [s1, s2, s3] to
   [-s1, s2, -s3]. So n' = [-n1, n2, -n3] and u' = [-u1, u2, -u3]. With f
   clear, n' = n and u' = u. Now n'1 >= 0, and the half-angle construction
   below never meets n' = [-1, 0, 0], where it would divide by zero.

6. Normal angles, by CORDIC (defined below), with K the CORDIC gain and
   KC = 26981 (K 2^14 rounded):

   - (psi, r) = vec(n'2, n'3); psi is the azimuth of the normal in the
     S2-S3 plane.
   - (theta, -) = vec((n'1 KC) >>> 14, r); theta in [0, pi/2] is the angle
     from S1.

7. Retarder angle. The rotation that takes the normal to [1, 0, 0] is
   Rx(psi) Rz(-theta) Rx(-psi), with Rx a rotation about S1 and Rz about
   S3. It is applied to u' and the angle of the result in the S2-S3 plane
   is the residual retarder:

   - (x1, y1) = rot(u'2, u'3, -psi)
   - (x2, y2) = rot((u'1 KC) >>> 14, x1, -theta)
   - (phi, -) = vec(y2, (y1 KC) >>> 14)
   - delta = phi + psi

   The constant multiplications keep the CORDIC gains of the components
   equal. If u is zero (for example with categories 0 and 2 both missing) and f equals the
   previous result's turn flag, delta is the previous result's. If u is
   zero and f differs, the solve is degenerate: the correct angle jumps by
   180 degrees when the turn changes, so the old angle would put S2 and S3
   upside down.

8. Jones matrix. With X0 = 24167 (2^16 / K^2 rounded):

   - (c, s) = rot(X0, 0, theta >>> 1)
   - A = rot(c, 0, delta >>> 1), about 2^16 cos(theta/2) e^{j delta/2}
   - B = rot(s, 0, (delta >>> 1) - psi), about
     2^16 sin(theta/2) e^{j(delta/2 - psi)}

   Each part is rounded half up, q(x) = (x + 128) >>> 8. No part of A or B
   reaches 2^16 + 128 in magnitude, so q(x) fits 10 bits without
   saturation.
   Without the turn a = q(A), b = q(B). With it the matrix is
   R U [[0, j], [j, 0]], so a = j q(B) and b = j q(A), where j (p + jq) =
   -q + jp. The matrix [[a, b], [-b*, a*]] takes the normal to [1, 0, 0]
   and category 0 of the pilots to [0, 1, 0].

9. Sign continuity. A rotation in Stokes space has two Jones matrices, M
   and -M. If Re(a a_p* + b b_p*) < 0, where a_p and b_p are the previous
   result's coefficients, a and b are negated. Otherwise a wrap of the
   retarder angle from +180 to -180 degrees would step the phase of both
   polarizations by 180 degrees, a cycle slip downstream.

The previous result of steps 7 and 9 is the last non-degenerate solve that
finished step 9 before a freeze, even one that the freeze then cancelled.

A degenerate solve keeps the previous normal, angle, turn flag and matrix,
and counts in STATUS. The warm-start normal is still updated in step 4 when
the iterations produced a non-zero normal.

CORDIC
  Data words are 20-bit signed (no operand reaches 2^18), angles 16-bit as above, with 14
  micro-rotations i = 0 to 13 and the table
  ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
  (atan(2^-i) in binary angle units, rounded).

  vec(x, y) returns (z, x) after: if x < 0 and y >= 0, (x, y) = (y, -x)
  and z = 16384; if x < 0 and y < 0, (x, y) = (-y, x) and z = -16384;
  else z = 0. Then for each i, with d = +1 if y >= 0 else -1:
  x, y, z = x + d (y >>> i), y - d (x >>> i), z + d ATAN[i].

  rot(x, y, z) returns (x, y) after: if z > 16384, (x, y) = (-y, x) and
  z = z - 16384; if z < -16384, (x, y) = (y, -x) and z = z + 16384. Then for
  each i, with d = +1 if z >= 0 else -1:
  x, y, z = x - d (y >>> i), y + d (x >>> i), z - d ATAN[i].

  All updates of one micro-rotation use the old values.

Coefficients and derotator
--------------------------

The matrix in use is the override pair when override is in use, else the
solver matrix in use. Both change only at an output sub-block boundary,
the cycle in which the first sample of a sub-block reaches the derotator.
At the boundary of output sub-block *j*:

- the solver matrix in use becomes M_{j+7} if that solve produced a
  result and freeze has not cancelled it; otherwise it stays;
- the override pair and the override enable in use become the pending
  ones (see the register map).

Freeze holds the solver matrix in use. Override takes priority over
freeze, and disabling override while frozen returns to the held solver
matrix, which is kept in its own register.

For each lane, with a = a_r + j a_i and b = b_r + j b_i:

- x' = a x + b y and y' = -b* x + a* y;
- each real part is a sum of four 10 x 8-bit products, rounded as
  (p + 128) >>> 8 and saturated to [-128, 127].

``out_data`` is zero whenever ``out_valid`` is low.

Clip count
~~~~~~~~~~

The system's gain control reads how often the derotator clips. A lane's
output sample is clipped when at least one of its four rounded sums lies
outside [-128, 127], so that saturation changed it; a sum of exactly -128
or 127 is not clipped. The derotator keeps one clip flag a lane beside
each part value and passes the flags, qualified by the output valid, with
the samples to ``out_data``. ``pdm_clip_count`` adds the flags of each
cycle, 0 to 4, to a count of ``CLIP_WIDTH`` = 32 bits that stops at all
ones. The count changes at the edge that loads ``out_data``, so in the
cycle in which a sample is on ``out_data`` the count includes it. At that
edge the count becomes

    min(2^32 - 1, (clear ? 0 : count) + flags of the samples loaded)

where clear is the CLIP_CONTROL write in the cycle that this edge ends.
The count is one register in ``core_clk``: a read copies it into the read
data flops in one cycle, which then cross to ``cfg_clk`` as all read data
does, so no read mixes two cycles. Core reset clears it; freeze and
override do not act on it. The register map gives the addresses
(CLIP_COUNT 0x0034, CLIP_CONTROL 0x0038, clear [0], READ_CLEAR [1]).

Release 1.2 adds read-and-clear. READ_CLEAR is a core_clk register in
``pdm_regs``, written from CLIP_CONTROL bit [1] and cleared by core reset.
The clear above becomes

    clear = (CLIP_CONTROL write with bit [0]) or (READ_CLEAR and a read of CLIP_COUNT)

in the cycle in which the read data flops take the count, so a read
returns the count of its cycle and the next read starts from the samples
of the following cycle. Gain control that reads with READ_CLEAR set loses
no clipped sample and counts none twice; with read-then-clear, every clip
between the read's cycle and the clear's cycle, two ``cfg_clk`` transfers
later, was lost.

Timing schedule
---------------

Cycle numbers count ``core_clk`` cycles on the port-cycle scale, so cycle
*t* is the cycle in which port cycle *t* is captured.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last sample of sub-block *k* at the port
     - 64k + 63
   * - warm-start normal of solve *k* written
     - 64k + 63 + 70
   * - solve *k* handed to the coefficient unit
     - between 64k + 63 + 76 and 64k + 63 + 137
   * - first use of M_k by the derotator (boundary of output sub-block
       *k* - 7)
     - 64k + 63 + 140
   * - sample of port cycle *t* leaves on ``out_data``
     - t + 655

The matrix latency T_m, from the last sample of sub-block *k* to the first
cycle in which the derotator multiplies with M_k, is 140 cycles (limit
160). The derotator multiplies 4 cycles before the output flops, so the
samples reach it L_d = 511 + T_m = 651 cycles after the port and leave
after L = 655 cycles (limit 780).

The solver budget, counted from the last sample of sub-block *k*:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - capture, Stokes, truncation, products, sub-block sum closes
     - 8
   * - window update (oldest partial read ahead)
     - 4
   * - scaling
     - 3
   * - 8 iterations of 6 cycles
     - 48
   * - sign, warm-start write
     - 7
   * - turn, normal angles, retarder angle, Jones matrix, continuity
     - up to 67
   * - hand-off margin to the boundary
     - 3 or more

The iterations of one solve end within 64 cycles, because the next window
closes then. The later steps of solve *k* overlap the iterations of solve
*k* + 1. The normal, angle, turn flag and matrix of one solve travel
together and load the result registers in one cycle, at the hand-off.

Modes and special cases
-----------------------

Window change
  A write of a new window length in sub-block m restarts the window at the
  next sub-block boundary. Solves up to solve m run and are applied. The
  restarted window yields solves again from solve m + 4, when it holds 4
  sub-blocks, and until then the matrix in use stays.

Freeze
  Setting freeze holds the solver matrix in use and gates the estimator and
  solver clocks. Every solve that has not reached its boundary (started,
  in flight or handed off) is cancelled, and the open partials are
  cleared, so nothing computed before the freeze reaches the derotator. A
  cancelled solve does not write the warm-start normal if it had not done
  so before the freeze. Clearing freeze restarts the window, and the first
  new matrix comes from the restarted window once it holds 4 sub-blocks.

Override
  With override enabled the derotator uses the pending override pair. A
  write to CONTROL or OVERRIDE_B copies OVERRIDE_A, OVERRIDE_B and the
  override enable into the pending set, and only the pending set moves
  into use, at the first output sub-block boundary after that write. A
  later write to OVERRIDE_A never mixes into a pair already committed. The
  solver keeps running, so readback still shows its results.

Degenerate cases
  A zero moment matrix or a zero iterate keeps the previous result and
  counts a degenerate solve. A zero pilot difference keeps the sign, or
  the retarder angle, as described in the solver steps.

After reset
  The normal is [8192, 0, 0], the matrix the identity, and ``out_valid`` is
  low until the first sample has crossed the pipeline.

Timing of register writes
  A register write reaches the core at some cycle *c*. Restarts take
  effect at sub-block floor(c / 64) + 1, freeze cancels the solves whose
  boundary lies after *c*, and override changes take effect at the first
  output boundary after *c*. The events of the schedule fall at phases 5,
  11 and about 14 of a sub-block (c mod 64), so a write that reaches the
  core at a phase from 16 to 55 has one defined outcome.

Delay buffer
------------

The buffer writes the four samples of cycle *t* into bank t mod 4 at
address (t / 4) mod 256. A read of the word written D_b cycles earlier is
in bank (t - D_b) mod 4, so each bank sees one write and one read every
four cycles and never both in one cycle, provided D_b mod 4 is not 0. The
four banks hold 1,024 cycles. ``in_valid`` travels in a flip-flop delay
line, since the 128-bit words fill the macros.

The SRAM clock pins run about 60 ps ahead of the registers. Their inputs
need 63 ps of hold (50 ps from the macro view, its 10% typical-view
derate, and 8 ps of uncertainty), which would otherwise take about a
thousand hold buffers in the channels. The read path gains the lead, and
the write setup gives it up, which the write registers beside the pins can
afford.

The two window macros stay on the estimator's gated clock, so their
branches start below that gate, and the gate's own delay leaves room for
one buffer beside each macro. Their aim is a lead of at least 40 ps at SS
instead of 60. Hold at their inputs at FF is what limits a smaller lead,
and the read paths, which gain the lead, keep their setup slack. The
routed layout of the 1.5:1 outline has the following figures (``make
interfaces``).

.. list-table::
   :header-rows: 1

   * - Window macro
     - Lead at SS (ps)
     - Lead at FF (ps)
     - Read path setup at SS (ps)
     - Input hold at FF (ps)
   * - moments
     - 43.3
     - 26.2
     - +45.5
     - +21.2
   * - pilots
     - 48.6
     - 31.4
     - +116.2
     - +20.6

In release 2.0 each SRAM's own clock gate takes the place of the last
buffer of its branch, beside the clock pin, and the window gates hang
directly on the estimator gate's output. Its routed layout gives the
moments macro a lead of 43.9 ps at SS and 26.5 ps at FF, with +91.2 ps of
read setup and +27.2 ps of input hold, and the pilots macro 52.4 and
35.3 ps, +85.9 and +25.3 ps (``make interfaces-2.0``).

Clock gates and scan
--------------------

One ``pdm_clock_gate`` serves the estimator (Stokes units and the two
accumulators), and a second serves the solver. Their test enable is
``scan_en``. Both are open while the core reset is asserted, so the
synchronous reset reaches every gated flop. Which edges each gated clock
passes is part of the specification, not only of the power, and the table
below gives it for ``scan_en`` low. An edge "of cycle c" is the
``core_clk`` edge that ends cycle c.

The estimator's clock keeps running through gaps in the traffic, because
its pipelines and sub-block sums advance in every cycle. It stops only
when frozen. The solver's
clock runs from a solve's start to its hand-off. With steady traffic and a
full window, solve *k* + 1 starts before solve *k* is handed off, so the
solver clock then runs in every cycle.

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Passes the edge of cycle c when
     - Stopped
   * - ``est_clk`` (``u_est_gate``)
     - the core reset is asserted in c, freeze is clear in c, or c is the
       first frozen cycle
     - from the edge of the second frozen cycle to the edge of the last
       frozen cycle
   * - ``sol_clk`` (``u_sol_gate``)
     - the core reset is asserted in c, a solve starts in c (phase 11 of
       the sub-block), or a started solve is not cancelled before c and
       is handed off in c - 1 or later (the hand-off pulse keeps the gate
       open for one cycle after the hand-off)
     - after reset until the first solve starts (the window holds 4
       sub-blocks), from the second frozen cycle on, and after freeze
       clears or the window restarts until the restarted window holds 4
       sub-blocks (solves up to that of the sub-block in which the restart
       write lands still run to their hand-off)

"Frozen" counts the cycles in which the core's freeze bit is set. Freeze
cancels every solve in the solver, so the solver clock passes at most the
edge of the first frozen cycle.

From release 2.0 each SRAM wrapper also gates its macro's clock, with the
macro's enable (``ce_in``) as the gate's enable and ``scan_en`` as its test
enable. The macro's clock pin draws its energy at every edge in the
Liberty, whether the macro is enabled or not, and the macros are enabled
in 2.6 to 48.4% of the workload's cycles (Power breakdown of release 1.2,
in ``runs/power.rst``).

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Passes the edge of cycle c when
   * - a delay-buffer bank's clock (``u_ram_gate``)
     - the bank's enable is set in c: the bank is written or read at that
       edge, which is the case at 2 of every 4 edges after reset
   * - a window macro's clock (``u_ram_gate``)
     - ``est_clk`` passes the edge and the macro's enable is set in c: the
       macro is read at the update or written at the close of a sub-block

A macro's output is used only in the cycle after an edge that read it.
Without the gate it turned unknown after an edge without enable, and with
it the output holds, so no port changes in any cycle.

- All flip-flops become scan flip-flops after the floorplan. Sixteen
  chains on ``core_clk`` of at most 440 flops each, and one chain (16)
  that holds the whole ``cfg_clk`` domain. No chain mixes clocks or ends on
  a synchronizer's first stage. Chains are stitched by location after the
  first global placement.
- The coefficient registers and the lane-select registers (pilot lane
  select, bank-read select) are single registers in the RTL. Copies of at
  most 32 sinks each come from placement-driven register copying and must
  pass equivalence. In release 3.0 each copy of the pilot lane select,
  which samples ``in_pilot_lane``, takes the port through a port buffer of
  its own, so that each path from the port drives one flop.

Floorplan
---------

Starting utilization is the synthesized cell area plus the macro area over
the core area, 54%, in a 1.5:1 rectangle with the long axis west to east.

.. code-block:: text

                       north: core_clk, core_rst_n, scan_*
    +----------+--------+-----------------------------------+------------+
    | ingress  | MOM    | B0 >|ch|< B1     B2 >|ch|< B3     | derotator  |
    | capture  | 64x256 | delay buffer, 4 x 16.7 x 84 um,   | lanes 3..0 |
    | (west    +--------+ flush north, pins into channels   | coefficient|
    |  pins)   | window +-----------------------------------+ copies     |
    | Stokes   | control| solver, west to east, ends at the | output     |
    | units,   +--------+ derotator; register file and      | flops      |
    | accumu-  | PIL    | handshake near the south pins     | (east pins)|
    | lators   | 64x256 |                                   |            |
    +----------+--------+-----------------------------------+------------+
                       south: reg_*, cfg_clk, cfg_rst_n

- The input capture flops sit within reach of the west pins, since only
  311 ps remain after the 578 ps input delay.
- The four delay macros (16.72 x 84 um) form two facing pairs (MY and R0),
  so their pins, all on one edge and on M4, open into two channels. The
  channels hold the write-data flops, the read capture flops and the
  address logic.
- The two window macros (33.25 x 46.8 um) stand in a column beside the
  Stokes units, pins west, flush with the north and south core edges. The
  accumulators sit in a west strip of at least 25 um facing those pins.
  The gap between the two macros holds the window control.
- The solver runs west to east under the buffer and ends at the
  derotator, where the coefficient registers sit. The derotator spans the
  east edge, one lane per quarter of the height.
- Power: M1 and M2 rails, M5 (vertical) and M6 (horizontal) straps over the
  core and the macros (whose supply pins are on M4), sparse vertical M7
  straps, and M8 (horizontal) and M9 (vertical) straps as the block's
  supply pins. M6 and M8 run the same way, so the M7 straps join them.
  Signals route on M2 to M7.
- Release 1.1 keeps this floorplan. Its clip count lies between the
  register file and the derotator, and 22 clusters of spare cells stand
  over the core, 14 of them beside the register port, the derotator and
  the solver (integration notes, Spare cells).

Main sizes
----------

- Macros: 4 x 16.72 x 84 = 5,618 um^2 and 2 x 33.25 x 46.8 = 3,112 um^2,
  8,730 um^2 in all.
- Cells: the plan estimated about 45,000 cells from the RTL and 52,000
  after the flow. The frozen RTL at ``ESTIMATOR_LANES`` = 2 synthesizes to
  40,492 cells (5,621 um^2, 5,854 flip-flops) and places to about 44,800,
  and these figures replace the estimate. The estimate was high because
  it counted the derotator's 64 registered products and the estimator's
  registered window differences. The RTL registers the rounded four-term
  sums and takes the oldest partial straight from the macro output
  instead, which took the first synthesis from 46,934 cells and 7,867
  flip-flops to the figures above.
- Outline: cells and macros take 14,351 um^2, so 54% asks for a core of
  26,576 um^2. The die adds a margin of 2.16 um (eight rows) on each side
  and must be 1.5:1. The core height is a whole number of eight-row steps
  (2.16 um), so that macros flush with the north and south core edges stay
  on the 48 nm pin grid. Of the two nearest heights, 133.92 um misses 1.5:1
  by 1.1% at any width that keeps the utilization within half a point,
  and 131.76 um gives a core width of 201.54 um for exact utilization and
  199.80 um for an exact ratio. The width between them, 200.88 um, gives a
  core of 200.88 x 131.76 um at 54.2% and a die of 205.20 x 136.08 um
  (1.508:1, 27,924 um^2).
- The delay buffer needs D_b close to L_d less the stages before the write
  and after the read, about 642 words of 1,024.
- The valid delay line is L = 655 flip-flops long.

RTL freeze
----------

The RTL is frozen at commit 4599adb. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

Release 1.1 changes the RTL once after the freeze, for a change of this
specification: the clip count (Clip count, above, and the register map).
Only the derotator's clip flags, ``pdm_clip_count`` and the register
file's decode and read multiplexer change; the release lays them into the
1.0 layout as a functional ECO (Layout of release 1.1, in the integration
notes).

Release 1.2 changes the RTL once more, for the failing gain control case
(Verification plan, below): reads of CLIP_COUNT followed by clears lost
824 of 1,483 clipped samples on the 1.1 RTL. Only ``pdm_regs`` changes,
with the READ_CLEAR register, its term in the count's clear and its bit in
the read multiplexer, and the release wires them into the 1.1 layout with
its spare cells alone (Layout of release 1.2, in the integration notes).

Release 2.0 changes the 1.2 RTL once, for power, from the power breakdown
of release 1.2: the six SRAM clock gates above, in the two SRAM wrappers,
with ``scan_en`` passed down to them. It is laid out anew in the outline
and with the pins and port order of 1.2 (Layout of release 2.0, in the
integration notes), and its power on the workload must be at most
51.4 mW, 10% below 1.2's 57.149 mW.

Release 3.0 is the 1.25 GHz grade of 2.0, for 5.0 GBd subcarriers:
``core_clk`` at 800 ps, the west inputs at 520 ps (65%) and the east
outputs at 360 ps (45%) of it, everything else as in 2.0. Every port
keeps its output in every cycle, so the sample latency stays 655 cycles
and the matrix latency 140. The RTL change for speed is in the solver's
CORDIC, which forms the four signed sums of its load step and both
directions of its second micro-rotation at once and lets the signs choose
among them, the same function in every cycle. No stage is added, so the
delay buffer's depth, the bank schedule and the solver's three bounds are
those of 2.0. The release takes the slot of 2.0 and must draw at most
57.1 mW on the workload at 1.25 GHz, release 1.2's figure.

Release 4.0 is 2.0 with its delay buffer in two ``fakeram7_256x256``
macros (33.25 x 84.0 um) instead of four 256 x 128 banks, with 2.0's
function, ports, pins, budgets and latencies in every cycle. Pair p, the
rows of port cycles 2p and 2p+1, is one 256-bit word of macro p mod 2 at
address (p >> 1) mod 256. It is written at edge 2p+4 from a first-row
register and 2.0's write register, and read at edge 2p+649 into one
256-bit capture register behind a 2:1 macro select (``read_select``),
which loads at the next edge and holds the pair for two cycles while the
output register takes the first row and then the second
(``row_select``). Writes fall on even edges and reads on odd ones, so no
macro is written and read at one edge, and each macro sees an edge at
every second cycle: 1.0 clock events a cycle for the buffer against
about 1.94. The first-row and capture registers load behind gates of
their own. The buffer holds 640 data flops against 768, and the valid
line is 2.0's. The two macros stand flush north as a facing pair, the
west one mirrored, with one channel between their pin edges; the
release must draw at most 42.3 mW on the workload.

Release 5.0 is 4.0 with its area recovered, in a smaller slot, with 4.0's
function, port names, edges and order along each edge, budgets and
latencies in every cycle. The moment and pilot windows share one
``fakeram_256x128`` in the window control: slot s holds words 4s to 4s+3,
moment terms 0 to 2 and 3 to 5 (81 bits each) and pilot sums 0 to 5 and 6
to 11 (126 bits each). The macro makes one access a cycle. It reads the
oldest slot's first pilot, second pilot and first moment words at phases
1, 2 and 3, writes the first pilot and moment words straight from the
partials at their close edges (phases 4 and 5), reads the oldest second
moment word at 6 and writes the second pilot and moment words at 7 and 8
from a 207-bit hold register, which loads at the closes behind gates of
its own. Each word leaves the low bits of its sums in the cycle after its
read, and moment terms 3 to 5 close from the hold register at 8, so the
pilot sums are exact from phase 5 and the moment sums from 9, before the
solver reads them at 11 to 13. Each word of the oldest slot is read
before the same word of the closing slot is written, so a window of 64
works, and a freeze after the first moment update also drops the second
word's update and close. The macro's gate takes ``core_clk`` with the
estimator clock's enable folded into its own, so it sees an edge exactly
where the estimator clock would pass one and its clock can lead the
registers by about 60 ps. The outline is the smallest die within 54
+-0.5% starting utilization and 1% of 1.5:1, from the synthesized cells;
the release must hold its final cells to at most 6,500 um2, its die to at
most 25,200 um2 and its power on the workload to at most 41.0 mW.

Release 6.0 is 5.0 for a tall slot, 1:1.5 with the long axis south to
north, for a die plan that stands the sixteen copies in one row with the
channelizer to their north and the equalizers to their south. It builds
5.0's RTL with the solver start below, so its port names, budgets and
latencies are 5.0's. The kit's rows and the
macros' M4 pins fix the block's orientation, so the block is laid out
anew rather than turned. The outline is the smallest die within 54
+-0.5% starting utilization and 1% of 1:1.5, with the core height in
steps of 2.16 um along the long axis and the width in steps of eight
sites. On 6.0's 5,584.1 um2 of synthesized cells and 6,990.5 um2 of
macros that is a core of 123.12 x 187.92 um and a die of 127.44 x 192.24
um (24,499 um2, 54.35% at the start), 5.0's die turned. The ports turn with the block, a
quarter clockwise: ``in_*`` on the north edge, ``out_*`` on the south
edge, ``reg_*``, ``cfg_clk`` and ``cfg_rst_n`` on the west edge, and
``core_clk``, ``core_rst_n`` and ``scan_*`` on the east edge, each edge in
5.0's order turned the same way. The requirements name the west, east
and south edges for these ports and a long axis west to east; 6.0 departs
from all four as a derivative for another die plan. Macros in MX or R180
stand 24 nm off the 48 nm grid so that their M4 pins stay on the tracks.
The scan chains lie in horizontal stripes with their ports on the east
edge. The release must hold its final cells to at most 6,500 um2, its die
to at most 25,200 um2 and its power on the workload to at most 41.0 mW.

Releases 3.0 and 6.0 start each solve's iterations from the warm start
with 16 added to one component in turn (Solver, step 3). From the warm
start alone a clean signal whose normal stood at right angles to it was
never found: after reset, a DP-QPSK stream through a rotation of 90
degrees about S2 kept the normal at [1, 0, 0] and the identity matrix
for as long as it ran. Only ``pdm_solver`` changes, with a two-bit count
of started solves and the sum between the warm-start register and the
iterate register's load, so no stage, budget or latency changes. Both
releases are synthesized and laid out anew. Releases 1.0, 1.1, 1.2, 2.0,
4.0 and 5.0 start from the warm start alone and keep the fault.

Verification plan
-----------------

- The fixed-point model generates the test cases in ``tests/cases/``
  (input stream, register events, expected output and every solve's
  normal, angle and matrix) and is the reference for the RTL, bit for bit.
- The self-checking testbench is written from this specification by
  another author than the RTL. Its runs are the sustained workload, which
  prints the three figures, windows of 4 and 64 and a window change,
  freeze and release, override, register readback, each reset alone in
  mid-traffic with an access in the first cycle after it, the swap
  channel, the retarder wrap, full-scale inputs, missing pilots and valid
  gaps, and the clip count (clips in known lanes at known times, reads
  and clears timed to known cycles, each read compared exactly with the
  model). From release 3.0 the clips case places its timed accesses so
  that the bench starts each inside its guard at 800 and 889 ps at every
  ``cfg_clk`` phase, and the generator asserts it.
- A unit bench of ``pdm_clip_count`` at a small width shows the stop at
  all ones; the block uses the width 32.
- Own scripts cover the scan shift simulation through every chain, the
  four-state reset check, utilization, Vt mix, fanout per copy, pin sides,
  and the latencies on the final netlist.
