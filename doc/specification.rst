==============================
flatbill-mxu specification
==============================

1 Design
========

flatbill-mxu is an output-stationary systolic matrix tile for block-scaled
MXINT8 operands, built on the ASAP7 kit for a core clock of 800 MHz with
end-of-life timing. Each command computes a 4 x 8 tile of FP32 results
C = A x W of depth K, where K is a multiple of 32 up to 512. The tile is one of
8,192 on a training accelerator, rated for seven years of continuous service
at high junction temperature.

The array holds ROWS x 8 processing elements (PEs), with ROWS = 4. It is built
as four identical hardened partitions ``mxu_strip`` (instances ``u_strip0`` to
``u_strip3``, west to east) under the top level ``mxu_tile``. Strip p holds
columns 2p and 2p + 1 of every row, its own weight SRAMs and its own weight
scale SRAM, so weights never cross a partition edge. The top holds the
activation and activation scale SRAMs, the output buffer, the load
distribution, the row skew, the drain collection, the tile sequencer and the
register ring node.

The ports, formats, beat orders, arithmetic rules, register map and the
behaviour at every port are given in the interface specification. This
document gives the implementation plan behind them.

2 Data flow
===========

2.1 Loads
---------

A command gives a tile's depth as a block count B. The activation loader
writes the tile's activations and activation scales into the free bank of each
ping-pong pair at the top. The weight distribution hands each strip its
32-bit slice of every weight beat, and the strip writes its own weight and
weight scale SRAMs. A tile is ready once both of its banks are loaded.

2.2 Compute
-----------

The sequencer starts a tile once it is loaded, the previous tile has issued
its last K step, and the output buffer has a free slot. The array never stalls
once a tile has started, so no stall signal reaches a PE.

The top reads one activation word (two K steps of four rows) every second
cycle. The row skew delays row i by i cycles, so that activations enter the
west edge of ``u_strip0`` as a skewed wavefront. Activations then move east by
one PE register per column, with no extra register at a strip edge. Each strip
reads one weight word (four K steps of its two columns) every fourth cycle and
feeds its second column one cycle after its first. Weights move south by one
PE register per row. The top starts strip p exactly 2p cycles after strip 0.

PE(i, j) therefore holds A[i][k], W[k][j], the block-end and tile-end flags
and the scales of the block in the same cycle. This alignment is the array's
main invariant. The flags travel east with the activations, the activation
scale with its row and the weight scale with its column.

2.3 PE pipeline
---------------

Each PE registers its operands, registers the int8 product and adds it into a
21-bit block sum. The add is alone in its one-cycle loop. At the block's last
element the block sum and both scales enter the FP32 path, which runs at most
once every 32 cycles and is pipelined in about seven stages: sign and
leading-zero count, normalize, exponent compare, align with sticky, add,
leading-zero count and normalize, round and specials. The accumulator is read
in the compare stage and written in the round stage. The next block arrives 32
cycles later, so no forwarding is needed.

2.4 Drain and results
---------------------

At the tile's last block each PE copies its accumulator into a shadow
register. The sequencer then shifts the shadows south in all four strips at
once, one row per cycle. The top joins the four 64-bit slices into a 256-bit
row, writes it into the output buffer, and the result stream sends each row
as two 128-bit beats. The shadows are free again after four cycles, long
before the next tile ends.

2.5 Registers and result flags
------------------------------

The ring node holds eight registers, given in section 8.2 of the interface
specification: ``ID`` (``0x4D``), ``REVISION``, ``SCRATCH``, ``STATUS``,
``ERROR``, ``TILES_DONE``, ``CORE_SCRATCH`` and ``NONFINITE``. ``REVISION``
reads ``0x03`` from release 1.4, ``0x02`` in releases 1.2 and 1.3 and
``0x01`` before. The ring domain holds ``ID``,
``REVISION`` and ``SCRATCH`` at ``0x00`` to ``0x02``, and the core domain
the other five at ``0x10`` to ``0x14``. The ring side passes the low three
address bits of a core access through the crossing as its index, so that
``0x14`` reaches the core as index 4.

``NONFINITE`` (release 1.2) gives training software that scales its loss
dynamically the NaN and infinity results of a step. The result stream's
output stage decodes the four FP32 words of its output register and, in a
cycle in which ``res_valid`` and ``res_ready`` are both high, flags a NaN
(exponent ``0xFF``, fraction not zero) or an infinity (exponent ``0xFF``,
fraction zero) in any word. The ring node keeps the two flags as sticky
core registers, cleared by the core reset and not by the ring reset. A
write with index 4 clears the flags given by data bits 1:0 in the cycle in
which the core applies the request, and a flag set in that cycle stays set.
The flags add two flops and the word decode at the top, and the index a
third bit on each side of the crossing. The strips do not change. Release
1.2 was built as a functional ECO on release 1.1's routed top level (run
r14), and release 1.3 builds both levels from this RTL again, with spare
cells (floorplan document, section 13).

Bit 2 of ``NONFINITE`` (release 1.4) warns the same software while the
results are still finite, so that it can lower its scale before a step
overflows. It flags a word whose biased exponent is ``0xF0`` or more, a
magnitude of at least 2\ :sup:`113`, which is within a factor of
2\ :sup:`15` of the FP32 limit. NaN and infinity words have exponent
``0xFF`` and set it too. The output stage decodes the four top exponent bits
(bits 30:27) of each word of its output register, and a beat with all four
set in any word raises ``beat_large`` in a cycle in which ``res_valid`` and
``res_ready`` are both high. The top carries it to the ring node as
``result_large``, where it sets a third sticky flag that follows the clear
and reset rules of the other two. A write with index 4 clears it where data
bit 2 is 1, a set in the cycle of its clear wins, the core reset clears it
and the ring reset leaves it. A read returns the three flags in bits 2:0.

Release 1.4 is made in the metal layers alone on release 1.3's top level,
with its spare cells, and the strip's RTL and layout do not change. The
flag takes one spare scan flop, clocked from a leaf of the ``clk`` tree and
stitched into one of the top's scan chains, so that no register of the
function stays off the chains (section 5.3). The spares at the result
stream form the decode of the four words and its gating with the transfer,
and those at the ring node the flag's hold, clear and set, bit 2 of the read
data and bit 0 of ``REVISION``. Section 10 of the integration notes gives how a
metal-only change uses the spares.

3 Units
=======

Every unit is one module in its own file. The units and their levels are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``mxu_fp_convert``
     - strip
     - Scale add, sign and magnitude, leading-zero count, normalize
   * - ``mxu_fp_accumulate``
     - strip
     - Align, add, normalize, round to nearest even, flush to zero, specials
   * - ``mxu_pe_mac``
     - strip
     - Int8 product and 21-bit block sum
   * - ``mxu_pe``
     - strip
     - Operand registers, MAC, FP path, accumulator, shadow and drain stage
   * - ``mxu_wgt_bank``
     - strip
     - Weight gather, ping-pong weight SRAMs, scale SRAM, read-out, column
       skew
   * - ``mxu_strip``
     - strip
     - Eight PEs, weight bank, drain outputs, reset pipeline
   * - ``mxu_cmd_queue``
     - top
     - Command intake, decode and checks, queue of four commands
   * - ``mxu_act_load``
     - top
     - Activation intake and SRAM writes
   * - ``mxu_wgt_dist``
     - top
     - Weight intake and fan-out of one slice per strip
   * - ``mxu_sequencer``
     - top
     - Bank states, compute schedule, strip starts, drain schedule, credits
   * - ``mxu_row_skew``
     - top
     - Activation read-out, byte select and per-row delay
   * - ``mxu_drain_collect``
     - top
     - Four drain slices into 256-bit output buffer writes
   * - ``mxu_result_out``
     - top
     - Output buffer reads, 256-to-128 split, result stream, NaN,
       infinity and large words of a transferred beat
   * - ``mxu_ring_node``
     - top
     - Ring protocol, register map, ``NONFINITE`` flags, crossings to and
       from the core
   * - ``mxu_tile``
     - top
     - Top level
   * - ``mxu_sram_*``, ``mxu_clock_gate``, ``mxu_clock_mux``, ``mxu_sync``,
       ``mxu_reset_sync``
     - both
     - Wrappers of the SRAM macros, clock gate cells, the test clock mux and
       synchronizers

4 Memories
==========

The design holds 17 single-port SRAM macros of the kit. Each wrapper gates the
macro's clock with its access enable, so that the macro's clock power follows
its access rate. The macros are given in the following table.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Word
     - Access during compute
   * - Weights, ping-pong
     - 2 per strip
     - ``fakeram7_128x64``
     - Four K steps of two columns, address K / 4
     - One read every 4 cycles
   * - Weight scales
     - 1 per strip
     - ``fakeram7_64x21``
     - Two column scales, address {bank, block}, 16 bits used
     - One read every 32 cycles
   * - Activations, ping-pong
     - 2
     - ``fakeram_256x64``
     - Two K steps of four rows, address K / 2
     - One read every 2 cycles
   * - Activation scales, ping-pong
     - 2
     - ``fakeram_32x46``
     - Four row scales, address block, 32 bits used
     - One read every 32 cycles
   * - Output buffer
     - 1
     - ``fakeram7_64x256``
     - One row of eight FP32 results, 16 tiles deep
     - Four writes and four reads per tile

Unused bits are written as zero and never read. The kit ships no behavioural
model for some of these macros, so the project's own models of all five stand
in the testbench and in the sign-off configurations. Every macro view is
typical-only, so SRAM timing is an estimate and is derated by 10% in place of
5%. Every SRAM input needs about 50 ps of hold at every corner, so the
floorplan leaves room for about five hold buffers on each input. With the
kit's delay cell in the hold repair, one or two serve an input.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

``clk`` (1.25 ns) clocks everything except the ring node, which runs on
``ring_clk`` (5.0 ns, asynchronous). In test mode the clock mux
``mxu_clock_mux`` gives the ring node ``clk``, so that every register shifts on
the ``clk`` pin. Scan shift runs at 10 ns. Clock gates are the kit's ICG cells
behind ``mxu_clock_gate``, with their test enable on ``scan_en``. They gate the
PE's FP stages, scale, accumulator and shadow registers, the weight read-out
registers, the drain collection and every SRAM clock.

5.2 Resets
----------

Each domain has one reset synchronizer, asynchronous in assertion and
synchronous in release, built from the kit's set-reset flop and bypassed in
test mode. Every other register resets synchronously from it, because the
kit's scan flops have no asynchronous reset. A gated register group that holds
state has the reset in its gate enable, so that it sees the reset edge. The
strips take the synchronized core reset through a pipeline of two registers.
The readies and ``ring_out_valid`` are gated by their domain's synchronized
reset, and the readies stay low until the strips' pipeline has released.

The ring-to-core and core-to-ring crossings are request and acknowledge
toggles through two-flop synchronizers, with the data held stable while a
toggle is in flight. Each side keeps an up flag that its own reset clears
and that only a completed exchange with the other side sets again, so that a
reset pulse of any length is held until the other domain has seen it. A side
clears its toggles only after the other side has stopped, and both sides
leave idle only after both have cleared. Neither side can then take a toggle
left from before the reset as a new request or answer.

5.3 Scan
--------

Scan is full scan with chains of at most 2,000 flops: three chains in each
strip and two at the top, fourteen at the top's ports. Flops are swapped for
their scan twins after the floorplan and stitched by location after the first
global placement. Once the clock tree is built, each chain keeps its flops
and its two ends and is ordered again: flops on one leaf clock net stay
together, and the leaf groups run from the latest clock arrival at FF to the
earliest, in bins of 3 ps taken in placed order, so that a hop rarely
launches earlier than it captures. The reset synchronizer flops and the
unused spare flops (floorplan document, section 13) are the only registers
left off the chains. Test mode is entered and left with both resets asserted
and both clocks running.

6 Timing
========

6.1 Corners and derates
-----------------------

Sign-off times the SS (0.63 V, 100 C), TT and FF corners of the kit, with 5%
OCV and the end-of-life terms on top of it. The cell derates by corner are
given in the following table. Nets are derated by 0.95 early and 1.05 late at
every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late cells
     - Early data cells
     - Early clock cells
   * - SS
     - 1.11
     - 0.95
     - 0.91
   * - TT
     - 1.05
     - 0.95
     - 0.95
   * - FF
     - 1.05
     - 0.95
     - 0.91

SRAM instances take 10% in place of 5%, with the same end-of-life terms.
Uncertainty is 40 ps for setup and 8 ps for hold on ``clk``, and 150 ps and
8 ps on ``ring_clk``. The maximum transition at SS is 90 ps on data nets and
60 ps on clock nets.

6.2 Logic budget
----------------

At SS the late derate of 1.11 and the flop's clock-to-output and setup
leave about 1.0 ns of logic in a 1.25 ns cycle. The tightest loops, the
block-sum add and the accumulator, are kept inside one PE.

6.3 Skew
--------

The 100 ps skew target across the hierarchy is shared out. The strip's own
tree, gated branches included, stays within 40 ps at SS and FF. The top's
registers and SRAM clock pins arrive within 40 ps of the strips' mean arrival
at both corners, against routed strip views written one corner at a time. The
remaining 20 ps is margin. The project's flat timing reports the skew across
all levels.

7 Floorplan
===========

The floorplan is derived in the floorplan document. In short, a strip is a
tall rectangle of 53.46 x 143.64 um (aspect 1:2.69) at 48% starting
utilization, sized from the first synthesis,
with the two weight SRAMs in its north corners facing a centre channel, eight
PE regions below them and a 4 um channel between the PE columns for the clock
spine. The top die is 277.02 x 207.09 um. It places the four strips in a row with
plain channels of about 8.1 um, under
a west band for the activation memories and control, a north band for the
weight distribution and a south band for the drain collection, output buffer
and result stream. A 40 x 40 um keep-out in the south-east corner, for the
tile's aging and thermal monitor, holds no cells and no routing on M1 to M7.
The strips route on M1 to M6 with a clock trunk on M5 and M6. The top routes
signals on M1 to M7 with its trunk on M6 and M7, and M8 and M9 carry power.

8 Power
=======

The static IR drop of 3% per rail is shared as 1.0% for the strip and 2.0%
for the top, because the drops of the levels add. SRAM power is the macros'
Liberty power plus the specification's estimate of 1.5 mW for each 256x64,
128x64 and 64x256 macro and 0.4 mW for each smaller one.

At the top each strip is an abstract without power of its own, so the top's
IR analysis loads each strip instance with the strip's signed-off power, its
SRAM estimates included, at its M6 supply pins. The top's mesh therefore
carries the current of the whole tile, and the IR summary of ``make signoff``
checks that each strip draws its own power through those pins and that the
top's power is its own plus that of the four strips.

9 Size
======

The planned size is about 26,000 cells for each strip and 9,000 for the top,
about 113,000 in all. ROWS may be 3 or 4 and sets the size, at 8 MACs a row
a cycle. The first synthesis gave 16,665 cells a strip and 7,168 at the top,
below the estimates because a PE came out at about 1,900 cells, so ROWS stays
at 4, the value nearest the planned size.

The routed cells of each level are counted by class in the following table,
from the final databases of the release run r18 of release 1.3
(``make cell-classes``). A placed cell is every instance except fill, taps,
end caps, SRAMs and strips. Logic from synthesis keeps its name through
resizing and the scan flop swap. Placement buffers are those that
timing-driven placement inserts, and design repair covers slew, length and
tie cells. Spare cells and their tie cells are counted apart from the logic.

.. list-table::
   :header-rows: 1

   * - Class
     - ``mxu_strip``
     - ``mxu_tile``, own cells
   * - Logic from synthesis
     - 16,313
     - 7,255
   * - Port buffers
     - 267
     - 439
   * - Clock tree
     - 458
     - 210
   * - Placement buffers
     - 3,005
     - 2,146
   * - Design repair
     - 172
     - 494
   * - Setup repair
     - 2,049
     - 198
   * - Hold buffers
     - 279
     - 1,365
   * - Spare cells
     - 456
     - 324
   * - Spare tie cells
     - 152
     - 108
   * - Placed cells
     - 23,151
     - 12,539

The tile holds 4 x 23,151 + 12,539 = 105,143 placed cells, 7.0% under the
planned 113,000, of which 2,481 are hold buffers and 2,864 are spares and
their tie cells. The top is 3,539 cells over its estimate of 9,000, and its
placement buffers (2,146), hold buffers (1,365) and spares (432 with ties)
make up that excess. Its logic from synthesis (7,255) is under the
estimate. Logic that setup and power repair rebuilt counts as setup repair.
The spares are the only cells added beyond the function, as the plan for
metal-only changes gives; no logic was added or removed to
meet a size.
