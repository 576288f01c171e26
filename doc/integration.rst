=================================
flatbill-mxu integration notes
=================================

The tile ``mxu_tile`` is handed to chip integration as a hard macro. It holds
four instances of the hardened partition ``mxu_strip`` (``u_strip0`` to
``u_strip3``, west to east), five SRAM macros and the top's own logic. These
notes give what is needed to place, power, time and test the tile in the
chip. The ports and their behaviour are given in the interface specification
and the port budgets in the timing constraints.

1 Hand-off
==========

``make handoff`` builds both levels to GDS and collects their views into
``build/handoff/mxu_strip/`` and ``build/handoff/mxu_tile/``. Every view
comes from the routed final stage of its level. Release 1.3 builds both
levels from their RTL, and release 1.4 changes only the top's routing
layers on that layout (section 10). The folder also holds
``MANIFEST``, whose first line names the commit, whose second is a column
header and whose other lines name
the make target and script that made each file, and ``SHA256SUMS``. The
files of each level are listed below with the stage, make target and script
that made them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Stage
     - Make target
     - Script
   * - ``<level>.gds``
     - Layout, with the kit's cell layouts merged in
     - GDS
     - ``mxu_strip-gds``, ``mxu_tile-gds``
     - ``scripts/def2stream.py``
   * - ``<level>.lef``
     - Abstract, with obstructions as in sections 5 and 8
     - Views
     - ``strip-views``, ``tile-views``
     - ``flow/strip_views.tcl``
   * - ``<level>.ss.lib``, ``<level>.tt.lib``, ``<level>.ff.lib``
     - Timing models at SS, TT and FF, one session a corner
     - Views
     - ``strip-views``, ``tile-views``
     - ``flow/strip_views.tcl``
   * - ``<level>.v``
     - Netlist, fill and tap cells included
     - Final
     - ``mxu_strip-final``, ``mxu_tile-final``
     - ``flow/finish.tcl``
   * - ``<level>.spef``
     - Parasitics of the routed block, for every corner
     - Final
     - ``mxu_strip-final``, ``mxu_tile-final``
     - ``flow/finish.tcl``
   * - ``<level>.sdc``
     - Committed constraints, every mode and corner
     - None, copied from ``constraints/``
     - ``handoff``
     - None
   * - ``<level>.<mode>.<corner>.sdc``
     - Resolved constraints of mode ``func`` or ``shift`` at SS, TT or FF,
       with the corner's derates
     - Views
     - ``handoff``
     - ``flow/strip_views.tcl`` (``VIEWS=sdc``)
   * - ``pin_order_<level>.csv``
     - Pin order (section 4)
     - Final
     - ``pin-order``
     - ``scripts/pin_order.tcl``
   * - ``<level>.scan_chains.txt``
     - Scan chains in shift order (section 7)
     - Clock tree
     - ``mxu_strip-cts``, ``mxu_tile-cts``
     - ``flow/scan_stitch.tcl``, ``flow/scan_order.tcl``
   * - ``ring_register_map.csv``, top only
     - Register map of the ring node (section 6)
     - None, from the interface specification
     - ``handoff``
     - ``scripts/ring_map.py``
   * - ``spare_map_<level>.csv``
     - Spare cells of the level by group, with their kinds and places
       (section 10)
     - Final
     - ``handoff``
     - ``scripts/spare_map.py``

``make handoff`` writes the folder only when two checks have passed. The pin
order files must match a fresh generation from the final DEF
(``make pin-order-check``), and every resolved constraints file must hold
the derates of its corner as section 3 of the timing constraints gives them
(``make handoff-sdc-check``, ``scripts/check_derates.py``).

The GDS of the top contains the strip's layout under cell names prefixed
with ``mxu_strip_``, while the kit's cells stay shared. The SRAM cells
(``fakeram*``) are empty in both GDS files, because the kit has no layout
for them. The integrator must put the memory layouts in their place.

The kit has one set of extraction rules, and each level is extracted once
at its final stage. One SPEF a level therefore serves every corner.

Each timing model is written at its corner with no derates, and the reader
applies its own corner's derates to the model once, as the top does with the
strip's models (section 3 of the timing constraints). The reader's cell
derates reach the model's delay arcs but not its setup and hold checks, which
contain the block's own input paths and clock tree without derates. Read
that way, paths into a strip came out up to 45 ps more optimistic in setup
and in hold at SS than flat timing of the same paths (run r09). For
the tile, the port budgets of section 5 of the timing constraints are
therefore what the chip must meet, and a model's setup and hold arcs at the
tile's inputs may show more slack than the tile has. The models are written
from the layout view of each level's constraints (``SIGNOFF_MODE`` unset)
without the driving cells. The top's layout view holds ``test_mode`` low
and leaves ``scan_en`` free, so the top's model covers the functional paths
and the scan enable. The model writer also leaves out the exceptions with
``-to``, which are the clock crossings inside the top, and a model may
therefore be slightly tighter than the block.

The committed constraints take the mode from ``SIGNOFF_MODE`` and the corner
from ``SIGNOFF_ROLE``, and they call the sign-off helper for the clock
arrival that the port budgets count from. An integrator without that helper
reads the resolved constraints, in which the budgets refer to a fixed
register clock pin near the mean arrival of the routed tree, and the driving
cell and the corner's derates are included.

The register map is taken from section 8.2 of the interface specification
and holds one register a row, with the columns ``address``, ``name``,
``domain``, ``access``, ``reset`` and ``content``. The access is ``RO``,
``RW`` or ``W1C`` (read, and a write of 1 clears the bit, section 6).
Inline literals of the specification are written as plain text. The
generator fails on a missing section, a row with a missing cell, an address
or reset value that is not a byte in hexadecimal and an address given
twice.

Each level holds groups of spare cells for later metal fixes, placed at the
registers that such fixes are likeliest to touch and on a grid elsewhere.
Every input of a spare is tied low by a tie cell of its own group, every
output is open, and every spare is fixed in place. The spare-cell map lists
one spare a row, with the columns ``instance``, ``kind``, ``master``,
``group``, ``x_um`` and ``y_um`` (the lower-left corner), ``orientation``,
``inputs``, which names each input pin with its net as ``pin=net``, and
``function``, which is empty for an unused spare and gives the use of a
spare that a metal-only change has taken (section 10).
``make spare-check`` holds both final layouts to the spare plan
(``flow/spare_plan.txt``), and ``make spare-check-selftest`` shows it
failing on deliberate faults.

``make handoff-record HANDOFF_RECORD=runs/<name>.rst HANDOFF_TITLE=...``
writes a record of the folder as it stands, with the commit and each file's
size, SHA-256 and maker (``scripts/handoff_record.py``). It fails if a file
in ``MANIFEST`` is missing, a file is not in ``MANIFEST`` or a file does not
match ``SHA256SUMS``. ``make handoff-sdc-check-selftest``,
``make ring-map-selftest`` and ``make handoff-record-selftest`` show each
of these checks failing on a deliberate fault.

2 Clocks and resets
===================

Every clock and reset is an input on M4 (west) or M5 (north). The
integrator must drive them as below. The driving cell and load that the
constraints assume are given in section 4 of the timing constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Function
     - How it must be driven
   * - ``clk``
     - north
     - Core clock, 1.25 ns, and the scan shift clock
     - Running whenever a reset is asserted or ``test_mode`` changes.
       Scan shift runs at up to 100 MHz.
   * - ``ring_clk``
     - west
     - Register ring clock, 5.0 ns, asynchronous to ``clk``
     - Running whenever ``ring_rst_n`` is asserted or ``test_mode``
       changes. It reaches no register in test mode.
   * - ``rst_n``
     - west
     - Core reset, active low
     - Asserted asynchronously and held as section 9 of the interface
       specification asks. Released in any cycle, because it is
       synchronized inside.
   * - ``ring_rst_n``
     - west
     - Ring reset, active low
     - As ``rst_n``, counted in ``ring_clk`` cycles

The insertion delay of each clock, from the pin to the registers, is given
by the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
top's timing models, without derates. The chip applies its corner's clock
derates to them.

``clk`` reaches the four strips through drivers of equal length, as
described in section 11 of the floorplan. The chip's tree must therefore
balance to the tile's ``clk`` pin with that insertion delay, not to the
strips.

3 Port budgets
==============

The input and output budgets of the top are given in section 5 of the timing
constraints, and those of the strip, which are internal to the tile, in
section 6. Every budget counts from the mean clock arrival at the port
registers, and the timing models carry the resulting setup, hold and
output arcs against ``clk`` and ``ring_clk``. The resets are bounded from
the pin and carry no hold check (section 7 of the timing constraints).

Every minimum input delay of the top is 0 against the mean clock arrival
at its port registers. It rests on the following assumption about the
chip. The register that launches a load-stream, command or ring input is
clocked no earlier than the tile's ``clk`` (or ``ring_clk``) pin by more
than its own clock-to-output delay and the route to the tile's pin, so
that the data at the pin changes no earlier than the tile's reference
register's clock edge. A chip that clocks those senders earlier than the
tile must add the difference as delay on its side. The tile's timing
models state the hold each input needs, at each corner, against the clock
pin.

4 Pin order
===========

The signal pins of each level are listed in ``doc/pin_order_mxu_tile.csv``
and ``doc/pin_order_mxu_strip.csv``, which ``make pin-order`` writes from
the final DEF and ``make pin-order-check`` compares with a fresh
generation. The columns of the files are given below.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``pin``
     - Port name, bus bits as ``name[n]``
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``order``
     - Position along the edge from 1, west to east on the north and
       south edges and south to north on the east and west edges
   * - ``layer``
     - Pin layer
   * - ``x_um``, ``y_um``
     - Centre of the pin shape in um, from the lower left corner of the
       block

Rows are sorted by edge (north, east, south, west) and then by order. The
supply pins are straps across the block and are left out (section 5).
Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges. Each pin shape is 0.024 um wide and reaches 0.084 um into the
block. The top has 508 signal pins and no pin on its east edge.

5 Power
=======

The tile has one supply, ``VDD`` and ``VSS``. The grids of both levels are
given in sections 5 and 9 of the floorplan. The strip's supply pins are its
horizontal M6 straps. The top runs vertical M7 straps over the strips and
lands them on the strips' M6 pins with via arrays. The M7 straps join the
top's M8 and M9 mesh, which also feeds the rails and the M5 and M6 straps
of the bands and the SRAMs' M4 pins.

The top's supply pins, and its only feed points, are its vertical M9
straps. They are listed below.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - First strap, x (um)
     - Pitch (um)
     - Width (um)
     - Extent, y (um)
   * - ``VSS``
     - 13
     - 5.28 to 6.88
     - 21.6
     - 1.6
     - 1.071 to 206.019
   * - ``VDD``
     - 13
     - 7.88 to 9.48
     - 21.6
     - 1.6
     - 1.071 to 206.019

The static IR budget of 3% per rail is shared between the levels as given
in section 8 of the specification. The top's share was analysed with the
supply fed at an assumed bump array, not at every strap: bumps 43.2 um apart
for each rail, the two rails offset by half a pitch, each bump landing on the
nearest M9 strap of its net and feeding it at points 4 um apart under a
16 um pad (``signoff/mxu_tile.bumps.toml``, written by
``scripts/bump_sources.py`` from the top's final DEF). The chip's bumps or
grid must feed the M9 straps at least as densely, and the drop in the chip
grid itself must be budgeted by the chip.

The strip's abstract closes M1 to M6 over its outline. The top's abstract
closes the implant layers and M1 to M7 over its outline less the keep-out
(section 8), M8 over the whole outline and M9 only over its straps, so the
chip can route on M9 between the straps.

6 Register ring
===============

The tile is one node of the register ring. The packet format, the hop count,
the status codes and the register map are given in section 8 of the
interface specification. The ring ports are on the west edge beside
``ring_clk``.

``REVISION`` (``0x01``) reads ``0x03`` from release 1.4, ``0x02`` in
releases 1.2 and 1.3 and ``0x01`` in releases 1.0 and 1.1. Release 1.2 adds
one register, ``NONFINITE`` at ``0x14``, and release 1.4 adds its bit 2.
Every other register, address and status code is as it was, and ``0x15``
upwards stay unmapped and are answered with status ``0x02``.

``NONFINITE`` holds three sticky flags for training software that scales
its loss dynamically. They are given in the following table.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - NaN
     - A result beat is transferred on the result stream with any of its
       four FP32 words a NaN
   * - 1
     - Infinity
     - A result beat is transferred with any of its words an infinity of
       either sign
   * - 2
     - Large
     - A result beat is transferred with any of its words of biased
       exponent ``0xF0`` or more: a magnitude of at least 2\ :sup:`113`,
       an infinity or a NaN
   * - 7:3
     - None
     - Never, read as zero

A beat counts only when it is transferred, so a result beat held by
``res_ready`` low sets nothing until the chip takes it. Software reads and
clears the flags as follows.

- It reads ``0x14`` once the step's last result beat has been taken, for
  example when bit 1 of ``STATUS`` is low. A response with status ``0x00``
  carries the flags.
- It clears the flags that it has seen by writing them back: a write clears
  each flag whose data bit is 1 and leaves the others, and is answered with
  status ``0x00``. A result beat transferred in the ``clk`` cycle in which
  the clear takes effect still sets its flag.
- A write answered with status ``0x04`` may or may not have cleared the
  flags, so software reads ``NONFINITE`` again before it relies on them.
  Status ``0x01`` means that the core is in reset, which clears the flags.

Bit 0 or bit 1 means that the step produced a NaN or an infinity and is
lost, and software skips it and lowers its loss scale. Bit 2 with bits 0
and 1 clear means that every result since the last clear was finite but at
least one came within a factor of 2\ :sup:`15` of overflow. Software keeps
such a step and lowers the scale before the next one, so that the overflow
is avoided rather than detected. A NaN or an infinity sets bit 2 as well,
so software tests bits 0 and 1 first. Software written for release 1.2
that clears the flags with ``0x03`` leaves bit 2 set, while writing back the
value read, or ``0x07``, clears it.

The cycle in which a clear takes effect is not visible on the ring. It lies
between the request's last byte and the response's data byte (section 8.3
of the interface specification), and a beat transferred in that window may
be cleared with the flag or leave it set. Writing back the value read
clears only flags that were seen, but a beat that sets a seen flag again
before the clear takes effect is cleared with it. Software that reads and
clears while the next step's results flow can therefore lose that step's
first NaN, infinity or large result. Reading and clearing at a step boundary, with no
result beat in flight, loses none.

The core reset clears ``NONFINITE``, bit 2 included, so software reads it
before a core reset if the flags of the results already transferred matter. A ring reset
leaves ``NONFINITE`` as it is, like every core register, and the result
stream keeps setting the flags during it. Only ``SCRATCH`` is cleared. A
clear that was inside the node when the ring reset came may have taken
effect although its response is lost, so software reads ``NONFINITE`` again
after a ring reset.

7 Scan
======

The tile has 14 scan chains, each from ``scan_in[n]`` to ``scan_out[n]`` on
the west edge. Chains 0 and 1 are the top's own, and each strip holds three.
The chains and their lengths are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Instance
     - Flops
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - top
     - 1148, 1146
   * - ``scan_in[4:2]``, ``scan_out[4:2]``
     - ``u_strip0``
     - 1296, 1296, 1295
   * - ``scan_in[7:5]``, ``scan_out[7:5]``
     - ``u_strip1``
     - 1296, 1296, 1295
   * - ``scan_in[10:8]``, ``scan_out[10:8]``
     - ``u_strip2``
     - 1296, 1296, 1295
   * - ``scan_in[13:11]``, ``scan_out[13:11]``
     - ``u_strip3``
     - 1296, 1296, 1295

``<level>.scan_chains.txt`` lists each chain's flops in shift order, from
``scan_in``. The order is set after the clock tree, from the latest leaf
clock group to the earliest, so that the shift hold needs few delay cells,
and ATPG patterns must be generated for the handed-over order. Each flop
passes its inverted output to the next, so a chain of odd length delivers
its data inverted at ``scan_out``. The top's chain 1 always ends on
``u_ring_node.request_data[7]``, so that the crossing from the ring node to
``scan_out[1]`` is the same on any placement. The reset synchronizer flops and the
unused spare flops (floorplan, section 13) are the only registers left off
the chains.

Release 1.4 stitches the spare flop that holds ``NONFINITE`` bit 2
(``spare_ring_node_core_flop1``) into the top's chain 0, between
``u_ring_node.command_data[1]`` and ``u_ring_node.command_data[0]``, so that
no chain's first or last flop changes (section 10). Chain 0 therefore holds
one flop more than in release 1.3 (1147) and delivers its data at
``scan_out[0]`` with the other inversion, and ATPG patterns of the top are
generated again for the handed-over order. The strips' chains do not change.

Test mode is entered as follows. Both resets are asserted with ``clk`` and
``ring_clk`` running, and ``test_mode`` is raised. In test mode the resets
bypass their synchronizers, the ring logic runs on ``clk``, and ``rst_n``
and ``ring_rst_n`` must be held static while ``scan_en`` is high.
``scan_en`` high shifts every chain on ``clk`` and enables every clock gate.
Test mode is left the same way, with both resets asserted and both clocks
running while ``test_mode`` falls. The shift timing is signed off in mode
``shift`` of the constraints.

8 Keep-out
==========

The tile reserves the square at its south-east corner given in section 6 of
the floorplan for the chip's aging and thermal monitor. It holds no cell of
the tile and no wire on M1 to M7. The top's abstract leaves the implant
layers and M1 to M7 open over the keep-out, so that the monitor can be
wired there, and closes M8 over it, because the M8 mesh crosses it. The
keep-out lies inside the tile's outline, so the monitor's placement must
be allowed to overlap the tile there.

9 Estimates
===========

The following parts of the hand-off rest on estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
   * - SRAM timing
     - The kit's SRAM views are typical-only at every corner. They are
       derated by 10% in place of 5% (section 3 of the timing constraints).
   * - SRAM layout
     - Abstracts only, empty cells in the GDS
   * - SRAM power
     - The specification's estimate per macro (section 8 of the
       specification), on top of the macros' Liberty power
   * - Strip port budgets
     - Maximum delays derived from wire estimates, minimum delays from flat
       timing of run r09 (section 6 of the timing constraints)
   * - Top IR drop
     - Supply fed at an assumed bump array of 43.2 um pitch with 16 um
       pads (section 5), not at the chip's real bumps
   * - Strip arcs in the top's model
     - The strip's models carry no derates, and the top's constraints
       derate their delay arcs once. Their setup and hold checks stay
       underated, so the top's own sign-off reads paths into the strips up
       to 45 ps optimistic at SS. A check derate on the strip instances
       scales each arc's net difference and leaves the gap at up to 44 ps
       (run r11). Flat timing across the levels (``make flat-timing``)
       times those paths in full and passes.

10 Metal-only changes
=====================

Both levels carry groups of spare cells, placed and fixed with the logic
(floorplan, section 13), so that a change of function can be made in the
metal layers alone. Such a change alters only the routing layers and their
vias. Every cell keeps its master, place and orientation, so the base
layers stay as released. A change is made as follows.

1. The change is written in the RTL and mapped by hand onto the kinds that
   the groups hold. A mux is an ``AO22``, and an AOI or OAI gate with two
   inputs joined serves as a ``NOR2`` or a ``NAND2``.
2. The nearest groups that hold the kinds needed are found in the level's
   spare map. A connection is planned at up to about 50 um of route.
3. Each input that the change uses is disconnected from its tie net.
   Unused inputs stay tied, so that no input floats.
4. The new connections are routed on the level's signal layers, M2 to M6
   in the strip and M2 to M7 at the top. No cell is added, moved or
   resized, and the fill stays in place.
5. A spare flop has its clock connected to the nearest leaf net of its
   clock's tree. Its scan enable stays low when the flop is left off the
   chains. A flop that is stitched into a chain has its scan enable
   connected to ``scan_en`` and takes the place of one hop, so that
   chain grows by one flop and changes its inversion at ``scan_out``
   (section 7).
6. The level is extracted again and timed at every corner and mode, and
   the sign-off of the level and flat timing across the hierarchy are run
   again. A connection that is too slow takes a spare buffer or a pair of
   spare inverters as a repeater.

The mapped change is written as an ECO file under ``eco/``, with one row
for each spare used (with its kind and function), each existing net
tapped, each pin connected, each base pin moved to another net and each
spare flop's clock. ``make eco-check`` holds the file to the base layout
and to the changed one. Every spare listed must exist, be of its kind and
be unused in the base, every tapped net must gain a pin and no other
existing net may gain one. In the changed layout every connection must be
made, the used spares' other inputs must stay on their ties, every tie
cell must keep a load and no other pin may change its net.
``make spare-check`` holds the used spares to the ECO file and the others
to the plan, and ``make eco-check-selftest`` shows the check failing on
planted faults.

A change in the strip is made in all four instances at once, and the top's
GDS, which holds the strip's layout, and the top's timing models change
with it. The hand-off files of the changed level change as given below.

.. list-table::
   :header-rows: 1

   * - File
     - After a metal-only change
   * - ``<level>.v``, ``<level>.spef``
     - Written again from the changed layout
   * - ``<level>.gds``
     - Routing layers and vias changed, base layers as released
   * - ``<level>.ss.lib``, ``<level>.tt.lib``, ``<level>.ff.lib`` and the
       resolved constraints
     - Written again from the changed layout
   * - ``<level>.scan_chains.txt``
     - Changed only where a spare flop is stitched into a chain, and the
       ATPG patterns are then generated again
   * - ``spare_map_<level>.csv``
     - Written again from the changed layout
   * - ``ring_register_map.csv``, top only
     - Written again from the interface specification where the change
       alters a register
   * - ``<level>.lef``, ``pin_order_<level>.csv``
     - Unchanged, because the ports and obstructions stay as they are

Release 1.4 is the first change made this way. It adds bit 2 of
``NONFINITE`` and raises ``REVISION`` to ``0x03`` with the top's spares on
release 1.3's layout, with one spare flop stitched into a chain of the top
(section 7), and hands over the strip as released in release 1.3. The
spares it used, its connections and its timing are given in its run
record.

