===============================
Run r05: first tile sign-off
===============================

1 What was run
==============

Commit ``1187e16``: ``signoff run signoff/mxu_tile.toml`` in full on the top
of run r03 with the trunk change of commit ``77fe210``, after the strip's
sign-off pass of run r04.

2 Failures, causes and fixes
============================

Three checks failed and 26 passed, DRC and LVS among them.

.. code-block:: text

   FAIL  structure    fail unread_input: 51 unread inputs not listed under
                      [[allow]] what = "unread_input": cmd_data[13] ...
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer
                      or pad between: act_valid
   FAIL  crossings    fail unlisted/func: 32 crossings with no [[crossing]]
                      entry: ring_rst_n (asynchronous) to
                      u_ring_reset_sync.u_stage2 (ring_clk) ...
   SIGNOFF FAIL mxu_tile (not signed off): 26 passed; failed: structure,
   crossings, electrical

The 51 unread inputs are the reserved bits 63 to 13 of the command word,
which the interface specification says are ignored, so they are listed
under ``[[allow]]`` with that reason. ``act_valid`` had a buffer at
placement, but a later repair folded it into its load, so the nets between
every data port and its buffer are now kept through the later stages. The
crossings were the two reset synchronizers, the ring node's toggles and its
held request and response words, which are now listed by scheme with their
reasons, and one scan chain that ends on a ring register, whose
``scan_out`` is read only in shift mode.

The IR check passed at 0.58%, but with the supply fed along every M9 strap,
which hides the top grid's own drop. The top is now fed at bump points on
its M9 straps, one a bump and 43.2 um apart for each rail, generated from the
layout by ``scripts/bump_sources.py``.

3 Figures
=========

The figures of this run, before the fixes, are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +113.7 ps
   * - Hold slack, worst mode and corner
     - +10.7 ps
   * - Power, all levels (workload run)
     - 46.3 mW
   * - IR drop, fed along every strap
     - 0.58%
   * - DRC
     - pass on 118 of 588 windows, 60,770 markers in 16 rules that stock
       blocks also break
