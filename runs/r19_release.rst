========================================================================
Run r19: first release run of release 1.4, failed on the top's synthesis
========================================================================

1 What was run
==============

``make release`` at commit ``0c1f2cf``, from a fresh clone placed beside
the folder that holds the locked limits, with an empty build folder and
six threads a layout run. It rebuilt release 1.3 from commit ``0e0b27b``
as the base, checked it against run r18's file list, rebuilt the strip
from its unchanged RTL, made the metal-only change of the top, ran the
sign-off command with ``--release`` on both levels, the project's own
checks and ``make handoff``. It took 33 minutes, the top's sign-off
stopped by hand as described below.

2 Result
========

The run's log gave 27 checks passed and 2 failed:

.. code-block:: text

   === pass: base-check (295 s)
   === pass: strip-unchanged (58 s)
   === pass: mxu_tile-eco (15 s)
   === pass: eco-check (21 s)
   SIGNOFF PASS mxu_strip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/mxu_tile/synth/mxu_tile.v
   === FAIL: signoff-tile (96 s)
   ir_summary: mxu_tile: build/signoff/mxu_tile/report.json is missing
   === FAIL: ir-summary (5 s)
   checks: 27 passed, 2 failed

The top's sign-off compares the final netlist with a synthesis of the
current RTL (``files.synth``). The metal-only change builds the final top
from the base's database and never synthesizes the new RTL, and nothing
made ``signoff-tile`` build that netlist. The development build had it
from an earlier synthesis of the same RTL, so the missing dependency did
not show there. Once the error was read, the top's sign-off was stopped
so that the project's checks after it would run; the IR summary failed
because it reads the top's sign-off report.

Every other check passed: the base and strip checksums and their faults,
the ECO stage, the ECO check and its faults, the mask list, the picture,
the strip's sign-off, the spare check, pin comparison, clock layers, flat
timing in both modes at SS and FF, strip edges, Vt share and floorplan,
cells and hold buffers by class, scan shift and the four-state checks of
the final netlists, the own checks' faults and the hand-off.

3 Fix
=====

Commit ``8ffb222`` makes ``signoff-tile`` depend on ``mxu_tile-synth``.
No layout input changed. Run r20 is the release run at that commit.
