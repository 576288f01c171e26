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

2.1 Worst paths of release 1.0 by class
---------------------------------------

The worst hold path of each main class was read in ``sta`` on the sign-off
netlists and parasitics of run r10, in ``func`` and ``shift`` at FF and SS,
and the worse mode is given. All values are in ps. Launch is the launch
clock arrival, and for a port the early arrival at the input delay's
reference register. Out is the clock-to-output delay, and for a port the
input delay plus the port's driver. Capture is the late capture clock
arrival, CRPR the clock reconvergence credit, and Without the slack less the
hold buffers' cell delays (the wires between them stay, so it is an
estimate). The strip's group worst paths are given in the following table.

.. list-table::
   :header-rows: 1

   * - Class, corner
     - Launch
     - Out
     - Wire
     - Hold buffers
     - Other cells
     - Capture
     - CRPR
     - Library hold
     - Uncertainty
     - Slack
     - Without
   * - Scan input, FF
     - 120.0
     - 29.4
     - 0.1
     - 15.8 (1)
     - 0.0
     - 149.4
     - 12.2
     - 6.3
     - 8.0
     - 13.7
     - -2.0
   * - Scan input, SS
     - 195.6
     - 52.8
     - 0.1
     - 30.9 (1)
     - 0.0
     - 260.3
     - 25.8
     - 9.2
     - 8.0
     - 27.7
     - -3.2
   * - act_in_data to u_mac.act_out_data, FF
     - 120.7
     - -36.6
     - 0.8
     - 86.1 (9)
     - 13.0
     - 144.5
     - 0
     - 6.6
     - 8.0
     - 24.9
     - -61.2
   * - act_in_data to u_mac.act_out_data, SS
     - 198.6
     - -32.9
     - 0.6
     - 155.6 (7)
     - 23.5
     - 254.9
     - 0
     - -8.3
     - 8.0
     - 90.9
     - -64.7
   * - wgt_load_data to u_wgt_bank.load_data, FF
     - 120.7
     - 0.5
     - 1.1
     - 53.1 (5)
     - 10.9
     - 147.3
     - 0
     - 5.8
     - 8.0
     - 25.3
     - -27.8
   * - wgt_load_data to u_wgt_bank.load_data, SS
     - 198.6
     - 0.9
     - 1.0
     - 103.9 (5)
     - 21.7
     - 255.0
     - 0
     - 6.4
     - 8.0
     - 56.7
     - -47.2
   * - PE registers (g_row[3].u_pe_west), FF
     - 120.3
     - 28.4
     - 0.2
     - 11.5 (1)
     - 4.1
     - 148.3
     - 12.2
     - 6.5
     - 8.0
     - 13.8
     - 2.4
   * - PE registers (g_row[3].u_pe_west), SS
     - 197.4
     - 52.9
     - 0.2
     - 21.4 (1)
     - 7.7
     - 260.8
     - 26.3
     - 6.9
     - 8.0
     - 30.2
     - 8.8
   * - SRAM fakeram7_128x64 wd_in, FF
     - 123.4
     - 30.6
     - 1.7
     - 31.0 (2)
     - 18.8
     - 147.5
     - 14.2
     - 50.0
     - 8.0
     - 14.1
     - -16.9
   * - SRAM fakeram7_128x64 wd_in, SS
     - 199.0
     - 59.4
     - 0.9
     - 75.2 (3)
     - 15.5
     - 250.3
     - 31.1
     - 50.0
     - 8.0
     - 72.6
     - -2.5
   * - Clock gate ENA, FF
     - 120.7
     - 0.5
     - 0.2
     - 9.9 (1)
     - 11.3
     - 113.9
     - 0
     - -8.6
     - 8.0
     - 29.3
     - 19.5
   * - Scan enable (layout mode), FF
     - 120.7
     - 0.6
     - 8.9
     - 22.4 (2)
     - 43.9
     - 147.1
     - 0
     - 3.9
     - 8.0
     - 37.6
     - 15.2

The top's group worst paths are given in the following table. The weight
distribution rows are read on its port registers, because its own worst
path is a register path with one buffer.

.. list-table::
   :header-rows: 1

   * - Class, corner
     - Launch
     - Out
     - Wire
     - Hold buffers
     - Other cells
     - Capture
     - CRPR
     - Library hold
     - Uncertainty
     - Slack
     - Without
   * - act_data to u_act_load.port_data, FF
     - 161.7
     - 1.0
     - 0.7
     - 67.3 (6)
     - 21.9
     - 194.8
     - 0
     - 5.9
     - 8.0
     - 43.7
     - -23.5
   * - act_data to u_act_load.port_data, SS
     - 271.0
     - 1.1
     - 0.3
     - 116.1 (5)
     - 37.8
     - 344.0
     - 0
     - -8.7
     - 8.0
     - 83.0
     - -33.2
   * - wgt_data to u_wgt_dist.port_data, FF
     - 161.7
     - 1.0
     - 0.5
     - 69.9 (6)
     - 21.0
     - 192.5
     - 0
     - 5.9
     - 8.0
     - 47.6
     - -22.3
   * - wgt_data to u_wgt_dist.port_data, SS
     - 271.0
     - 1.9
     - 0.7
     - 110.4 (5)
     - 42.2
     - 337.5
     - 0
     - -8.6
     - 8.0
     - 89.2
     - -21.2
   * - SRAM fakeram7_64x256 wd_in, FF
     - 158.2
     - 30.6
     - 1.5
     - 15.2 (1)
     - 39.2
     - 188.9
     - 18.5
     - 50.0
     - 8.0
     - 16.4
     - 1.1
   * - SRAM fakeram_256x64 wd_in, FF
     - 167.3
     - 31.3
     - 1.9
     - 30.1 (2)
     - 23.3
     - 193.4
     - 21.2
     - 50.0
     - 8.0
     - 23.6
     - -6.4
   * - SRAM fakeram_32x46 addr_in, FF
     - 157.5
     - 34.4
     - 1.7
     - 62.9 (6)
     - 16.7
     - 191.4
     - 12.6
     - 50.0
     - 8.0
     - 36.4
     - -26.5
   * - SRAM fakeram_32x46 addr_in, SS
     - 263.9
     - 62.9
     - 1.0
     - 121.6 (5)
     - 28.0
     - 343.7
     - 29.5
     - 50.0
     - 8.0
     - 105.2
     - -16.4
   * - u_drain_collect from the strips, FF
     - 47.9
     - 164.0
     - 0.4
     - 41.9 (3)
     - 0.0
     - 187.6
     - 3.0
     - 6.7
     - 8.0
     - 54.8
     - 13.0
   * - u_drain_collect from the strips, SS
     - 76.8
     - 281.4
     - 0.4
     - 82.3 (3)
     - 0.0
     - 338.9
     - 7.2
     - 8.8
     - 8.0
     - 92.4
     - 10.1
   * - Scan input, FF
     - 157.5
     - 29.8
     - 0.2
     - 11.9 (1)
     - 0.0
     - 193.6
     - 23.6
     - 5.8
     - 8.0
     - 15.6
     - 3.7
   * - Scan input, SS
     - 263.3
     - 58.5
     - 0.1
     - 23.9 (1)
     - 0.0
     - 344.5
     - 55.3
     - 11.3
     - 8.0
     - 37.3
     - 13.4
   * - u_ring_node (shift), FF
     - 161.0
     - 30.7
     - 0.2
     - 10.1 (1)
     - 4.3
     - 192.3
     - 21.1
     - 5.2
     - 8.0
     - 21.9
     - 11.8
   * - Output port ring_out_data, FF
     - 39.5
     - 29.1
     - 1.1
     - 19.0 (2)
     - 21.4
     - 39.7
     - 0
     - 0
     - 8.0
     - 62.4
     - 43.4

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
