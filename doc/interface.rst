Curassow-PDM interface
======================

This is what is seen at the ports and registers of ``curassow_pdm``. It is
complete enough to verify the block from. Formats and the algorithm are in
the specification (plan).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - north
     -
     - core reset, active low, asynchronous
   * - ``in_valid``
     - in
     - 1
     - west
     - core_clk
     - the four samples of this cycle are valid
   * - ``in_data``
     - in
     - 128
     - west
     - core_clk
     - lane l at [32l+31:32l] = {y_q, y_i, x_q, x_i}, 8-bit two's
       complement each
   * - ``in_pilot``
     - in
     - 1
     - west
     - core_clk
     - pilot strobe, read only with ``in_valid``
   * - ``in_pilot_lane``
     - in
     - 2
     - west
     - core_clk
     - lane of the pilot sample
   * - ``in_pilot_cat``
     - in
     - 2
     - west
     - core_clk
     - pilot category 0 to 3
   * - ``out_valid``
     - out
     - 1
     - east
     - core_clk
     - the four samples on ``out_data`` are valid
   * - ``out_data``
     - out
     - 128
     - east
     - core_clk
     - derotated samples, same packing; zero while ``out_valid`` is low
   * - ``cfg_clk``
     - in
     - 1
     - south
     -
     - register clock, 5 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - south
     -
     - register port reset, active low, asynchronous
   * - ``reg_req``
     - in
     - 1
     - south
     - cfg_clk
     - request
   * - ``reg_write``
     - in
     - 1
     - south
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - south
     - cfg_clk
     - byte address; bits [1:0] are ignored
   * - ``reg_wdata``
     - in
     - 32
     - south
     - cfg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - cfg_clk
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - south
     - cfg_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - north
     -
     - test mode, reset pins reach their domains directly; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 17
     - north
     -
     - chain inputs; chains 0 to 15 on ``core_clk``, chain 16 on
       ``cfg_clk``
   * - ``scan_out``
     - out
     - 17
     - north
     -
     - chain outputs; low in the RTL, connected when the chains are
       stitched

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Driver and load
   * - ``in_*``
     - input delay 578 ps (65% of the period) after ``core_clk``
     - BUFx4 driver, 5 fF load
   * - ``out_*``
     - output delay 400 ps (45%) before ``core_clk``
     - BUFx4 driver, 5 fF load
   * - ``reg_*``
     - 2.5 ns in and out against ``cfg_clk``
     - BUFx4 driver, 5 fF load

Delays count from the mean clock arrival at the block's registers.

Sample path
-----------

Let E_r be the first rising edge of ``core_clk`` at which ``core_rst_n``
is sampled high. Port cycle 0 is the sample set up before edge E_r + 2,
and port cycle *t* the one before E_r + 2 + t. Samples set up before
earlier edges are dropped.

The sample of port cycle *t* appears on ``out_valid`` and ``out_data``
after edge E_r + 2 + t + 655, so the latency L is 655 cycles for every
sample, with no backpressure. ``out_valid`` repeats ``in_valid`` with that
delay, and is low for the first 655 cycles after reset.

The samples of sub-block *j* (port cycles 64j to 64j+63) are multiplied by
the matrix in use at their output boundary, which is M_{j+7} when that
solve produced a result (see the specification). Before the first result,
the matrix is the identity, so ``out_data`` equals the input.

The pilot grid is not passed to the output. The downstream blocks know it,
and the latency is fixed, so they delay their own pilot timing by L.

Register port
-------------

Transfers
~~~~~~~~~

A transfer starts when ``reg_req`` is high and the port is idle. The host
holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the
start until the cycle in which ``reg_ack`` is high, inclusive. The port
captures them into ``cfg_clk`` flops and passes them to the core over a
four-phase handshake. ``reg_ack`` is high for exactly one cycle per
transfer. For a read, ``reg_rdata`` is valid from that cycle and holds
until the next read completes. A write leaves ``reg_rdata`` unchanged.

If ``reg_req`` is high in the cycle after ``reg_ack``, that is a new
transfer. It starts once the previous handshake has returned to idle, so
back-to-back transfers take 6 ``cfg_clk`` cycles each, or 7 when a
synchronizer needs an extra cycle. Transfers are
done one at a time and in order, so two transfers to one address always
take effect in the order issued.

A write reaches the core register within one ``cfg_clk`` cycle after the
edge that starts the transfer, and at least one ``cfg_clk`` cycle before
``reg_ack``. A read samples the core register at the same point.

Resets
~~~~~~

- ``cfg_rst_n`` passes a two-flop synchronizer, so it acts from the third
  ``cfg_clk`` edge after it falls until the second edge after it rises.
  Meanwhile ``reg_ack`` and ``reg_rdata`` are 0 and no transfer starts. After ``cfg_rst_n`` rises, a transfer that was in
  flight is abandoned: a write in flight may or may not take effect, and
  is never acknowledged. The port starts no new transfer until the core
  side of the old handshake has returned to idle. A request held high
  across the reset starts a new transfer then.
- While the core is in reset a request waits. It is served and
  acknowledged after the core has left reset, on the reset values of the
  registers. A read that the core served just before a core reset returns
  the data read before the reset, provided ``core_rst_n`` was low for at
  least 8 ``cfg_clk`` cycles. If the reset falls within about 3 ns of the
  core's acknowledge, the acknowledge may not reach ``cfg_clk``; the read
  is then served again after the reset and returns the reset value.
  Either way ``reg_rdata`` never mixes the two.
- An access in the first ``cfg_clk`` cycle after either reset ends waits
  as above and completes normally.

Register map
------------

Byte addresses, 32-bit registers. Unmapped reads return 0, and unmapped
writes and writes to read-only registers are acknowledged and ignored.
Reserved bits read 0. Signed fields are two's complement.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5044_4D01
     - block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0x0000_0010
     - window length [6:0], 4 to 64; freeze [8]; override enable [9]
   * - 0x0008
     - OVERRIDE_A
     - RW
     - 0x0000_0100
     - a real [9:0], a imaginary [25:16]
   * - 0x000C
     - OVERRIDE_B
     - RW
     - 0x0000_0000
     - b real [9:0], b imaginary [25:16]
   * - 0x0010
     - STATUS
     - RO
     - 0
     - solve count [7:0], window fill [14:8], ignored pilot strobes [23:16],
       degenerate solves [31:24]
   * - 0x0020
     - NORMAL_XY
     - RO
     - 0x0000_2000
     - n1 [15:0], n2 [31:16]; a read takes the snapshot
   * - 0x0024
     - NORMAL_Z
     - RO
     - 0
     - n3 [15:0]
   * - 0x0028
     - RETARDER
     - RO
     - 0
     - retarder angle delta [15:0], turn flag [16]
   * - 0x002C
     - MATRIX_A
     - RO
     - 0x0000_0100
     - a real [9:0], a imaginary [25:16]
   * - 0x0030
     - MATRIX_B
     - RO
     - 0
     - b real [9:0], b imaginary [25:16]
   * - 0x0034
     - CLIP_COUNT
     - RO
     - 0
     - count of clipped output samples [31:0]; stops at 0xFFFF_FFFF
   * - 0x0038
     - CLIP_CONTROL
     - RW
     - 0
     - clear [0], self-clearing: a write of 1 empties CLIP_COUNT; reads 0.
       READ_CLEAR [1]: while 1, each read of CLIP_COUNT also empties it

CONTROL
  A written window length below 4 is stored as 4, and above 64 as 64. A
  write that changes the window length restarts the window; a write of the
  same length does not. Setting freeze [8] takes effect at once; clearing
  it restarts the window. Every write to CONTROL also commits the pending
  override set.

OVERRIDE_A, OVERRIDE_B
  A write to OVERRIDE_B, or to CONTROL, copies OVERRIDE_A, OVERRIDE_B and
  the override enable into the pending set. The pending set moves into use
  at the next output sub-block boundary. A write to OVERRIDE_A alone
  changes nothing in use.

STATUS
  The solve count counts every started solve, degenerate ones included,
  and wraps. The window fill is F. The two error counts stop at 255. A
  degenerate solve is counted at its hand-off, and not if a freeze cancels
  it first. All clear only at core reset.

Result registers (0x0020 to 0x0030)
  The solver loads normal, angle, turn flag and matrix of one solve in one
  cycle. A read of NORMAL_XY returns the live normal and copies all five
  registers into a snapshot. Reads of 0x0024 to 0x0030 return the
  snapshot, so a set of reads that starts with NORMAL_XY never mixes two
  solves. The snapshot holds the reset values until the first NORMAL_XY
  read.

CLIP_COUNT, CLIP_CONTROL
  An output sample (one lane of one cycle with ``out_valid`` high) is
  clipped when the derotator saturated at least one of its four parts,
  x real, x imaginary, y real or y imaginary: when the rounded sum lay
  outside [-128, 127] (see Coefficients and derotator in the
  specification). A rounded sum of exactly -128 or 127 is not clipped.
  Each ``core_clk`` cycle adds the clipped samples that are on
  ``out_data`` in that cycle, 0 to 4, to a 32-bit count that stops at
  0xFFFF_FFFF and never wraps. A read of CLIP_COUNT that samples the core
  register in cycle *c* (see Transfers) returns the count of cycle *c*:
  every clipped sample on ``out_data`` from the last clear or core reset up
  to and including cycle *c*. The value is captured in one ``core_clk``
  cycle and held in ``core_clk`` flops while it crosses to ``cfg_clk``,
  so a read never mixes the counts of two cycles.

  A write to CLIP_CONTROL with bit [0] set clears the count; the bit is
  not stored and reads 0, and a write with bit [0] clear changes nothing.
  A clear that reaches the core in cycle *c* drops the samples of cycles
  up to *c*; the samples on ``out_data`` from cycle *c* + 1 on are
  counted. A core reset clears the count. Freeze and override do not act
  on it: the count follows the matrix in use, whichever it is. A
  ``cfg_rst_n`` alone leaves the count; a clear in flight across it may
  or may not take effect, as any write.

  READ_CLEAR, CLIP_CONTROL bit [1], lets software take the count in
  parts without losing any clipped sample between a read and a clear. It
  is stored, reads back as written, and is 0 after a core reset; a
  ``cfg_rst_n`` alone leaves it. While READ_CLEAR is 1, a read of
  CLIP_COUNT that samples the core register in cycle *c* returns the
  count of cycle *c* and clears the count in that same cycle, with the
  rule of a clear in cycle *c*: the samples on ``out_data`` from cycle
  *c* + 1 on are counted. A series of such reads therefore returns every
  clipped sample exactly once, and their sum with the count that is left
  equals the number of clipped samples since the series began. While
  READ_CLEAR is 0, a read leaves the count, as in release 1.1. Reads of
  other registers never clear it.

  A write to CLIP_CONTROL sets READ_CLEAR to its bit [1] and, if bit [0]
  is set, clears the count in the write's cycle. A write that sets both
  bits clears the count and sets READ_CLEAR, so the next read of
  CLIP_COUNT returns the samples from that write on. The clear bit acts
  whatever the value of READ_CLEAR, and a write of 0 ends read-and-clear
  without clearing. Freeze and override act on neither bit. A read of
  CLIP_CONTROL returns READ_CLEAR in bit [1] and 0 in every other bit.
  A read-and-clear takes effect when the core samples the count, so a
  ``cfg_rst_n`` that abandons the transfer after that cycle loses the
  value that it cleared.

Requests that meet
~~~~~~~~~~~~~~~~~~

- The port serves one transfer at a time, so a register sees writes in
  the order issued.
- A solver hand-off and a NORMAL_XY read in one cycle: the read, and the
  snapshot, return the results from before the hand-off.
- A CONTROL write and an output boundary in one cycle: the boundary uses
  the pending set from before the write.
- A freeze and a solver hand-off in one cycle: the solve is cancelled.
- Counters that would pass 255 in one cycle stop at 255.
- A clear and an increment in one cycle: the samples that reach
  ``out_data`` at the edge that ends the clear's cycle are counted after
  the clear, so the count becomes their number of clipped samples, 0 to
  4. A CLIP_COUNT that would pass 0xFFFF_FFFF stops there. A read of
  CLIP_COUNT with READ_CLEAR set is a clear in its sampling cycle, with
  the same rule.
