=====================================
Run r03: both levels routed to GDS
=====================================

1 What was run
==============

Commit ``fc50dce``: both levels from synthesis to GDS, with the final stage
and the strip's views timed on extracted parasitics, a hold repair on
extracted parasitics after detailed routing, port buffers, and the top's
clock tree balanced to the routed strip views.

2 Changes and their causes
==========================

The sign-off timing group's port check first failed on 20 strip inputs that
went straight into AND gates, so every port now gets a buffer. The top's
router found no access point on any of the 768 strip pins, because the strips
were placed off the top's M4 and M5 tracks. Each strip now snaps to the
tracks, by at most 0.024 um, and the channels measure 8.08 to 8.12 um. The
top's layout view holds ``test_mode`` low, which hid shift-mode hold on the
ring ports (-13.9 ps SS, -10.4 ps FF), so the routing and final stages also
time shift mode at both corners.

3 Result
========

The final figures on extracted parasitics are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip SS
     - Strip FF
     - Top SS
     - Top FF
   * - Setup WNS, TNS
     - +73.6, 0 ps
     - +359.5, 0 ps
     - +52.7, 0 ps
     - +325.3, 0 ps
   * - Hold WNS, TNS
     - +28.1, 0 ps
     - +10.0, 0 ps
     - +31.7, 0 ps
     - +10.4, 0 ps
   * - Register skew
     - 28.0 ps
     - 18.0 ps
     - 14.6 ps
     - 7.7 ps
   * - Top sinks against the strips' mean arrival
     -
     -
     - +2.2 to +16.8 ps
     - +4.6 to +12.3 ps

Both levels had no global-route overflow, no router markers and no wiring
faults. The worst clock-pin slew at SS is 38.1 ps in the strip and 34.8 ps at
the top. The strip has 25,386 cells (4.8% SLVT) and the top 15,897 (0.9%).
The top's count is 77% over its estimate of 9,000 (under the ceiling of
18,000), mostly hold buffers: 1,417 at global route and 641 after routing.

The sign-off timing group passed on the strip (setup 78.6 ps, hold 10.8 ps at
FF, skew 27.8 ps, clock slew 26.8 ps), and so did its layout group (IR drop
0.26%, 8.45 mW). Flat timing across the hierarchy in functional mode gave
setup +57.0 ps at SS and hold +10.9 ps at FF, with 32.4 ps of skew across all
levels.

4 Not run or open
=================

DRC and LVS were not run in this record. The project's clock-layer check,
which follows the tree through clock gates, lists 50 shapes on 24 strip nets
and 7 on 2 top nets between a leaf buffer and a clock gate that has its own
buffered subtree: these nets lie above the last buffer stage and must be
moved to the trunk layers.

.. image:: r03_strip_final.png
.. image:: r03_tile_final.png
