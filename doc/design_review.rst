==========================
flatbill-mxu design review
==========================

1 Findings
==========

The architecture was reviewed against the requirements before any RTL was
written, by working concrete cases through it: budgets, pin and area counts,
corners, clocking, power and the design's own hazards. Each finding below
gives the failing case, its severity, the fix now in the design and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a register at each strip edge and strip p started 2p cycles
       late, PE(0,2) multiplies A[0][k-1] by W[k][2], so 24 of 32 PEs are
       wrong in every tile and block-end and weight scales slip by p cycles.
     - serious
     - No register at a strip edge, strip p started exactly 2p cycles after
       strip 0, alignment stated as the array's invariant (interface
       specification, section 11).
     - Bench run ``test=pairing``
   * - R2
     - A registered ``res_ready`` shows beat B0 again in the second of two
       ready cycles, so B0 is sent twice.
     - serious
     - ``res_ready`` drives the result output enable directly, and the other
       streams use skid buffers with a registered ready.
     - Bench run ``test=flow`` (random ``res_ready``, every beat once and in
       order)
   * - R3
     - A K = 512 tile after a K = 64 tile waits about 268 cycles for its 264
       weight beats, so alternating depths give about 23.6 MACs per cycle.
     - serious
     - The rate is stated for back-to-back tiles of equal K of 64 or more,
       and whenever a tile's loads fit in the previous tile's compute time
       (section 7.2).
     - Bench runs ``test=workload``, ``test=k512`` and ``test=mixed``
   * - R4
     - The weight scale SRAM holds both banks on one port. At K = 128 two
       scale beats need four writes in two cycles, a compute read can meet a
       write, and a bank freed at the top's last read is rewritten while
       ``u_strip3`` still reads it.
     - serious
     - Scale reads prefetched in free cycles with writes winning, weight
       scale beats taken at most every second cycle and activation scale
       beats every fourth, a weight bank freed only after ``u_strip3``'s last
       read.
     - Bench runs ``test=k32``, ``test=workload`` and ``test=flow``
       (streams paused and resumed)
   * - R5
     - Facing the SRAM pins south needs R90, which leaves 0.4 um between
       three macros in a 56 um strip, and every signal pin is on M4 at the
       west edge with M1 to M4 blocked over it.
     - serious
     - Macros unrotated, weight SRAMs in the north corners with the western
       one mirrored, pin edges facing a 22 um centre channel.
     - ``make check-floorplan`` in CI (macro corners and orientation), run
       r01 picture
   * - R6
     - Eight 28 x 35 um PE regions fill the 56 um width, leave no gap for the
       clock spine and push the north band to 59 to 73% utilization.
     - serious
     - PE regions of about 26 x 34 um with a 4 um channel between the
       columns, about 1,500 um2 outside the regions.
     - Run r01: PE regions 49 to 50% full, spine channel kept
   * - R7
     - After a ring write leaves request and acknowledge at 1, a core reset
       alone clears the core side and the write is replayed on release. A
       ring reset alone starts a request from cleared registers, and a long
       core reset leaves an access unanswered.
     - serious
     - Each domain's reset synchronized into the other, handshake registers
       held in reset while either domain is, an access to the core during its
       reset answered with status ``0x01``, a partial packet dropped after a
       ring reset.
     - Bench runs ``test=core_reset`` and ``test=ring_reset``, unit bench of
       the ring node
   * - R8
     - A clock-gated FP stage holds its valid bit through a reset, because a
       gated register sees no edge, and writes a partial sum after release.
     - serious
     - Every gated register group that holds state has the reset in its gate
       enable.
     - Bench run ``test=core_reset`` (reset in mid-block of a K = 512 tile),
       ``make xcheck`` on the RTL and ``make xcheck-final`` on the netlists
   * - R9
     - A rejected K = 48 command leaves its beats to the next tile, K = 0
       resends old shadows and K = 544 wraps the banks.
     - serious
     - Depth given as a block count of 1 to 16, any other value or opcode
       sets a sticky error bit and holds every ready low until a core reset.
     - Bench run ``test=errors``
   * - R10
     - The 100 ps skew across the hierarchy was not shared out. Gated
       branches gave 84 ps inside one block and a top balanced to an early
       strip view was 40 ps off.
     - serious
     - Strip tree within 40 ps, top registers and SRAM pins within 40 ps of
       the strips' mean arrival at SS and FF against routed views, 20 ps
       margin.
     - ``make flat-timing`` and the final stage reports of release run r10
       (32.6 ps across the levels at SS, strip 26.8 ps, top sinks -12.1 to
       +9.4 ps from the strips' mean)
   * - R11
     - Each SRAM view carries 1.345 pJ a clock edge and 129 uW of leakage,
       about 2.3 mW ungated, three times the macro power first planned.
     - serious
     - SRAM clocks gated by their access enables in the wrappers, the IR
       budget planned for Liberty power plus the specification's estimate.
     - Sign-off power and IR checks at both levels and ``make ir-summary``,
       release run r10 (0.26% strip, 0.93% top)
   * - m1
     - The drain writes win the output buffer port back to back and the last
       K step is the second half of its word, so the latency is 33 cycles,
       not 30.
     - minor
     - Latency budget corrected, now planned at 36 cycles against the limit
       of 44 (section 7.3).
     - Bench figure ``result_latency_cycles`` in ``test=workload``
   * - m2
     - An activation scale beat fills four 32x46 words, not two.
     - minor
     - Activation scale beats taken at most every fourth cycle.
     - The R4 runs
   * - m3
     - The strips leave reset after the top's synchronizer, so a beat taken
       at release can reach a strip still in reset.
     - minor
     - Readies held low until the strips' reset pipeline has released.
     - Bench run ``test=core_reset`` (access in the first cycle after reset)
   * - m4
     - The ring clock mux switches between asynchronous clocks when
       ``test_mode`` changes, and ring state keeps the last scan pattern.
     - minor
     - Test mode entered and left with both resets asserted and both clocks
       running.
     - ``make scan-shift`` (enters and leaves test mode with both resets
       asserted)
   * - m5
     - SRAM hold buffers add about 2,600 cells at the top, 29% over its
       9,000-cell estimate.
     - minor
     - Counted at the first placement and reported against the estimate.
     - ``make cell-classes`` in release run r10 (top 14,991 cells against
       9,000, 4,130 of them hold buffers)
   * - m6
     - About 3,900 flops per strip make two chains of about 1,950, over the
       planned 1,800.
     - minor
     - At most 2,000 flops a chain, counts set from the first synthesis.
     - Scan chain report and ``make scan-shift``: strip 1,296, 1,296 and
       1,295 flops, top 1,145 and 1,144
   * - m7
     - The logic budget of 1.07 ns per cycle left out the flop overhead.
     - minor
     - About 1.0 ns of logic per cycle.
     - Sign-off setup at SS, release run r10 (+83.3 ps strip, +80.9 ps top)
   * - m8
     - An unrepeated 130 um M5 spine gives about 85 ps of far-end delay and a
       clock slew over 60 ps.
     - minor
     - Spine driven from its middle or repeated in the column channel.
     - Sign-off clock slew, release run r10 (at most 27.7 ps against 60 ps)
   * - m9
     - The top clock crosses a strip on M7 alone, about 170 um without a
       buffer.
     - minor
     - Top trunk in the north band with repeaters in the bands and channels.
     - ``make check-clock-layers`` in release run r10

2 Findings of the second review
===============================

A second review read the architecture and the requirements again for the
ring, its resets and the hierarchy's IR budget. Each case below held for the
plan as written. The design already carried a fix for every one of them, and
the test or check named in the last column was added to show it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - With request and acknowledge at 1 after an odd number of ring
       accesses, a core reset of four cycles clears the core's handshake and
       releases it before the ring has seen the reset, so the core takes the
       old request again and may repeat a write.
     - serious
     - Each side's up flag is cleared by its own reset and set again only
       after both sides have cleared their toggles, so a reset of any length
       is held until the other side has seen it (specification, section 5.2).
     - Bench run ``test=short_reset`` (resets of 4, 2, 1 and 0.4 cycles at
       several ring phases), unit bench of the ring node (replay counter,
       holds of 1, 2 and 4 to 6 cycles at 48 offsets)
   * - R13
     - The top's IR analysis sees each strip as an abstract with no power,
       so the top's share would leave out most of the tile's current while
       both levels pass.
     - serious
     - The top's analysis loads each strip instance with the strip's own
       signed-off power, SRAM estimates included, at its M6 pins
       (specification, section 8).
     - ``make ir-summary``: each strip's current at its M6 pins against its
       power, top power against its own plus four strips'
   * - R14
     - The ring has no packet framing, so after a ring reset in mid-packet,
       or a packet sent as the reset synchronizer releases, a payload byte
       can be taken as a header and decoded as a write.
     - serious
     - A packet is six bytes of unbroken valid with an idle cycle between
       packets. After a reset the input opens only behind an idle cycle, and
       a shorter run is served by no node (interface specification,
       sections 8.1 and 9).
     - Bench run ``test=ring_reset`` (reset after two bytes out with the
       input valid throughout, write patterns one byte on in the first three
       cycles after release, a two-byte run before a read), unit bench
   * - R15
     - A core read takes several ring cycles across the crossing, and a
       packet for a later node that follows it cannot be stalled, so the
       response and the through traffic collide on the one output.
     - serious
     - The response leaves in the cycles of its own request, and a core
       access that misses them is answered with status 0x04, so any number
       of packets may be in flight one idle cycle apart (interface
       specification, section 8.1).
     - Bench run ``test=ring_map`` (core read, request for a later node and
       ring write one idle cycle apart at eight ring phases), unit bench at
       core periods of 1.17 to 1.3 ns

3 Findings of the closure work
==============================

The closure of both levels on the kit as installed read the timing models,
the size figures, the command queue and the documents against the final
flow. Each finding below gives its case, the change made and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The strip's timing models carried the strip's derates and the top's
       constraints derated them again, while the integration notes told the
       chip that a model must not be derated again. The top thus timed its
       strips by a different rule from the one it handed on.
     - serious
     - Models of both levels are written at their corner with no derates,
       and the reader derates them once (timing constraints, section 3). A
       derate of 1.0 on the strip cells would need a waiver of the sign-off
       command's derate rule, so the models were not kept derated. The
       reader's derates reach a model's delay arcs but not its setup and
       hold checks, so the top reads paths into a strip up to 45 ps more
       optimistic than flat timing does. Flat timing is part of
       ``make signoff`` and holds those paths.
     - Run r09 and release run r10, ``make strip-edges`` beside
       ``make flat-timing``
   * - m10
     - The specification and the README said that the top's cells above
       the 9,000-cell estimate were mostly hold buffers, which the routed
       cell count does not bear out.
     - minor
     - The routed count of each level is given by class in the
       specification's size section, read from the final database.
     - ``make cell-classes``
   * - m11
     - The command queue's skid entry never fills, because the ready logic
       already leaves room in the queue for every command taken, so the
       entry and its multiplexers serve no function. A mutant in its update
       survives for that reason.
     - minor
     - Kept in the frozen RTL as a known redundancy of 15 flops and about
       66 cells in all (a synthesis of the unit with and without the entry).
     - ``make skid-check``: the entry stays empty in all twelve bench runs,
       and a fault that admits a fifth command fills it
   * - m12
     - The integration notes still described the top's IR analysis with every
       M9 strap held at the supply and the strip models as derated twice,
       after the flow had moved to a bump array and one derate rule.
     - minor
     - The integration notes, the floorplan document and the timing
       constraints document were read against the flow and the run records
       and corrected.
     - The documents as released; the hand-off files of release run r10
       match section 1 of the integration notes

4 Findings of the review of release 1.0
=======================================

Release 1.0 was read for its hold buffers, its constraint checks and its
release naming. Each finding below gives its case, the change made and the
run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Release 1.0 carried 16,738 hold buffers, one placed cell in seven,
       in every tile of the part. Flat timing showed most of the paths they
       protect with margin to spare: the strip's activation inputs assumed
       data 40 ps before the clock where it came 57 ps after it, the layout
       stages timed FF with the slow corner's late derate, scan chains were
       ordered before the clock tree, hold was repaired with chains of
       small buffers, and the repair aimed 10 ps past the uncertainty.
     - serious
     - Strip minimum port delays from flat timing (timing constraints,
       section 6), each corner timed with its own derates, scan chains
       ordered against the built tree, one delay cell in place of a chain,
       and repair aims set from measured differences (section 9).
     - ``make hold-classes``; runs r12 and r13
   * - m13
     - The project's SDC check reported seven unconstrained endpoints on
       the top's placed netlist in ``shift``, where the sign-off command's
       check passed, and the top was left out of CI's run of it.
     - minor
     - The seven are the strip resets and three ``release_early``
       registers, which the reset bypass of test mode connects to
       ``rst_n``. The reset bound times them; the check now accepts an
       endpoint that only bounded paths from input ports reach, and CI runs
       it on both placed levels (timing constraints, section 8).
     - ``make check-sdc`` and its planted fault,
       ``make check-sdc-selftest``
   * - m14
     - Paths into a strip read up to 45 ps optimistic on the strip's
       models, because the top's cell derates miss the models' check arcs.
     - minor
     - A check derate on the strip instances was timed and not kept: it
       scales each arc's net difference and leaves the gap at up to 44 ps.
       Flat timing stays in ``make signoff``.
     - Run r11
   * - m15
     - The README called release 1.0 tagged, while a clone of the project
       carries no tag.
     - minor
     - Each release is named by its commit in the README and its run record.
     - The README and runs r10 and r13

5 Findings of the review of release 1.2
=======================================

Release 1.2 adds the sticky ``NONFINITE`` flags at ring address ``0x14``
and raises ``REVISION`` to ``0x02`` (interface specification, sections 8.2
and 8.3). The change was read for every case in which a result beat, a
clear, a read and the two resets meet on the flags, and against the plan's
budgets. The finding below gives its cases, the rules now in the design and
the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The flags miss or invent a NaN or an infinity, and loss-scaling
       software then keeps a step it must skip. A beat held by ``res_ready``
       low sets a flag while it is only presented, or again in each cycle
       it waits. A clear in the ``clk`` cycle of a set drops the new event.
       A core reset during a tile that produced a NaN leaves the flag set
       after the reset, or a ring reset clears the flags or stops their
       setting. A beat with a NaN and an infinity sets only one flag. An
       access to ``0x15`` reaches the core as index 5 and reads or clears
       the flags. A clear that crosses while a read is in flight replaces
       the held request, so the read returns flags already cleared or the
       clear is lost.
     - serious
     - Flags set only at the edge at which a beat is transferred, from the
       four words of the result output register, both at once when a beat
       holds both. A set wins over a clear in the same cycle. The core
       reset clears the flags and the ring reset does not. ``0x15`` upwards
       stay unmapped (status ``0x02``). The crossing carries one access at a
       time, and a second one is answered ``0x04`` and not performed.
       Reviewed against the plan's budgets: the change adds the word decode
       on the result stream's output register and four flops at the top,
       the two flags and a third index bit on each side of the crossing:
       about 50 cells in ``mxu_result_out`` and 27 in ``mxu_ring_node``
       when both units are synthesized before and after the change (yosys
       on the kit's LVT cells, not the flow's synthesis), against a top of
       12,111 placed cells. The ECO added 185 cells at the top (run
       r14). The new path from ``res_ready`` to the flags falls under the
       result stream's 560 ps budget. The strips do not change.
     - Bench tests ``nonfinite_nan``, ``nonfinite_infinity`` and
       ``nonfinite_both`` (run ``test=arith,then=...``),
       ``nonfinite_clear`` (run ``test=ring_map,then=nonfinite_clear``,
       with ``REVISION`` and ``0x15`` in ``ring_map``) and
       ``nonfinite_reset``, core and ring resets (run
       ``test=core_reset,then=nonfinite_reset``); unit bench of the ring
       node, case ``clear_during_set``; ``make nonfinite-selftest``; the
       ECO's sign-off in run r14, top setup +128.0 ps at SS

6 Findings of the review of release 1.3
=======================================

Release 1.3 rebuilds both levels from the RTL of release 1.2 and adds
spare cells to both, so that the next change of function can be made in
the metal layers alone (floorplan, section 13). The finding below gives
the ways in which a spare could be lost or unusable by the time a fix
needs it, the rules now in the flow and the checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The next fix finds no usable spare and needs a respin. A floating spare
       input sits near mid-rail and draws short-circuit current. Repair, hold repair, fill
       or the router moves, resizes or removes a spare. A spare flop is
       swept into the clock tree or a scan chain, so it costs clock power
       and a fix would reorder the chain. A tie net grows long or heavy
       enough to break the 90 ps slew limit. A group lands in a channel
       between strips, in the strip's spine channel or in the keep-out. A
       group lies too far from the logic it was meant for.
     - serious
     - Groups of 24 at the logic and of 12 on a grid, inserted after
       global placement and scan stitching, legalized once and fixed. Every input tied low through the group's
       own tie cells, at most 8 pins a tie beside its loads. Gates, ties
       and tie nets under ``dont_touch``, flops fixed with clock, data,
       scan enable and scan input tied and left off the tree and the
       chains. Places clear of channels under 10 um, the keep-out and the
       macros with 2 um, anchored groups within 25 um of their registers.
     - ``make spare-check`` on the final layout of both levels, with its
       planted faults in ``make spare-check-selftest``, and the release
       run

7 Findings of the review of release 1.4
=======================================

Release 1.4 adds bit 2, large, to ``NONFINITE`` and raises ``REVISION`` to
``0x03`` (interface specification, sections 8.2 and 8.3), as a metal-only
change of the top on release 1.3's layout. The change was read for every
case in which a result word near the threshold, a held beat, a clear, a
write of each flag, the two resets and scan shift meet on the new bit, and
against the spares that it may use. The finding below gives its cases, the
rules now in the design and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The warning comes late, early or not at all, and loss-scaling
       software lowers its scale after the step is lost or for no reason.
       A word of exponent ``0xEF`` sets bit 2, or one of ``0xF0`` does not,
       in any one of the four words of a beat. A beat held by ``res_ready``
       low sets the bit while it is only presented. A clear in the ``clk``
       cycle of a set drops the new warning. A write of ``0x04`` clears
       bit 0 or 1, or a write of ``0x03`` clears bit 2. An infinity or a
       NaN leaves bit 2 clear. A core reset leaves bit 2 set, or a ring
       reset clears it or stops its setting. The flag's spare flop is left
       off the chains, keeps its scan enable tied low, is clocked from the
       ring clock's tree, or takes the last place of chain 1, so the shift
       breaks or the chain's end moves.
     - serious
     - Bit 2 set at the edge at which a beat is transferred when exponent
       bits 30:27 of any word are all ones, which takes in every infinity
       and NaN. Sticky, cleared where write data bit 2 is 1, a set in the
       cycle of its clear winning, cleared by the core reset and kept by
       the ring reset, bits 7:3 zero. ``REVISION`` reads ``0x03``. The
       flag's flop is a spare scan flop on a leaf of the ``clk`` tree,
       stitched behind a flop of a top chain with its scan enable on
       ``scan_en``, so that no chain's first or last flop changes
       (integration notes, section 7). Reviewed against the spares: the
       decode of the four words and the transfer fit the kinds of the full
       groups at the result stream and the drain collection, and the
       flag's hold, clear and set, its read data and ``REVISION`` those of
       the ring node's groups, with one of their spare flops. The set's
       wire from the south band to the ring node runs beyond the planned
       50 um and takes spare buffers on the way as repeaters (floorplan
       document, section 13.1). The strips do not change.
     - Bench runs ``large_words`` (case ``large``), ``large_hold``,
       ``large_clear``, ``large_write_bits``, ``large_nonfinite``,
       ``large_core_reset`` and ``large_ring_reset``; unit bench of the
       ring node, case ``clear_during_set_large``; ``make scan-shift-final``;
       the model's self-checks (``make model-test``)

The change alters expected values of existing checks, which keep their
cases with the new values. ``REVISION`` reads ``0x03`` where the bench's
``core_reset``, ``ring_reset`` and ``ring_map`` runs and the ring node's
unit bench expected ``0x02``. A NaN or an infinity now sets bit 2 beside its
own bit, so a read after one returns ``0x05``, ``0x06`` or ``0x07`` where
the non-finite runs expected ``0x01``, ``0x02`` or ``0x03``, and tile 0 of
the ``nonfinite`` case, which is finite, sets bit 2 through its exponent
fields ``0xF7`` to ``0xFE``. A clear with
data ``0x01``, ``0x02`` or ``0x03`` leaves bit 2 set, so a run that expects
no flag after such a clear must clear bit 2 as well. The model's
self-checks expect the same values.
