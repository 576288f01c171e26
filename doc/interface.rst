=====================================
flatbill-mxu interface specification
=====================================

1 Overview
==========

flatbill-mxu computes one 4 x 8 tile of FP32 results C = A x W per command,
where A is a 4 x K matrix of MXINT8 activations and W is a K x 8 matrix of
MXINT8 weights. K is a multiple of 32 from 32 to 512. Operands arrive on two
128-bit load streams, commands on a 64-bit command stream, and results leave on
a 128-bit result stream. Status and configuration registers are reached over
an 8-bit register ring on its own clock.

Every stream uses valid and ready. A beat is transferred in a cycle in which
both are high at the rising edge of ``clk``. Once valid is high, the sender
holds valid and data stable until the beat is transferred. Bit fields are
written ``[msb:lsb]`` and byte lane n of a bus is bits ``[8n+7:8n]``. Times
are counted in ``clk`` cycles unless ``ring_clk`` is named.

2 Top-level ports
=================

The ports of ``mxu_tile`` are listed below. Input budgets and output budgets
are the specification's and are counted from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - west
     - Ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - Ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - west
     - Test mode: reset synchronizers bypassed, ring logic on ``clk``
   * - ``scan_in``
     - in
     - 14
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 14
     - west
     - Scan chain outputs
   * - ``act_valid``, ``act_ready``, ``act_data``
     - in, out, in
     - 1, 1, 128
     - west
     - Activation load stream, budget 500 ps
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 64
     - west
     - Command stream, budget 625 ps
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_data``
     - in, out, in
     - 1, 1, 128
     - north
     - Weight load stream, budget 560 ps
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 128
     - south
     - Result stream, budget 560 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - Register ring input, budget 2.0 ns on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
     - Register ring output, budget 2.0 ns on ``ring_clk``

The activation, weight and command inputs are registered at the port and
their readies leave registers. ``res_ready`` drives the result output register
and the logic that sets the ``NONFINITE`` flags (section 8.3) directly. Every
output other than the readies, ``ring_out_valid`` and ``scan_out`` leaves a
register without logic after it. The readies and
``ring_out_valid`` are gated by their domain's synchronized reset.

3 Commands
==========

One command starts one tile. Its fields are given in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - opcode
     - ``0x01`` computes a tile. Every other value is an error.
   * - ``[12:8]``
     - blocks
     - Block count B, 1 to 16, so that K = 32 B. Every other value is an error.
   * - ``[63:13]``
     - reserved
     - Ignored

The command queue holds four commands, counting the port's skid buffer.
``cmd_ready`` is low while four commands are held. A command leaves the
queue when its tile starts (section 7.1).
A tile's load beats are accepted only after its command has been accepted, so
a sender must never hold back a command until the loads of the same tile have
been taken.

A malformed command is not executed. It sets its error bit in the ``ERROR``
register, both bits when both fields are wrong, and the error bit of
``STATUS``. From the second cycle after its acceptance, ``cmd_ready``,
``act_ready`` and ``wgt_ready`` are low and stay low until a core reset,
because the beats that follow can no longer be assigned to tiles. Commands
and beats accepted up to and including the cycle after it are processed
normally. Tiles whose command and load beats have all
been accepted complete and deliver their results. After the core reset the
senders restart at a tile boundary.

4 Load streams
==============

4.1 Activation stream
---------------------

A tile's activation beats are S\ :sub:`a` = ceil(B / 4) scale beats followed by
8 B data beats. The beats of the next tile follow with no separator. Scale
beat s carries four blocks of row scales, and data beat d carries four K steps
of all rows, as the following table gives.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - scale beat s
     - ``[32m+8r+7 : 32m+8r]``
     - E8M0 scale of row r for block 4s+m (m, r = 0 to 3). Fields of blocks
       at or above B are ignored.
   * - data beat d
     - ``[32q+8r+7 : 32q+8r]``
     - A[r][4d+q] as int8 (q, r = 0 to 3)

The activation loader takes at most one data beat every second cycle and
one scale beat every fourth cycle, because a data beat fills two SRAM words
and a scale beat four. The port's two-entry skid buffer may still accept two
beats in consecutive cycles, so the rate holds over a tile, not beat by
beat.

4.2 Weight stream
-----------------

A tile's weight beats are S\ :sub:`w` = ceil(B / 2) scale beats followed by
16 B data beats, as the following table gives.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - scale beat s
     - ``[64m+8j+7 : 64m+8j]``
     - E8M0 scale of column j for block 2s+m (m = 0 to 1, j = 0 to 7).
       Fields of block B are ignored when B is odd.
   * - data beat d
     - ``[64q+8j+7 : 64q+8j]``
     - W[2d+q][j] as int8 (q = 0 to 1, j = 0 to 7)

The weight distribution takes a data beat in every cycle and a scale beat
at most every second cycle, because a scale beat makes two writes into each
strip's weight scale SRAM. A data beat may follow a scale beat in the next
cycle.

4.3 Banks
---------

Activations, activation scales and weights are each held in two banks. Tile n
is loaded into bank n mod 2, counted from the last core reset. A tile's loads
wait until its bank is free. The activation banks are free once the previous
tile of that bank has made its last activation read, and the weight banks
once the eastmost strip has made its last weight read, about 8 cycles later.
The loads of tile n + 2 can therefore start only when tile n has issued its
last K step.

5 Arithmetic
============

Operands follow the OCP Microscaling Formats (MX) Specification v1.0, format
MXINT8. An element is an int8 in two's complement with an implicit scale of
2\ :sup:`-6`. A block of 32 elements along K shares one E8M0 scale whose
value is 2\ :sup:`e-127`. The code ``e = 0xFF`` is NaN.

For each output C[i][j] and each block b, the block sum S is the exact sum of
the 32 products A[i][k] W[k][j] over the block's K steps, a signed integer in
[-520192, 524288]. With the activation scale e\ :sub:`a` of row i and the
weight scale e\ :sub:`w` of column j for block b, the block value is
V = S x 2\ :sup:`ea+ew-266`. The rules below give the FP32 result.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - e\ :sub:`a` or e\ :sub:`w` is ``0xFF``
     - V is NaN
   * - S = 0
     - V is +0
   * - \|V\| at or above 2\ :sup:`128`
     - V is an infinity of the sign of S
   * - \|V\| below 2\ :sup:`-126`
     - V is a zero of the sign of S
   * - otherwise
     - V is exact in FP32, since \|S\| has at most 20 significant bits

The accumulator starts every tile at +0 and adds each block's V in block
order. Each add is an IEEE 754 binary32 addition with roundTiesToEven, after
which a subnormal result is replaced by a zero of the same sign and every NaN
result by the quiet NaN ``0x7FC00000``. The usual special cases hold: the sum
of infinities of opposite signs is NaN, x + (-x) is +0, and (-0) + (-0) is -0.
C[i][j] is the accumulator after the tile's last block.

6 Results
=========

A tile gives eight result beats, two for each row of C in row order 0 to 3.
While ``res_ready`` stays high, the result stream sends at most two beats in
any four cycles, which is 16 cycles a tile and enough for every K. Beats held
while ``res_ready`` was low can then follow in up to four consecutive cycles,
and any n consecutive cycles carry at most n / 2 + 2 beats.
Beat 2r + h carries C[r][4h+c] in bits ``[32c+31:32c]`` for c = 0 to 3. Tiles
deliver their results in command order.

The output buffer holds the results of 16 tiles. A tile starts only when a
slot is free, and its slot is free again 4 cycles after its last result beat
has been transferred. The drain writes of a tile and the reads of the result
stream share the single port of the output buffer. A drain write always wins
the port. A tile's first result beat is read only once all four of its drain
writes are done.

7 Throughput and latency
========================

7.1 Tile start
--------------

A tile's compute starts with its first activation read. It starts in the
first cycle that meets all of the following:

- at least D\ :sub:`start` cycles have passed since the last of its command,
  activation beats and weight beats was accepted;
- at least K\ :sub:`prev` cycles have passed since the previous tile's start,
  where K\ :sub:`prev` is that tile's K;
- a slot of the output buffer is free.

A slot is free again once 4 cycles have passed since the last result beat of
the tile that held it was transferred.
D\ :sub:`start` is 8. The tile then reads one activation word every second
cycle, and its last K step is read K - 2 cycles after its start.

7.2 Throughput
--------------

Back-to-back tiles of equal K of 64 or more, with both load streams offering a
beat in every cycle and the result stream always ready, start every K cycles,
which is 32 MACs per cycle. More generally, a tile starts K\ :sub:`prev`
cycles after the previous one whenever its loads fit in the previous tile's
compute time. A deeper tile after a shallow one waits for its weights, since
with a beat offered in every cycle a tile's weight beats take
K / 2 + 2 ceil(K / 64) - 1 cycles from the first to the last, both included
(271 cycles at K = 512). For example, a K = 512 tile after a K = 64 tile
starts D\ :sub:`start` cycles after its last weight beat.

7.3 Latency
-----------

The result latency is counted from the read of a tile's last K step to the
first cycle in which ``res_valid`` shows the tile's first beat, with the
result stream ready and the output buffer otherwise empty. Its planned value
is 36 cycles and the specification's limit is 44. Since the read is internal,
it is taken as the start given by section 7.1 plus K - 2.

8 Register ring
===============

8.1 Packets
-----------

The ring is a daisy chain of 8-bit links on ``ring_clk``. A packet is six
bytes in consecutive cycles with ``ring_in_valid`` high. Packets are separated
by at least one idle cycle. The bytes of a packet are given below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - Header: ``0x80`` read, ``0x81`` write
     - Header: ``0xC0`` read, ``0xC1`` write
   * - 1, 2
     - Hop count, low byte first
     - ``0x00``, ``0x00``
   * - 3
     - Register address
     - Register address
   * - 4
     - Write data (any value for a read)
     - Read data, or the write data
   * - 5
     - ``0x00``, ignored by the node
     - Status code

The node passes every byte from ``ring_in`` to ``ring_out`` exactly 8
``ring_clk`` cycles later, so that a byte taken at a rising edge of
``ring_clk`` is taken by the next node at the eighth rising edge after it.
Bytes leave unchanged except as follows.

- A request with a nonzero hop count leaves with the hop count decreased by one.
- A request with a hop count of zero is served by this node and leaves as its
  response.
- Every other packet leaves unchanged, as does a run of valid bytes shorter
  than six. Bytes after the sixth of a run leave unchanged.

A response leaves in the cycles of its own request, so a node never has two
bytes to send in one cycle and needs no buffer. A master may therefore send
packets with a single idle cycle between them, whatever their destinations,
and any number of packets may be on the ring at once. A run shorter than six
bytes, such as a packet cut short by a reset upstream, is served by no node,
and the idle cycle that ends it keeps it apart from the next packet.

The response's read data is ``0x00`` unless the status is ``0x00``. When
several codes apply, the first in the order ``0x02``, ``0x03``, ``0x01``,
``0x04`` is given. The status codes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - ``0x00``
     - Done
   * - ``0x01``
     - Core register while the core is in reset. Nothing is accessed.
   * - ``0x02``
     - Address not mapped. Nothing is accessed.
   * - ``0x03``
     - Write to a read-only register. Nothing is written.
   * - ``0x04``
     - The core did not answer in time, and a write may still take effect.
       Or an earlier core access was still in the crossing, and nothing is
       accessed (section 8.2).

8.2 Register map
----------------

Every register is eight bits wide. Registers of the core domain are reached
through a request and acknowledge handshake between the clocks, which
carries one access at a time. Either clock may run slower than its rated
period. With ``clk`` slower than rated, a core access can be answered with
status ``0x04``. The access is RO (read only), RW (read and write) or W1C
(read, and a write clears each bit whose data bit is 1).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - ``0x00``
     - ``ID``
     - ring
     - RO
     - ``0x4D``
     - Block identifier
   * - ``0x01``
     - ``REVISION``
     - ring
     - RO
     - ``0x03``
     - Design revision
   * - ``0x02``
     - ``SCRATCH``
     - ring
     - RW
     - ``0x00``
     - Free for software
   * - ``0x10``
     - ``STATUS``
     - core
     - RO
     - ``0x00``
     - Bit 0: command error, sticky. Bit 1: busy, high from the acceptance
       of a command until the last result beat of every accepted command has
       been transferred. A malformed command counts only until it is
       dropped, in the cycle after its acceptance.
   * - ``0x11``
     - ``ERROR``
     - core
     - RO
     - ``0x00``
     - Bit 0: unknown opcode. Bit 1: block count out of range. Both sticky.
   * - ``0x12``
     - ``TILES_DONE``
     - core
     - RO
     - ``0x00``
     - Tiles whose last result beat has been transferred, modulo 256
   * - ``0x13``
     - ``CORE_SCRATCH``
     - core
     - RW
     - ``0x00``
     - Free for software
   * - ``0x14``
     - ``NONFINITE``
     - core
     - W1C
     - ``0x00``
     - Bit 0, NaN: a NaN in a transferred result beat. Bit 1, infinity: an
       infinity in a transferred result beat. Bit 2, large: a word of a
       transferred result beat with a biased exponent of ``0xF0`` or more.
       Each sticky, cleared by writing 1 and by the core reset, and kept
       through a ring reset.

Bits not named read as zero. Every address not in the table, ``0x03`` to
``0x0F`` and ``0x15`` upwards, is not mapped and is answered with status
``0x02``.

A read of a core register answered with status ``0x00`` returns its value at
one rising edge of ``clk`` within the window that section 8.3 gives.

An access to a core register whose last request byte is taken while an
earlier core access is still in the crossing is answered with status
``0x04`` and is not performed: a write changes nothing and a read returns
``0x00``. This happens only after an access that was itself answered with
``0x04``, because an access answered with ``0x00`` has left the crossing
before its response's data byte leaves the node.

8.3 Non-finite and large flags
------------------------------

``NONFINITE`` tells software whether a result was a NaN or an infinity, or
came within a factor of 2\ :sup:`15` of the FP32 limit of 2\ :sup:`128`,
since its flags were last cleared. Its rules are the following.

- Bit 0, NaN, is set at the rising edge of ``clk`` at which a result beat is
  transferred (``res_valid`` and ``res_ready`` high) and any of its four FP32
  words is a NaN: exponent ``0xFF`` and a fraction that is not zero.
- Bit 1, infinity, is set in the same way by an infinity of either sign:
  exponent ``0xFF`` and a fraction of zero. A beat that holds a NaN and an
  infinity sets both bits at the same edge. A word whose exponent is not
  ``0xFF`` in all eight bits sets neither bit.
- Bit 2, large, is set in the same way by any word of either sign whose
  biased exponent is ``0xF0`` or more, which is a magnitude of at least
  2\ :sup:`113`, an infinity or a NaN. A NaN or an infinity thus sets bit 2
  at the same edge as its own bit. A word with an exponent of ``0xEF`` or
  less, a magnitude below 2\ :sup:`113`, does not set it.
- A beat that is presented but not transferred sets nothing. A beat held by
  ``res_ready`` low sets its flags once, at the edge at which it is
  transferred.
- Bits 7:3 read as zero.
- A write clears each flag whose data bit is 1 (bit 0 the NaN flag, bit 1
  the infinity flag, bit 2 the large flag) and leaves a flag whose data bit
  is 0. Data bits 7:3 are ignored. The write is answered with status
  ``0x00``, and its response carries the write data, as for every write.
- The core reset clears every flag, and a ring reset leaves them as they
  are (section 9).

Bit 2 is added in release 1.4, and bits 0 and 1 follow the same rules as in
release 1.2. Because a NaN or an infinity also sets bit 2, a read after such
a result returns ``0x05``, ``0x06`` or ``0x07`` where releases 1.2 and 1.3
return ``0x01``, ``0x02`` or ``0x03``, and a write of ``0x01``, ``0x02`` or
``0x03`` leaves bit 2 set. A write of ``0x07`` clears every flag.

A clear takes effect at one rising edge of ``clk``. A flag that a
transferred beat sets at that same edge stays set, so that no event is lost.
A flag set at an earlier edge is cleared if its data bit is 1, and a beat at
a later edge sets its flag again.

That edge is not visible at the ports. For a write answered with status
``0x00`` it lies within a window that opens at the rising edge of
``ring_clk`` that takes the request's last byte (byte 5) from
``ring_in_data`` and closes at the rising edge of ``ring_clk`` at which the
response's data byte (byte 4) appears on ``ring_out_data``. A flag whose
data bit is 1 reads clear after the window unless a beat transferred within
or after the window has set it again, and a beat transferred after the
window always leaves its flag set. For a beat transferred within the window
the order is free: its flag may read set or clear afterwards. A write
answered with ``0x04`` may clear the flags at an edge after the window
opens, even after its response has left, or not at all, and one answered
with ``0x01`` clears nothing. Software reads ``NONFINITE`` again after
either.

A read answered with status ``0x00`` returns the flags as they stand at one
rising edge of ``clk`` within the window of its own request, opened and
closed as for a write. It includes every beat transferred before the window
and no beat transferred after it. For a beat transferred within the window
the order is free.

A read and a clear never cross together, because the crossing carries one
access at a time (section 8.2). A clear whose request arrives while a read
is still in the crossing, or a read while a clear is, is answered with
status ``0x04`` and not performed.

9 Resets
========

Each domain has its own reset. ``rst_n`` resets the core domain and
``ring_rst_n`` the ring domain. Each is asserted asynchronously and released
through a two-stage synchronizer, and must be held low for at least four
cycles of its own clock with that clock running. The strips take the core
reset through a further pipeline of two cycles.

A core reset alone drops every queued command, loaded bank, tile in flight and
buffered result, and clears the core registers. ``NONFINITE`` is cleared with
them, bit 2 included: a result beat transferred at a rising edge of ``clk``
while ``rst_n`` is low sets no flag, and a tile whose NaN, infinity or large
word was transferred before the reset leaves nothing in ``NONFINITE`` after
it. ``cmd_ready``, ``act_ready`` and ``wgt_ready`` fall as ``rst_n`` falls,
and are low at each of the first five rising edges of ``clk`` after ``rst_n``
rises. ``res_valid`` is low at the second and every later rising edge of
``clk`` after ``rst_n`` falls, until the next tile's results. The ring keeps
forwarding, and an access to a core register during the core reset is
answered with status ``0x01``. With both clocks at their rated periods, an
access whose last request byte is taken 8 or more ``ring_clk`` cycles after
``rst_n`` rises is answered as usual.

A ring reset alone clears ``SCRATCH`` and leaves the core running. The core
registers keep their values, and result beats keep setting the ``NONFINITE``
flags, bit 2 among them, during the ring reset.
``ring_out_valid`` falls as ``ring_rst_n`` falls. A packet that was in the node
is dropped, and after the release the node forwards nothing until the first
valid byte that follows an idle cycle. A packet whose first byte arrives in
the first three ``ring_clk`` cycles after the release is either served or
dropped whole, and a dropped packet accesses nothing. A later one is served.
A core write that was inside the node when the ring reset came may take
effect although its response is dropped.

A core register access that is in flight when ``rst_n`` falls is answered
with status ``0x01`` or ``0x04``, and a write is never performed again after
the reset. Before the core's first reset, for example while ``clk`` has not
started, a core register access is answered with status ``0x01`` or
``0x04``.

A reset of either domain, however short, is held on its own side of the
crossing until the other side has seen it and cleared its handshake registers.
Both sides then leave idle together, so that a request is neither replayed nor
lost. Only the crossing waits. The core computes and delivers tiles while
``ring_clk`` is stopped or the ring domain has not yet been reset.

10 Test mode
============

``test_mode`` bypasses both reset synchronizers and clocks the ring logic from
``clk``. It must be changed only while both resets are asserted and both clocks
run. ``scan_en`` shifts the chains at up to 100 MHz and enables every clock
gate. Scan chains hold at most 2,000 flops each. The reset synchronizer flops
and the unused spare flops (floorplan, section 13) are the only registers left
off the chains. In test mode every core register access is answered with
status ``0x04``, because the crossing cannot answer within the response's
slot on ``clk``.

11 Strip ports
==============

Each ``mxu_strip`` holds columns 2p and 2p + 1 for all four rows. Its ports are
internal to the tile and are given here for the partition's own timing and
tests.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - Core clock and synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - north
     - Scan chains of the strip
   * - ``act_in_data``, ``act_in_scale``
     - in
     - 32
     - west
     - Row r in bits ``[8r+7:8r]``
   * - ``act_in_valid``, ``act_in_block_end``, ``act_in_tile_end``
     - in
     - 4
     - west
     - Row r in bit r
   * - ``act_out_*``
     - out
     - as inputs
     - east
     - The same signals after the strip's second column
   * - ``wgt_load_valid``, ``wgt_load_first``, ``wgt_load_scale``, ``wgt_load_bank``
     - in
     - 1
     - north
     - Load beat valid, first beat of a tile, scale beat, bank
   * - ``wgt_load_data``
     - in
     - 32
     - north
     - The strip's slice of a weight beat
   * - ``seq_start``, ``seq_bank``, ``seq_blocks``
     - in
     - 1, 1, 5
     - north
     - Start of a tile's weight reads, its bank and block count
   * - ``seq_drain``
     - in
     - 1
     - south
     - Shift the shadow registers south
   * - ``drain_data``
     - out
     - 64
     - south
     - Column 2p in bits ``[31:0]``, column 2p + 1 in bits ``[63:32]``

The slice of a weight data beat holds W[2d][2p], W[2d][2p+1], W[2d+1][2p] and
W[2d+1][2p+1] in lanes 0 to 3. The slice of a weight scale beat holds the
scales of columns 2p and 2p + 1 for block 2s in lanes 0 and 1, and for block
2s + 1 in lanes 2 and 3. The strip writes a data word from two beats and a
scale beat as two words, each within two cycles of its last beat.

The weight scale SRAM holds both banks on its single port. A load's write
always takes the port. The scales of a tile's first block are copied into a
register as they are written, and each later block's scales are read ahead
into a holding register in a cycle without a write, at least 13 cycles
before they are needed, so the array never waits.

The array's timing rests on the following rules. If ``seq_start`` is high in
cycle t, row 0 of ``act_in`` carries K step 0 in cycle t + 4 and row r in
cycle t + 4 + r. The top raises ``seq_start`` of strip p exactly 2p cycles
after that of strip 0. Every PE of the strip holds the tile's result in its
shadow register from cycle t + K + 20. ``seq_drain`` is then high for exactly
four cycles u to u + 3, in all strips at once, and ``drain_data`` shows row
3 - m in cycle u + 1 + m. The block-end and tile-end flags travel with the
activations and mark a block's and a tile's last K step.
