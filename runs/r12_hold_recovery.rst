===============================================
Run r12: hold buffers recovered at their causes
===============================================

1 What was run
==============

Both levels were laid out again from synthesis on the RTL of release 1.0,
with the changes below, and ``make signoff`` with the sign-off command's
``--record`` ran on the result, which wrote ``runs/signoff.csv``. Earlier
layouts of the same work were judged on the flow's stage reports, on
``--only`` runs of the sign-off command and on flat timing, and each
finding below led to the next change.

2 Where the hold buffers were
=============================

``make hold-classes`` counted the hold buffers of release 1.0 by the
endpoint that they protect, and the worst path of each class was read at
FF and SS in the sign-off netlists. Four causes covered nearly all of them.

- A port path gets no clock reconvergence credit. Its minimum delay counts
  from the reference register's early clock arrival, while the capturing
  register's clock is read late, so the early and late clock derates alone
  cost 24 ps at FF and 56 ps at SS in the strip, and 31 to 33 ps and 67 to
  73 ps at the top. The strip's activation inputs added a minimum input
  delay of -40 ps on top, where flat timing showed the neighbour's data
  57 ps after the clock.
- The layout stages read the constraints once, with the slow corner's
  derates, so the fast corner took a late clock derate of 1.11 in place of
  1.05, and every port path read some 8 ps worse at FF than in sign-off.
  At FF the top's port register chains gave 67 to 70 ps where 22 to 24 ps
  were needed.
- Scan chains were ordered by location before the clock tree. On the
  worst hops the capturing flop was clocked 29 to 36 ps after the
  launching one at FF, of which the reconvergence credit gave back 12 to
  24 ps, and the 29 ps clock-to-output of a scan flop then fell 2 ps short
  of the 8 ps uncertainty and the flop's 6 ps hold time: 1,290 buffers in
  each strip.
- Hold was repaired with chains of ``BUFx2`` and ``BUFx4`` of about 10 ps
  each, to 10 ps past the uncertainty in the strip and 5 and 8 ps at the top.

3 Changes
=========

The changes, in the order in which they were made:

- The strip's minimum port delays were set from flat timing of run r09
  (section 6 of the timing constraints): ``act_in`` 40 ps, ``act_out``
  -37 ps, weight load and sequencer inputs 25 ps.
- Hold repair inserts ``HB4xp67_ASAP7_75t_L`` in place of chains. A fresh
  repair of the strip's global routes of run r09 took 1,848 of these
  against 2,445 small buffers. The hold aims are 5 ps on estimates and
  3 ps on extracted wires, from the measured differences given in
  section 9 of the timing constraints, and setup repair on global routes
  aims at 75 ps.
- Scan chains are ordered again after the clock tree.
- Each layout corner takes its own derates.
- The top's balance step delays the strips' branches when its own sinks
  stand too late.
- Setup slack beyond the aim goes back to power on global routes.

Three faults were found on the way. Moving a chain's last flop rewired a
repair buffer that also drove a functional load, and the sign-off
command's workload simulation of the top's final netlist failed on one
result bit, so a chain's first and last flops now keep their places. The
router stepped one top clock net down to M4 and M5 for a 0.1 um jog beside
strip 0's clock driver, so the routing stage now routes such a net again,
with M4 and M5 blocked around the spot from the second round. With the
per-corner derates the top's own clock sinks came out 17 ps after the
strips' mean, and flat timing read a shift hold miss of 0.8 ps at
``ring_in_valid``, which the two-way balance step removed.

4 Result
========

``make signoff`` with ``--record`` gave the following lines.

.. code-block:: text

   SIGNOFF PASS mxu_strip: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   mxu_strip  setup_slack_ns=0.095588 hold_slack_ns=0.005083 power_mw=8.2202
   mxu_tile   setup_slack_ns=0.133158 hold_slack_ns=0.009100 power_mw=45.110

The hold buffers fell from 16,738 in the tile to 3,618 (572 in each strip
and 1,330 at the top), and the placed cells from 115,511 to 101,047. The
release run r13 repeats this layout from a clean clone and gives the full
before-and-after table. The layout pictures of this run are
``r12_strip_final.png`` and ``r12_tile_final.png``.

5 Not done
==========

SRAM clock pins were not scheduled early. With the delay cell, the top's
output buffer keeps about 1.4 cells on each ``wd_in`` pin and the strip's
weight SRAMs about one, so the gain would be a few hundred cells at the
cost of write-side setup margin, and it was left for a later release. The
strip's activation and weight load inputs still take one delay cell a bit,
which the reading above does not explain, since their minimum delays
should need none, and it was not traced further.
