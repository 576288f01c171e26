=====================================================
Run r14: the NONFINITE flags as an ECO on release 1.1
=====================================================

1 What was run
==============

Release 1.2 adds the sticky ``NONFINITE`` flags at ring address ``0x14``
and raises ``REVISION`` to ``0x02`` (specification section 2.5, interface
specification section 8.3). The change was made as a functional ECO on
release 1.1's routed top level. Release 1.1 was rebuilt from a clone of
commit ``69dc733`` by its own Makefile (``make base``), and its GDS of both
levels and the strip's netlist and SPEF matched the SHA-256 that run r13
recorded. The new RTL was synthesized with the project's synthesis script,
``eco/make_patch.py`` derived the patch from the two synthesized netlists,
and ``flow/eco.tcl`` applied it to the base's routed top. The strip was
built again from its unchanged RTL by this checkout's flow and equals
release 1.1's byte for byte.

The layouts below were judged on the ECO stage's reports and on ``--only``
runs of the sign-off command, and ``make signoff`` with ``--record`` ran on
the last one (section 5).

2 The patch
===========

Synthesis of the new RTL restructures logic that did not change: with the
registers paired by name and every net compared by the cells that drive it,
1,353 register inputs differed from the base, most of them in the
activation loader, whose write data mux came out as ``AO32`` and ``AND2``
in place of ``AO33``. Nets are therefore compared by function. A first try
simulated both netlists on 512 random patterns per leaf and found 24
changed inputs, but missed every change on the ring side: a ring request
is decoded from some 30 register bits (header, two hop bytes and the
address), and no random pattern met it. A directed simulation of the
``REVISION`` read showed the two netlists' ``response_data[1]`` differing
in 977 of 2,000 cycles where the patterns had seen no difference. The
generator now builds each net's function as a reduced ordered binary
decision diagram over the register outputs, ports and macro pins, which
both netlists share, so that equal functions are the same node.

.. list-table::
   :header-rows: 1

   * - Patch
     - Count
   * - Base registers whose next state changed (``core_read_hold``,
       ``core_scratch``, ``request_data``, ``request_index[1:0]``,
       ``request_write``, ``request_toggle``, ``response_data[1:0]``,
       ``response_status``, ``response_wait``)
     - 34
   * - New registers (``nonfinite[1:0]``, ``request_index[2]``,
       ``command_index[2]``)
     - 4
   * - New gates, down to nets that the base already holds
     - 146
   * - Base gates that drive nothing once the changed inputs are rewired
     - 62

The patch is ``eco/nonfinite_patch.tcl``, written by the generator and
committed. ``make eco-patch-check`` writes it again from the two netlists
and compares.

3 The layout
============

3.1 First layout: repair on base nets
-------------------------------------

The first ECO layout let the repairs buffer any net. The estimates after
incremental global routing differ from the base's extraction, so
``repair_design`` buffered 39 base nets (among them the row skew's delay
registers and a strip's drain bits) and the hold repair padded one base
endpoint with 21 cells. The new buffers were legalized into the fill
nearest to them, and the final stage read 18 pins over the 90 ps slew
limit, up to 229 ps on a strip drain bit, with 226 cells added. Repair now
acts only on nets that reach a new cell's input, clock nets aside, and
base cells are locked and kept from resizing.

.. code-block:: text

   first layout    limits violated: 18   hold5530/A  90.00  229.16  -139.16 (VIOLATED)
   nets limited    limits violated: 2    load_slew5504/A  90.00  107.13  -17.13 (VIOLATED)

3.2 Long wires across the strips
--------------------------------

The flags' set logic lies by the result stream's output register in the
south band, and the flags by the ring node in the west band, 227 um apart.
The repair buffered that wire only at its two ends, since its straight
route crosses the strips, and the far end read 104 to 107 ps. Barring the
small buffers and cutting wires by length before global routing gave the
same picture. The ECO stage now gives each new wire longer than 60 um
repeaters (``BUFx6f``) on an L path through the bands, on the side whose
corner lies outside every block. Five wires took nine repeaters, and the
final stage reads no pin over a limit.

3.3 Frozen layout
-----------------

Every base cell keeps its place. Fill is taken out only within 1 um of a
new cell and put back after routing. The new registers are scan flops
(``SDFHx1``), clocked from the tree leaf of the nearest base register on
the same synthesized clock, and each is stitched right behind the nearest
flop of release 1.1's chain order. Chain 0 took three (1,145 to 1,148
flops) and chain 1 one (1,144 to 1,145), and no chain's first or last flop
changed.

The sign-off command refuses a ``[frozen]`` start that is byte for byte the
final layout, as the unchanged strip's is. The strip's start is therefore
release 1.1's final DEF as OpenROAD writes it after reading it, which
prints the placement region groups in another order and is otherwise the
same layout.

4 ECO figures
=============

The cells added are counted by class in the ECO stage's report, and the
sign-off command's ``frozen`` check gives the other figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Patch logic
     - 146
   * - Scan registers
     - 4
   * - Repeaters of long wires
     - 9
   * - Design repair (slew and length)
     - 23
   * - Hold buffers (``HB4xp67``)
     - 3
   * - Cells added, fill aside (``cells_added``)
     - 185, against at most 300
   * - Cells removed (``cells_removed``), the patch's 62 and two base
       buffers of the replaced cones (``rebuffer1997``, ``rebuffer2003``)
     - 64
   * - Cells resized (``cells_resized``)
     - 0
   * - Cells moved (``cells_moved``)
     - 0
   * - Nets rerouted (``nets_rerouted``)
     - 530

5 Sign-off
==========

``make signoff`` with the sign-off command's ``--record`` ran on the last
layout, with the flow and bench of commit ``10d05da``, and wrote
``runs/signoff.csv``. The fault of the patch check and the ECO class of the
cells by class were added during the run (commits ``83f9d4e`` and
``a5335f2``) and ran from them. It gave SIGNOFF PASS for both levels (29 checks
of the strip and 30 of the top passed), and every check of the project's
own passed. The strip's row of the record is unchanged. The figures below
set release 1.1 (run r13) beside this run. Setup is at SS, hold the worst
over SS and FF in both modes, and power at TT with the activity of the
bench's ``workload`` run, the top's own power plus four strips.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run r14
   * - Setup, strip, top, flat
     - +95.6, +133.2, +95.6 ps
     - +95.6, +128.0, +95.6 ps
   * - Hold, strip, top, flat
     - +5.1, +9.1, +5.1 ps
     - +5.1, +9.1, +5.1 ps
   * - Flat clock skew at SS and FF
     - 52.9, 31.8 ps
     - 52.8, 31.7 ps
   * - Static IR drop, top rail
     - 0.97%
     - 0.97%
   * - Hold buffers in the tile
     - 3,618
     - 3,621 (at most 3,700)
   * - Placed cells, top and tile
     - 12,111 and 101,047
     - 12,232 and 101,168
   * - Tile power
     - 45.11 mW
     - 45.12 mW (+0.02%, within 1%)
   * - Internal, switching, leakage power of the tile
     - 17.44, 6.41, 2.357 mW
     - 17.45, 6.41, 2.357 mW

The top's setup fell by 5.1 ps, on the path from ``res_ready`` through its
input buffer to ``u_result_out.res_data[122]``. The ECO taps ``res_ready``
at that buffer's output for the flags' set logic, and the load added there
slowed the buffer.

.. code-block:: text

   SIGNOFF PASS mxu_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 64 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   flat_timing: SS func  setup WNS 95.6 ps  hold WNS 6.7 ps  skew 52.8 ps  pass
   flat_timing: FF func  setup WNS 368.1 ps  hold WNS 5.1 ps  skew 31.7 ps  pass

One check of the project's own failed in this run: the base check's
planted fault altered the record's first digest, the strip's FF model,
which the base check does not read, so the fault went uncaught. The fault
now alters the top GDS's digest (commit ``4c9a897``), and
``make base-check-selftest`` then caught it.

.. code-block:: text

   failed: base-check-selftest
   checks: 16 passed, 1 failed
   fault base record: caught        (after 4c9a897)

6 What was not checked
======================

The functional patch was found by decision diagrams over the two
synthesized netlists, and only the sign-off command's equivalence check
proves the patched netlist. The picture ``runs/r14_tile_eco.png`` shows the
ECO's cells as marks with the other standard cells left out. The ECO was
not tried with a larger repeater length or with the flags placed by the
result stream.
