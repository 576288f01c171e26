=======================
flatbill-mxu floorplan
=======================

1 Strip outline
===============

The strip ``mxu_strip`` is a tall rectangle whose width is set by its north
row of SRAMs and whose height is set by the starting utilization of 48%. The
first synthesis of the strip gives the cell area, and the scan flop swap
adds 0.073 um2 to each of its flops. The figures that size the outline are
listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 16,665 (3,887 flops)
   * - Cell area with scan flops
     - 2,670 um2
   * - Macro area (two ``fakeram7_128x64``, one ``fakeram7_64x21``)
     - 784 um2
   * - Tap cells
     - 43 um2
   * - Core area at 48%
     - 7,290 um2

The requirement's aspect ratio of at least 1:2.5 limits the die to about
54 um in width at this area. The outline is 53.46 x 143.64 um (1:2.69), with
a core margin of 1.08 um on every side, which gives a core of
51.30 x 141.48 um (7,258 um2) and 48% at the floorplan. All sizes lie on the
site grid (0.054 um) and the row grid (0.27 um).

2 Strip macros
==============

Every signal pin of the kit's SRAMs is on M4 at the macro's west edge, and
M1 to M4 are blocked over the macro, so no macro is rotated. The two weight
SRAMs stand in the north corners against the core edges. The western one is
mirrored about the y axis, so that both pin edges face the centre channel.
The channel is 51.30 - 2 x 16.72 = 17.86 um wide. The scale SRAM stands at
the foot of the channel, centred, which leaves 6.2 um in front of each
weight SRAM's pin edge, and its outputs sit over PE row 0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Lower left (um)
     - Orientation
   * - Weight SRAM, bank 0
     - 16.72 x 21.60
     - 1.08, 120.96
     - MY
   * - Weight SRAM, bank 1
     - 16.72 x 21.60
     - 35.66, 120.96
     - R0
   * - Scale SRAM
     - 5.51 x 11.20
     - 23.98, 120.96
     - R0

The channel holds the weight gather, the read-out and column skew, and the
SRAM hold buffers. At about five buffers on each of the 175 SRAM inputs, the
hold buffers need some 90 um2 of the 430 um2 that the channel and the row
gap below it leave free.

3 PE regions
============

Each PE instance (``g_row[R].u_pe_west`` and ``g_row[R].u_pe_east``) has its
own placement region. Row 0 lies at the north under the SRAMs and row 3 at
the south, so that weights and the drain move south through the rows. The
regions fill the core below the SRAM row, less a 2.16 um gap under the SRAMs,
a 2.16 um margin above the south edge and a 4.32 um channel between the
columns for the clock spine and its repeaters.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Region size
     - 23.49 x 28.89 um (679 um2)
   * - Columns (x)
     - 1.08 to 24.57 um and 28.89 to 52.38 um
   * - Rows (y, row 0 to row 3)
     - 89.91, 61.02, 32.13 and 3.24 um (lower edges)
   * - PE cell area after placement
     - 331 to 334 um2 (49% to 50% of a region)
   * - Core area outside the regions, less macros
     - 1,045 um2

The regions are inclusive. A PE's cells must stay inside its region, and
buffers that repair adds may also stand there.

4 Strip pins
============

Pins lie on M4 on the west and east edges and on M5 on the north and south
edges, 0.192 um apart unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``act_in_*`` of row r
     - West
     - Centred on PE row r
   * - ``act_out_*`` of row r
     - East
     - Same heights as ``act_in_*``
   * - ``clk``
     - North
     - Over the clock spine, x = 26.75 um
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``, ``seq_start``, ``seq_bank``, ``seq_blocks``
     - North
     - West of ``clk``, over the channel
   * - ``wgt_load_*``
     - North
     - East of ``clk``, over the channel
   * - ``drain_data``, ``seq_drain``
     - South
     - West half, 0.336 to 0.384 um apart on the track grid

The activation pins are at the same heights on both edges, so that the pins
of neighbouring strips face each other across the top's channels.

5 Strip power grid
==================

The strip's grid is built from the straps below. Its M6 straps are the
block's supply pins, which the top reaches from M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on every row
     - 0.018
     - 0.54
   * - M5
     - Vertical straps
     - 0.12
     - 5.4
   * - M6
     - Horizontal straps, pins
     - 0.288
     - 5.4

The SRAMs' supply pins on M4 are joined to the M5 straps. Tap cells stand in
every row at a distance of 25 um. Signals route on M2 to M6.

6 Top outline
=============

The top ``mxu_tile`` places the four strips in a row, west to east, on the
same rows. Its outline follows from the strip's size and the bands around
the strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Strip
     - 53.46 x 143.64
   * - Channel between strips
     - 8.10
   * - West band (die edge to ``u_strip0``)
     - 36.72
   * - East margin
     - 2.16
   * - South band (die edge to the strips)
     - 51.30
   * - North band (strips to die edge)
     - 12.15
   * - Die
     - 277.02 x 207.09

Each strip is then snapped onto the top's M4 and M5 tracks (0.048 um pitch),
because its pins lie on the strip's own tracks and the router reaches no pin
that is off the top's. This moves a strip by at most 0.024 um, so the
channels are 8.076 to 8.124 um wide and the strips' lower edge is at
51.312 um.

The south band is set by the 46.80 um height of the output buffer SRAM with
its rows above and below. Rows stop 0.54 um short of the north and south
edges of every macro and 2 um short of the east and west edges. The keep-out is the 40 x 40 um square at the
south-east corner, from (237.02, 0) to (277.02, 40). Its rows are cut back,
so that no tap cell lands there, and it carries a placement blockage and
routing obstructions on M1 to M7.

7 Top macros
============

The top's SRAMs are placed unrotated, with their pin edges facing the logic
that drives them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
   * - Activation SRAMs (``fakeram_256x64``)
     - West band, 6 um west of ``u_strip0``, stacked from 4 um above the south band
   * - Activation scale SRAMs (``fakeram_32x46``)
     - West band, above the activation SRAMs, right-aligned with them
   * - Output buffer (``fakeram7_64x256``)
     - South band, 4 um west of the keep-out

The activation loader and the activation ports face the SRAMs' pin edges.
The row skew outputs cross the SRAMs on M5 and M6 to the strip's west pins.
The drain collection and the result stream stand west of the output buffer,
under the middle strips, and the strips' drain pins in the west half of each
south edge keep the eastmost drain clear of the keep-out.

8 Top pins
==========

The top's pins are placed as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``act_*``
     - West (M4)
     - Below the activation SRAMs
   * - ``cmd_*``, ``ring_*``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - West (M4)
     - Above the SRAMs, down from the north-west corner
   * - ``clk``
     - North (M5)
     - Over the middle of the strips
   * - ``wgt_*``
     - North (M5)
     - West of ``clk``
   * - ``res_*``
     - South (M5)
     - West of the output buffer and the keep-out

9 Top power grid
================

The top's grid serves the bands with rails and M5/M6 straps, joins the
strips from M7 and carries the supply on an M8/M9 mesh whose straps are the
block's pins, for the feed points.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails
     - 0.018
     - 0.54
   * - M5, M6
     - Straps in the bands
     - 0.12, 0.288
     - 5.4
   * - M7
     - Vertical straps over the whole core, landing on the strips' M6
       pins
     - 0.544
     - 10.8
   * - M8, M9
     - Mesh, M9 straps as pins
     - 1.6
     - 21.6

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a
cut pitch of 0.114 um, because the kit's deck asks for wider cut spacing
than the default arrays give. Signals route on M2 to M7.

Each rail carries the currents below at the sign-off power of the release
run r10 (TT, 0.7 V, workload activity, the specification's SRAM estimates
included). They are estimates, because the SRAM views are typical-only. The
top's mesh carries the whole tile, because the top's analysis draws each
strip's own power through the vias onto its M6 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Current per rail (mA)
     - Static drop VDD, VSS (%)
     - Share (%)
   * - ``mxu_strip``, inside the strip
     - 8.44
     - 12.06
     - 0.26, 0.23
     - 1.0
   * - ``mxu_tile``, top cells and SRAMs
     - 12.48
     - 17.83
     -
     -
   * - ``mxu_tile``, four strips at their M6 pins
     - 33.77
     - 48.24
     -
     -
   * - ``mxu_tile``, mesh in all
     - 46.25
     - 66.07
     - 0.93, 0.79
     - 2.0

10 Strip clock tree
===================

The strip's clock trunk runs on M5 and M6 from ``clk`` to the last buffer
stage. The root buffer stands under the clock pin, just below the SRAM row,
so that the port sees a single input. It drives a buffer at the middle of
the 4.32 um channel between the PE columns, which drives the M5 spine both
ways. The spine ends at five branch buffers in the channel: one at the
height of each PE row and one for the logic between the SRAMs. Each branch
reaches its row on M6, and the tree builder adds the levels below the
branches, clock gates included. The tree builder also buffers the spine net
itself, with four buffers in the channel (``clkbuf_leaf_0_clk_spine_net`` to
``clkbuf_leaf_3_clk_spine_net``, BUFx6f to BUFx12f) between ``clk_spine`` and
the branch buffers. The spine runs about 102 um, from row 3 at 17.7 um to
the north branch at 119.4 um, and about 58 um of it lies north of
``clk_spine``. The clock slew at every clock pin stays under 28 ps against
the 60 ps limit (release run r10).

The trunk cells are listed below.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Place (um)
   * - ``clk_root``
     - BUFx12f
     - Spine channel, top row under the SRAMs
   * - ``clk_spine``
     - BUFx16f
     - Spine channel, between rows 1 and 2
   * - ``clk_branch_north``
     - BUFx12f
     - Spine channel, beside ``clk_root``
   * - ``clk_branch_row0`` to ``clk_branch_row3``
     - BUFx12f
     - Spine channel, at each row's centre

Every clock gate is the double-strength ICG cell, because the single one
drove its longer branches past 60 ps. The tree builder balances the branches
behind the gates only to about 55 ps, so each leaf driver whose registers
arrive more than 28 ps before the latest ones gets a delay buffer at its
input after the tree is built.

A clock net is a trunk net when a buffer, an inverter, a delay cell or a
strip clock pin lies anywhere below it, through clock gates and the ring
clock mux. The net from a leaf buffer into a clock gate is therefore a trunk
net when the gate drives buffers of its own. The strip has 36 such nets, up
to 20 um long, and they add about 330 um to M5 and M6. Every trunk net is
held to the trunk layers for routing. The final stage lists each wire or via
of a trunk net that lies off those layers, unless it lies below them and
within 1.0 um of the net's own pins, and the stage fails if the list is not
empty.

11 Top clock tree
=================

The top's clock trunk runs on M6 and M7 in the north band. The root buffer
stands in the top row under the ``clk`` pin. Its output net runs both ways
along the band to two branch buffers, one midway between the clock pins of ``u_strip0`` and
``u_strip1`` and one midway between those of ``u_strip2`` and ``u_strip3``,
about 61 um each way. Each branch drives two strip drivers over about 31 um.
A strip driver stands in the first row above its strip, right over the
strip's clock pin, so that the M5 pin is reached by pin access alone and no
clock wire crosses a strip. Every strip pin is thus reached over the same
length of wire through the same cells.

The trunk cells are listed below.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Place
   * - ``clk_root``
     - BUFx16f
     - North band, top row, under ``clk``
   * - ``clk_branch_west``, ``clk_branch_east``
     - BUFx12f
     - North band, midway between the strip pins of each pair
   * - ``clk_strip0`` to ``clk_strip3``
     - BUFx12f
     - First row above each strip, over its clock pin
   * - ``clk_branch_core``
     - BUFx12f
     - North band, under the root

The core branch drives the top's own registers and the clock gates in front
of the SRAMs, so that the SRAM clock pins hang on the register tree and not
on a tree of their own. Trunk nets are found as in the strip (section 10) and
are held to M6 and M7. The core branch is balanced against the insertion
delay that the routed strip's timing views give
(``min_clock_tree_path`` and ``max_clock_tree_path``, one view for each
corner). The model writer gives these two arcs without derates, with or
without derates in its session, so the balance is struck on the strip's
underated tree and flat timing measures the derated skew across the
levels. The strips' mean arrival is taken as the arrival at each strip pin
plus the middle of those two delays. After the tree is built, the core
branch is delayed a buffer at a time at its input while one more buffer
brings the mean arrival of the top's own sinks nearer the strips' mean at
the worse of SS and FF. In run r16 the final layout's own sinks spanned
-15.1 to +9.8 ps (SS) and -3.9 to +10.0 ps (FF) around the strips' mean.
The top's registers and SRAM clock pins must arrive within 40 ps of the
strips' mean arrival at SS and FF, and every stage report gives that
spread.

12 Routing and hold
===================

Hold is repaired three times with the kit's largest delay cell: after the
tree and on global routes with an aim of 5 ps, and on extracted parasitics
after detailed routing with an aim of 3 ps, each on top of the 8 ps hold
uncertainty. Each round of the last repair is routed and extracted again.

The first two repairs read some paths 20 to 30 ps shorter than the routed
wires do. These are mostly port paths, whose budget counts from a reference
register's early clock against the capturing register's late clock, and the
drain and SRAM inputs. In the strip, ``act_in_data[5]`` holds with 15 ps at
SS and 25 ps at FF without its delay cell, and ``act_out_data[5]`` and
``drain_data[7]`` with 28 ps and 21 ps at FF. After the first detailed
route, every delay cell whose worst hold path, less the cell's own delay,
keeps 10 ps in every scene of the stage is therefore taken out, and the
changed nets are routed again before the repair on extracted parasitics
(``flow/hold_recovery.tcl``). This explains the one delay cell that each
activation and weight load input of the strip took in release 1.2: it was
needed by the estimates, not by the routed wires.

SRAM clock drivers are left out of the skew trim of the clock tree stage,
so an SRAM clock is never delayed to the latest registers. The SRAM clock
pins are not scheduled earlier than the tree gives them. No read path gains
from it, since every SRAM read path keeps more than 790 ps of setup slack at
SS at both levels. An earlier SRAM clock would only save delay cells on the
SRAM inputs, and the two ways to get it were tried in the strip without
success. Taking out the buffer between an SRAM's clock gate and its clock
pin left the pin at about 160 ps of slew, and moving the gate up one level
of the tree would put the pin about 45 ps ahead of the registers' mean.

The top's layout constraints hold ``test_mode`` low, so that the ring node
stays on ``ring_clk``. In scan shift the ring node is clocked from ``clk``
through the ring clock mux, and its ring ports are timed against ``clk``.
The routing and final stages of the top therefore add the shift mode as
scenes of its own at both corners, and the repair after routing covers
both modes.

The final stage writes the DEF and netlist before extraction, writes the
SPEF, and reads that SPEF back for its reports, so that the reports time the
parasitics that are handed over.

13 Spare cells
==============

Both levels carry spare cells from release 1.3, so that the next change of
function can be made in the metal layers alone. The spares stand in full
groups of 24 cells near the logic that later fixes are likeliest to touch,
and in light groups of 12 on a grid that covers the rest of the core. Their
inputs are tied low and their outputs are left open. The mix of a group,
the anchors and the spacing are set in ``flow/spare_plan.txt``, and
``flow/spares.tcl`` inserts the groups in the placement stage.

13.1 Kinds
----------

The mix is derived from the last change of function, release 1.2's
``NONFINITE`` flags, mapped by hand onto the kit's cells. The kit has no
2:1 mux, so a mux is an ``AO22`` with an inverter on its select where the
inverse does not already exist. The change is given below as the cells it
would have taken in metal alone.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in release 1.2's change
   * - ``INVx1``
     - 15
     - Fraction zero, flag and index polarities, address terms
   * - ``BUFx2``
     - 6
     - Repeaters on the two flag wires, 227 um from the result stream to
       the ring node
   * - ``NAND2x1``
     - 11
     - Exponent and fraction merges, address ``0x14``
   * - ``NOR2x1``
     - 9
     - Word NaN and word infinity, clear decode
   * - ``NAND3x1``
     - 3
     - Transferred beat, clear decode
   * - ``NOR3x1``
     - 9
     - Fraction merges, clear decode
   * - ``AND2x2``
     - 7
     - Read data and ``core_scratch`` write gated by the third index bit
   * - ``AND4x1``
     - 10
     - Exponent all ones, address ``0x14``
   * - ``OR4x1``
     - 26
     - Fraction non-zero, any word of a beat
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 2
     - Flag hold, clear and set under the core reset
   * - ``AO22x1``
     - 6
     - Load muxes of the third index bit, read data, ``REVISION``
   * - ``SDFHx1``
     - 4
     - ``nonfinite[1:0]``, ``request_index[2]``, ``command_index[2]``

The change thus takes 106 gates and 4 flops. Of the gates, 66 detect NaN
and infinity in the four FP32 words of a result beat. Each word needs an
8-input AND of its exponent (two ``AND4`` and a ``NAND2``) and a 23-input
OR of its fraction (six ``OR4``, two ``NOR3`` and a ``NAND2``), and a
``NOR2`` each for the word's NaN and infinity. The ring node's part is
the third index bit on both sides of the crossing, the decode of
``0x14``, the read and clear of the flags and the new ``REVISION``.

A full group holds 22 gates and 2 flops, as listed below. Small fixes mostly
add a term to a condition, invert a signal, hold or clear a state bit,
select between two values or compare two, so the mix leans on inverters,
``NAND2`` and ``NOR2``, the AOI and OAI gates, a mux, ``XOR2`` and
``XNOR2`` and one buffer. Release 1.2's change used no XOR, but counter
and compare fixes do. A full group keeps one ``AND4`` and one ``OR4``, because
a wide reduction can also be built as a NAND and NOR tree, and an AOI or
OAI gate with two inputs joined serves as a ``NOR2`` or a ``NAND2``. The
flops are the flow's scan flop ``SDFHx1``, so that a fix can stitch one
into a chain. A light group serves a place with no anchored logic, where a
fix is mostly an inverter, a gate, a mux or a flop, and it keeps 11 gates
of the commonest kinds and one flop.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Full
     - Light
   * - Inverter
     - ``INVx1_ASAP7_75t_L``
     - 3
     - 2
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 3, 3
     - 2, 2
   * - NAND3, NOR3
     - ``NAND3x1_ASAP7_75t_L``, ``NOR3x1_ASAP7_75t_L``
     - 1, 1
     - 0, 0
   * - AOI21, OAI21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 2, 2
     - 1, 1
   * - AOI22
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0
   * - Mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 1
   * - XOR2, XNOR2
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1, 1
     - 1, 0
   * - AND4, OR4
     - ``AND4x1_ASAP7_75t_L``, ``OR4x1_ASAP7_75t_L``
     - 1, 1
     - 0, 0
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 1

In these kinds, release 1.2's wide ORs become NAND and NOR trees. Its
detection merges some 130 signals into two flags. A full group's 16
merging gates merge 22 signals with the AOI and OAI inputs joined, and up
to 30 where an ``AO22`` or ``AOI22`` merges the flags of two words. The
detection thus takes about six full groups, and the ring node's part,
some 40 gates and the four flops, about two. Release 1.2's change would
therefore have taken about eight full groups, with the repeaters of its
two long wires drawn from groups along the way.

At the top, the ring node's two groups hold its part, and four more full
groups lie within 26 um of them. The result stream's two groups and the
drain collection's lie within 34 um of one another and hold 66 gates,
about two thirds of the detection in these kinds. The next groups there
are light grid groups 45 um and more away, so a change of release 1.2's
size at the result stream would reach beyond the planned 50 um.

13.2 Count
----------

The spares are about 2% of each level's placed cells, and the plan allows
1.5% to 3%. They are counted apart from the logic, in the rows
``spare cells`` and ``spare tie cells`` of the cells by class. The strip
has 19 full groups, which hold 456 spares and 152 tie cells, against
about 22,900 other placed cells (2.0%). The top has 10 full groups and 7
light ones, which hold 324 spares and 108 tie cells, against about 12,400
other placed cells (2.6%).

13.3 Place
----------

Each anchored group stands at the centroid of the registers that it
serves, moved to the nearest clear place, and must lie within 25 um of
that centroid. The strip's groups lie at most 6.1 um from theirs and the
top's 13.0 um. The anchors are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Registers
   * - ``mxu_strip``
     - ``pe_r0_west_control`` to ``pe_r3_east_control``
     - Each PE's valid flags, block start and end and last product of the
       multiplier, and the valid flags of the converter and the accumulator
   * - ``mxu_strip``
     - ``pe_r0_west_accumulator`` to ``pe_r3_east_accumulator``
     - Each PE's accumulator and drain shadow
   * - ``mxu_strip``
     - ``weight_read``, ``scale_read``
     - Read side of the weight bank, weight scale reads
   * - ``mxu_strip``
     - ``drain``
     - Drain data and reset pipeline
   * - ``mxu_tile``
     - ``ring_node_ring``, ``ring_node_core``
     - Ring side of the ring node (request, response, ``SCRATCH``), core
       side (command, core registers, ``NONFINITE``)
   * - ``mxu_tile``
     - ``sequencer``, ``command_queue``
     - Every register of each
   * - ``mxu_tile``
     - ``result_control``, ``result_data``
     - Result stream's valid, last, skid and read-side registers, its
       output data register
   * - ``mxu_tile``
     - ``drain_collect``
     - Output buffer write address and enable, slots, row count, capture
   * - ``mxu_tile``
     - ``row_skew``, ``activation_load``, ``weight_distribution``
     - Read requests and fetch, intake counters and SRAM writes of each

Light groups on a grid cover the rest of the core. The core is sampled
at clear places 5 um apart along the rows and two cell rows apart across
them, and every sample must lie within 45 um of a group, give or take one
5 um step. Groups are added one at a time. Each goes to the clear sample
that lies a step inside the reach of the first uncovered one and covers
the most uncovered samples, which lines the groups up along a thin band
such as the top's north band. A metal-only connection is planned to reach
about 50 um, so every clear place of the core has a group within reach.
The strip needed no grid group, because its anchors leave no place in the
core outside the SRAMs more than 28.4 um from a group. The top has seven,
three of them in the north band.

A group's place is the centre of a 6 um square, which must lie in the core
and clear of the following areas:

- every SRAM and strip, with a margin of 2 um,
- the placement blockages, the top's keep-out among them,
- the channels, which are the gaps under 10 um between two strips or two
  PE regions side by side, with a margin of 2 um. These are the top's
  channels between the strips and the strip's clock spine channel between
  the PE columns. The strip's gaps between SRAMs hold the SRAM hold buffers
  and stay open.

A group whose place lies in a PE region joins that region's group, so its
cells stay inside the region with the PE's.

13.4 Connections
----------------

Every input of a spare is tied low through the group's own ``TIELOx1``
cells. A tie cell drives at most 8 pins and is placed beside its loads,
which keeps the tie nets short and light, well within the slew limit.
The longest spans 4.1 um (half-perimeter) in the strip and 3.5 um at the
top. Outputs are left open.

A spare flop has its clock, data, scan enable and scan input tied low.
It is off the clock tree and out of the scan chains. On the tree the
spare flops would add about 1% to the clock sinks (38 to the strip's
3,887, 27 to the top's 2,297), cost clock power in every cycle and take
skew budget from the leaf groups they joined. A fix that uses a spare
flop connects its clock to the nearest leaf net of the tree in metal.
Every group lies within 21 um of a clock buffer in the strip and within
41 um at the top. The fix's timing is then closed as part of the
change. The scan chains stay as they are, so that a metal fix does not
reorder them. A fix that uses a spare flop in function logic either
accepts that this flop is not scanned or stitches it into the nearest hop
of a chain in metal.

13.5 Insertion
--------------

``flow/spares.tcl`` inserts the groups in the placement stage, after
global placement and scan stitching and before the port buffers, design
repair and the clock tree. The groups are legalized once and then fixed
in place. The gates, the tie cells and the tie nets carry ``dont_touch``.
The flops carry none, because the tree builder stops on a flop under
``dont_touch``, and are fixed like the rest. No later step moves, resizes
or removes a spare, which ``make spare-check`` shows on the final layout
of each level.

A spare is named ``spare_<group>_<kind><n>`` (for example
``spare_drain_inverter1``), a tie cell ``spare_<group>_tie<n>`` and its net
``spare_<group>_tie<n>_net``. The step writes the groups' places to
``spare_groups.txt`` and every inserted cell to ``spares_inserted.txt`` in
the level's build folder.

13.6 Hand-off
-------------

The spare-cell map of each level, ``spare_map_<level>.csv``, is written
from the final layout at hand-off (integration notes, section 1), and
section 10 of the integration notes tells how a metal-only change uses it.

13.7 Spares used
----------------

Release 1.4 uses 22 of the top's 324 spares for ``NONFINITE`` bit 2 and
leaves the strip's untouched. The cells by group are listed below, with
the function of each in ``eco/near_overflow.eco``.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Function
   * - ``result_data``
     - OR4, three NOR2, AOI22, NAND3, buffer
     - Large words 0, 1 and 3, transferred large beat, first repeater
   * - ``result_control``
     - OR4, NOR2, NAND3
     - Large words 2 and 3, any word large
   * - ``grid01``, ``grid00``, ``grid03``, ``row_skew``
     - One buffer each
     - Repeaters of the set on its way to the ring node
   * - ``ring_node_core``
     - SDFHx1, inverter, NOR3, NOR2, AOI21, AO22, NAND3, OAI21
     - The flag, its set, clear and reset, and its read

The set leaves the south band as one net and reaches the ring node
through five repeaters, the last four about 73, 80, 66 and 102 um apart. No spare lies
between ``grid03`` and ``row_skew``, where the activation SRAMs fill the
west band, so that leg is the one connection routed above M4.
