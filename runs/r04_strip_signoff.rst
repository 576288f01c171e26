===============================
Run r04: strip sign-off
===============================

1 What was run
==============

Commit ``77fe210`` with the bench of commit ``296de99``: ``signoff run
signoff/mxu_strip.toml`` in full, once before and once after the clock trunk
change of that commit.

2 Result
========

The first run failed one check. Structure found two unread inputs of the
strip, ``seq_blocks[4]`` and ``test_mode``. The strip counts blocks from the
block count minus one, which fits in four bits for every legal count of 1 to
16, and ``test_mode`` belongs to the partition's test port set while the
strip has no reset synchronizer or clock mux to use it. Both are listed
under ``[[allow]]`` with that reason, and the design is unchanged. The second
run, after the trunk change, ended with the verdict below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: 12759 markers lie in 11 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mxu_strip: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The sign-off figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +55.0 ps
   * - Hold slack, worst mode and corner
     - +10.9 ps
   * - Clock skew, clock pin slew
     - 26.4 ps, 27.2 ps
   * - Port skew
     - 12.0 ps
   * - Placed cells, utilization
     - 25,391, 57.9%
   * - Power (workload run), IR drop
     - 8.46 mW, 0.26% against a share of 1.0%

SRAM timing and power rest on the typical-only macro views and are
estimates. The DRC deck ran on 36 of the die's 90 windows, as the command
does for a die of this size.
