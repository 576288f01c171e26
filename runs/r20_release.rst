=============================================================
Run r20: release 1.4, a metal-only change, from a clean clone
=============================================================

1 What was run
==============

Release 1.4 is commit ``8ffb222``. Its release run was ``make release`` at
that commit, from a fresh clone placed beside the folder that holds the
locked limits, with an empty build folder, on the kit as installed and six
threads a layout run. The run:

- rebuilt release 1.3 from a clone of commit ``0e0b27b`` with that
  commit's own Makefile in ``build/base/src``, and matched the GDS and
  netlist of both levels to the SHA-256 of run r18's file list (``make
  base-check``), then saw that check fail on a record with one digest
  altered;
- rebuilt the strip from its unchanged RTL with this checkout's flow and
  matched its GDS, netlist, SPEF, abstract and the three timing models to
  run r18's SHA-256 (``make strip-unchanged``), with its fault;
- made the metal-only change on the base's routed top (``make
  mxu_tile-eco``), held the ECO file to the base (``make eco-check``, with
  its faults), listed the layers re-cut (``make eco-masks``) and drew the
  picture (``make eco-picture``);
- ran the sign-off command on each level with ``--release``, where nothing
  may be open, then the project's own checks with their faults, and ``make
  handoff``.

It took 48 minutes. ``make handoff-record`` then wrote
``r20_release_files.rst`` from the hand-off folder of this run. The first
release run at commit ``0c1f2cf`` (run r19) stopped at the top's sign-off
for want of a synthesis of the new RTL; the release commit adds that
dependency and changes nothing else that the layout reads.

2 Result
========

The sign-off lines and the project's checks are quoted from the run's log.

.. code-block:: text

   base_check: all 4 files match runs/r18_release_files.rst     (base GDS and netlists)
   base_check: all 7 files match runs/r18_release_files.rst     (strip GDS, netlist, SPEF, LEF, 3 Liberty)
   eco_check: mxu_tile PASS                                     (6 planted faults caught)
   SIGNOFF PASS mxu_strip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults                                      (--release, 626 s)
   PASS  equiv     6 of 6 items passed
   PASS  mutants   27 of 30 over all modules, 20 of 20 in control logic
   SIGNOFF PASS mxu_tile: 31 passed; not applicable: antenna, rebuilt,
   faults                                                       (--release, 1090 s)
   PASS  frozen    12 of 12 items passed
                   cells_added 0, cells_removed 0, cells_resized 0,
                   cells_moved 0, nets_rerouted 77
   PASS  equiv     6 of 6 items passed (141 outputs, 2303 registers)
   PASS  rtl       6 of 6 items passed
   PASS  gatesim   24 of 24 items passed (12 runs on files.synth and on the final netlist)
   PASS  mutants   29 of 30 over all modules, 20 of 20 in control logic
   PASS  record    18 of 18 items passed
   electrical: slew/func/SS 0 pins over; worst spare_row_skew_buffer1/A 0.08926 ns (at most 0.09)
   spare_check: mxu_strip PASS   (19 groups, 456 spares, 2.02%)
   spare_check: mxu_tile PASS    (eco: 22 spares in use with 76 connections; 17 groups, 324 spares)
   pin_compare: mxu_strip PASS, outline 53.46 x 143.64 um, 272 pins, 270 pin order rows
   pin_compare: mxu_tile PASS, outline 277.02 x 207.09 um, 510 pins, 508 pin order rows
   flat_timing: SS func  setup WNS 99.0 ps  hold WNS 9.6 ps  skew 36.1 ps
   flat_timing: FF func  setup WNS 390.2 ps hold WNS 2.5 ps  skew 25.0 ps
   scan_shift: chain 0  1148 flops  404 bits delivered
   reset_xcheck: 8 result beats of the large tile
   both  VDD  1.234 %  (at most 3.0)    both  VSS  1.015 %
   top power 44.83 mW = own 12.12 + 4 x 8.18 mW of mxu_strip
   checks: 29 passed, 0 failed

3 The change
============

``NONFINITE`` (``0x14``) gains bit 2, large: set at the rising edge of
``clk`` at which a result beat is transferred and any of its four FP32
words has a biased exponent of ``0xF0`` or more (a magnitude of at least
2^113, an infinity or a NaN). It is sticky, a write with data bit 2 at 1
clears it, a set in the cycle of its clear wins, the core reset clears it
and the ring reset leaves it. ``REVISION`` reads ``0x03``. The RTL is
commit ``54eb8b1``; the strip's RTL is that of release 1.3.

A word's exponent is ``0xF0`` or more exactly when its bits 30:27 are all
ones. The base holds no net with that function: release 1.2's detection
of an all-ones exponent ANDs bits 29:28 with two of bits 26:23 in an AND4
and bits 30 and 27 with the rest in an AND5, so each word is formed anew
from the result register's inverted outputs. The base does hold a
transferred-beat term, ``net4994``, the AND2 of the buffered ``res_valid``
and ``res_ready``, but its wiring reaches M7; a tapped net is routed again
whole, so tapping it would re-cut M5 to M7 on one more net. The change
takes ``res_valid`` (``net1311``) and ``res_ready`` behind its input buffer
(``net2979``), both on M1 to M4, into the same NAND3 that takes the
any-word term, which costs no extra spare.

4 The ECO file
==============

``eco/near_overflow.eco`` names each spare with its function, each pin's
new net, each tapped net with what it carries, the one clock connection
and the four base pins that move. ``make eco-check`` printed:

.. code-block:: text

   eco_check: mxu_tile, eco/near_overflow.eco on build/base/src/build/mxu_tile/final/mxu_tile.v
     spares used: 22 in 7 groups
       by kind:   buffer 5, nor2 5, nand3 3, or4 2, aoi21 1, aoi22 1, flop 1, inverter 1, mux2 1, nor3 1, oai21 1
       by group:  ring_node_core 8, result_data 7, result_control 3, grid00 1, grid01 1, grid03 1, row_skew 1
     nets: 22 new, 33 tapped (1 clock), 20 tie nets changed, 2 losing a moved pin, 77 touched in all
     rows: 76 connect, 4 move, 1 clock, 32 tap
   eco_check: mxu_tile PASS

It checks that every spare the file uses exists in the base, is unused and
of the kind named, that each input of a used spare that the change does
not need stays on its tie, and that no tie cell is left driving nothing,
and it was seen to fail on each of its planted faults in this run.

.. list-table:: Spares used by group
   :header-rows: 1

   * - Group
     - Spares used
     - Function
   * - ``result_data``
     - OR4, three NOR2, AOI22, NAND3, buffer
     - Large words 0, 1 and 3, the transferred large beat (low active),
       the first repeater
   * - ``result_control``
     - OR4, NOR2, NAND3
     - Large words 2 and 3, any word large
   * - ``grid01``, ``grid00``, ``grid03``, ``row_skew``
     - One buffer each
     - Repeaters of the set along the south and west bands
   * - ``ring_node_core``
     - SDFHx1, inverter, NOR3, NOR2, AOI21, AO22, NAND3, OAI21
     - The flag, its set, its clear by a write with data bit 2, the core
       reset, and its read into ``core_read_hold[2]``

Every logic spare lies within 24 um (Manhattan, cell origins, final
layout) of the base cells it connects to, so no function had to take a
group other than the nearest. The set itself has to travel from the
result stream's registers in the south band to the ring node in the
north-west corner, about 350 um of route; the buffers of the groups along
the way repeat it in legs of about 73, 80, 66 and 102 um, and the last
buffer is 33 um from the flag. Words 1 and 3 take pairs of NOR2 joined by
the AOI22 rather than OR4s, because the result stream's groups hold two
OR4s and the next free one, in ``drain_collect``, lies 30 um from word
3's registers; its wires broke the 90 ps slew limit in development.

The flag is ``spare_ring_node_core_flop1``. A sticky flag takes a set or a
clear in any cycle, so it needs an ungated clock: the ring node's core
clock leaves 14 and 17 both reach within 4 um of the flop and are ungated, and
leaf 14 is taken because its wiring stays on M1 to M3. The flop is
stitched into top chain 0 between ``command_data[1]`` and
``command_data[0]``, which are next to it: its scan input takes the hop
that fed ``command_data[0]``, and ``command_data[0]`` now shifts from the
flag. The chain's first and last registers are unchanged; chain 0 holds
1,148 flops (release 1.3: 1,147), and the hand-off's chain view and
section 7 of the integration notes give the new order.

``REVISION`` takes no spare: bit 0 of a ring read answers 1 at address 0
and must now answer 1 at address 1 too, so the two pins of the gate that
forms it that took the ID decode move to the decode's own inputs other
than address bit 0.

5 The ECO stage and its routing
===============================

``flow/eco_connect.tcl`` opens the base's final database, takes each used
spare's pins off their ties, connects them and moves the base pins as the
file says, and writes the changed nets. ``flow/eco_route.tcl`` routes only
those nets with the detailed router, every other wire held, in two
passes: the set's long leg from ``grid03`` to ``row_skew`` on M2 to M7,
and the other 76 nets on M2 to M4. ``scripts/def_splice.py`` takes each
net's wiring from its pass, and ``flow/eco_finish.tcl`` writes the final
database, netlist, SPEF and DEF, checks the wiring and reports the ECO's
own paths. The stage reported 0 router markers and 0 wiring faults, and
no cell was added, removed, resized or moved.

The ECO's own paths, from the stage's report at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup at SS
     - +195.5 ps
     - ``res_ready`` to the flag's D, through the NAND3 and the five
       repeaters
   * - Hold at FF
     - +15.3 ps
     - The flag's QN to the scan input of ``command_data[0]``
   * - Slew at SS on the change's nets
     - 89.3 ps (limit 90)
     - The long leg's far end, the input of ``spare_row_skew_buffer1``,
       by the sign-off command's ``electrical`` check, the worst pin of
       the top; the stage's own report gives 81.4 ps at the leg's driver
       and 87.7 ps at the any-word NAND3's output

6 Frozen
========

The top's configuration freezes release 1.3's final database
(``build/base/src/build/mxu_tile/final/mxu_tile.def``) with ``keep``
holding ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and ``layers`` holding M8, V7, V8, M9, V9 and Pad.
``except`` holds the flag's entry in the clock tree, the change's one
clock tree edit. The sign-off command's ``frozen`` check gave:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
      base_layers 0 changes, pins 0 changes, pin_order 0 changes,
      outline 0 changes, clock_tree 0 changes,
      layer/M8, V7, V8, M9, V9, Pad 0 changes each,
      listed: 0 frozen.except names that match no change
      note: clock_tree: frozen.except allows 1 changes
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 77

7 Masks re-cut
==============

``make eco-masks`` compares the wiring of the base's and the final DEF net
by net. A layer that changes is a mask that must be cut again.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Shapes added
     - Shapes removed
   * - M1
     - 76
     - 274
     - 240
   * - V1
     - 76
     - 137
     - 120
   * - M2
     - 77
     - 850
     - 739
   * - V2
     - 76
     - 235
     - 182
   * - M3
     - 76
     - 1275
     - 384
   * - V3
     - 69
     - 339
     - 22
   * - M4
     - 69
     - 546
     - 35
   * - V4
     - 1
     - 2
     - 0
   * - M5
     - 1
     - 10
     - 0
   * - V5
     - 1
     - 2
     - 0
   * - M6
     - 1
     - 8
     - 0
   * - V6
     - 1
     - 2
     - 0
   * - M7
     - 1
     - 3
     - 0
   * - M8, V7, V8, M9, V9, Pad
     - 0
     - 0
     - 0

M1 to M4 and V1 to V3 change because every tapped net and every spare pin
lies on M1 and the change's short connections run on M2 to M4, the layers
nearest the pins. V4 to M7 change on one net only, the set's leg from
``grid03`` to ``row_skew``: no spare lies between them, where the
activation SRAMs fill the west band, and that leg's 102 um gave 114 ps of
slew at the far buffer on M3 and 100 ps on M5 in development, against
the 90 ps limit, and 85 ps on M7 by the flow's own extraction; the
sign-off command measures 89.3 ps there (section 5). M8, M9, V7 to V9 and Pad carry only
the power grid and are unchanged, which ``[frozen]`` holds.

8 Release 1.3 and release 1.4
=============================

Release 1.3's figures come from run r18, release 1.4's from this run.
Slack is the worst at SS for setup and over SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, strip, top, flat
     - +99.0, +117.5, +99.0 ps
     - +99.0, +110.5, +99.0 ps
   * - Hold, strip, top, flat
     - +2.5, +9.3, +2.5 ps
     - +2.5, +9.3, +2.5 ps
   * - Flat hold at SS
     - +9.6 ps
     - +9.6 ps
   * - Flat clock skew at SS, FF
     - 36.1, 25.0 ps
     - 36.1, 25.0 ps
   * - Worst data slew at SS, top
     - under 90 ps (not recorded)
     - 89.3 ps, the input of ``spare_row_skew_buffer1``
   * - Tile power at TT on the bench workload
     - 44.8229 mW
     - 44.8252 mW (+0.005%)
   * - Static IR drop, strip, top, both (VDD)
     - 0.32%, 0.92%, 1.23%
     - 0.32%, 0.92%, 1.23%
   * - SLVT share of the tile
     - 2.9%
     - 2.9%
   * - Hold buffers, strip, top, tile
     - 279, 1,365, 2,481
     - 279, 1,365, 2,481
   * - Placed cells, strip, top, tile
     - 23,151, 12,539, 105,143
     - 23,151, 12,539, 105,143
   * - Top chain 0
     - 1,147 flops
     - 1,148 flops

Release 1.3's power is the figure that run r18's configuration recorded,
release 1.4's that of this run's ``record`` check. The cells of each level
by class come from ``make cell-classes`` on the final layouts; the change
adds, removes, resizes and moves none, so release 1.4's counts equal
release 1.3's, and the 22 used spares still count as spare cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Strip 1.3 and 1.4
     - Top 1.3
     - Top 1.4
   * - Logic from synthesis
     - 16,313
     - 7,255
     - 7,255
   * - Port buffers
     - 267
     - 439
     - 439
   * - Clock tree
     - 458
     - 210
     - 210
   * - Placement buffers
     - 3,005
     - 2,146
     - 2,146
   * - Design repair
     - 172
     - 494
     - 494
   * - Setup repair
     - 2,049
     - 198
     - 198
   * - Hold buffers
     - 279
     - 1,365
     - 1,365
   * - Spare cells
     - 456
     - 324, none used
     - 324, 22 of them used
   * - Spare tie cells
     - 152
     - 108
     - 108
   * - Placed cells
     - 23,151
     - 12,539
     - 12,539

9 Worst paths
=============

The worst setup path at SS and the worst hold path over SS and FF, in
both modes, of each level from its sign-off reports and of flat timing from
``make flat-timing``, as ``scripts/worst_paths.py`` printed them from this
run's reports.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack
     - Start and end
     - What limits it
     - What would be tried next
   * - Strip, setup at SS
     - +99.0 ps
     - ``g_row[1].u_pe_west/u_mac.block_first`` to ``block_sum[20]``
     - The block sum's carry ripples through a chain of full adders, each followed by an inverter pair of the timing repair; the launching flop's output alone takes 69 ps
     - A respin: a prefix adder for the block sum from synthesis, or one more pipeline stage. Metal alone cannot shorten it
   * - Strip, hold over SS and FF
     - +2.5 ps at FF
     - ``u_wgt_bank.prefetch_block[4]`` to the scale SRAM's ``ce_in``
     - The SRAM's 50 ps hold time, and its clock arrives 20 ps after the flop's behind the SRAM's clock gate; one hold buffer already stands on the path
     - A respin with the routed repair's aim on SRAM inputs raised from 3 to 10 ps; release 1.4 leaves the strip unchanged
   * - Top, setup at SS
     - +110.5 ps
     - ``res_ready`` to ``u_ring_node.nonfinite[1]``
     - The port's input delay of 560 ps, then the transferred-beat AND2, an AO332 and eleven buffers of the timing repair over the 60 um to the flag, three of them side by side, which points to padding for the port's minimum input delay of 0 ps. The change's NAND3 is a third load on the port's input buffer (release 1.3: +117.5 ps)
     - Nothing is needed at +110.5 ps. In metal, the NAND3 could take ``res_ready`` from the rebuffered net instead; in a respin, a register on ``res_ready`` ahead of the flags
   * - Top, hold over SS and FF
     - +9.3 ps at FF
     - ``u_ring_reset_sync.u_stage1`` to ``u_stage2``
     - The two stages of the ring reset synchronizer sit side by side and the path is the flop's output alone; the change does not touch it
     - A longer route on the connection if it ever fell short; at SS the worst hold is +18.9 ps, ``scan_in[0]`` to ``u_wgt_dist.port_data[4]``
   * - Flat, setup at SS
     - +99.0 ps
     - ``u_strip0/g_row[1].u_pe_west/u_mac.block_first`` to ``block_sum[20]``
     - The strip's path above; flat timing reads the top's clock tree into the strip and finds the same slack
     - As for the strip
   * - Flat, hold over SS and FF
     - +2.5 ps at FF
     - ``u_strip0/u_wgt_bank.prefetch_block[4]`` to the scale SRAM's ``ce_in``
     - The strip's path above; at SS the worst is +9.6 ps between two PEs' ``wgt_out_scale[3]`` registers in ``u_strip2``
     - As for the strip

10 Picture
==========

``r20_tile_eco.png`` is the picture that ``make eco-picture`` drew in this
run, scaled to 1,000 pixels: the used spares in teal, the unused spares in
olive, the change's wires in green, the SRAMs and the strips drawn as
blocks. The set's route runs from the result stream's groups in the south
band west and north along the west band to the ring node at the top left.

11 Hand-off
===========

``r20_release_files.rst`` lists the hand-off files with their SHA-256.
Its 16 strip files, GDS, netlist, SPEF, abstract, three timing models,
constraints by mode and corner, scan chains and pin order, each equal run
r18's by SHA-256. The strip's spare map gains an empty ``function``
column, which release 1.4's map writer gives every level; with that
column taken out it equals run r18's byte for byte. At the top, the GDS,
netlist, SPEF, abstract, timing models, scan chains, spare map (with each
used spare's function) and ring register map (``REVISION`` ``0x03``,
``NONFINITE`` bit 2) change; its constraints and pin order are release
1.3's.

12 Not checked
==============

The DRC deck ran on the sign-off command's sample of windows, and the kit
has no LVS deck. The SRAMs are black boxes in both. The sign-off command
reported as not applicable ``antenna``, because the kit has no antenna
rules, ``rebuilt`` and ``faults``, because neither configuration lists
such an entry, and in the strip ``frozen``, because the strip keeps none,
and ``levels``, because the strip holds no hardened block.
