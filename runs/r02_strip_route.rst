==========================================
Run r02: strip clock tree, routing and GDS
==========================================

1 What was run
==============

Commit ``17cf634``: the strip from placement through clock tree, repair,
global and detailed routing, fill, GDS and its hand-off views.

2 Result
========

The tree meets its skew and slew limits after two changes. The tree builder
balanced the clock-gated branches to about 55 ps, so leaf drivers that arrive
more than 28 ps early get delay buffers. ICGx1 gates drove their branches to
85 ps of clock slew, so every gate is an ICGx2. Routing had no overflow and
no router markers.

The final stage then reported hold of -5.6 ps at FF. That figure was wrong:
the stage extracted parasitics but timed without them, because extraction
without its timing option does not hand its result to the timer. The views
written from the same session were 45 ps short of the real insertion delay,
which would have unbalanced the top. Run r03 fixes both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF
     - Hold WNS SS / FF
     - Skew SS / FF
   * - 4_cts
     - +38.3 / +355 ps
     - +22.3 / +9.7 ps
     - 28.6 / 15.4 ps
   * - 5_route
     - +48.3 / +347 ps
     - +24.5 / +10.1 ps
     - 29.2 / 15.9 ps
   * - 6_final, not parasitized
     - +72.7 / +389 ps
     - +0.7 / -5.6 ps
     - 36.4 / 22.1 ps
