# flatbill-mxu

flatbill-mxu is an output-stationary systolic matrix tile for block-scaled
MXINT8 operands on the ASAP7 kit, at 800 MHz with end-of-life timing. Each
command computes a 4 x 8 tile of FP32 results of depth K (a multiple of 32 up
to 512) from a 128-bit activation stream and a 128-bit weight stream, and
sends it on a 128-bit result stream. The array of 4 x 8 processing elements
is built as four identical hardened partitions (`mxu_strip`, 4 x 2 PEs and
three SRAMs each) under the top level `mxu_tile`, which holds five SRAMs, the
load distribution, the sequencer, the drain collection and an 8-bit register
ring on its own clock.

![mxu_tile, routed: four strips, the west, north and south bands and the south-east keep-out](runs/r12_tile_final.png)

## Targets and results

This is release 1.1 of the tile, commit `69dc733`. Every figure below comes
from its release run (run r13), a `make release` from a clean clone of that
commit with an empty build folder; the runs are recorded in
[runs/](runs/runs.rst). Sign-off is the machine's `signoff` command with the
specification's limits in `signoff/*.limits.toml`. Release 1.0 is commit
`f13a903`, which run r10 built from a clean clone; it was not built again
for this release.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, end-of-life derates, 1.25 ns | met; release goal at least +60 ps | +95.6 ps strip, +133.2 ps top | sign-off |
| Hold at SS and FF, both modes | met | +5.1 ps strip, +9.1 ps top | sign-off |
| Setup and hold across the hierarchy, flat | met | +95.6 ps, +5.1 ps | flat timing |
| Clock skew across the hierarchy | at most 100 ps | 52.9 ps at SS, 31.8 ps at FF | flat timing |
| Strip skew, top sinks against the strips' mean arrival | 40 ps, 40 ps | 26.4 ps; top sinks -29.4 to +0.1 ps at SS, -22.3 to -2.6 ps at FF | sign-off, final stage report |
| Maximum transition at SS, data and clock nets | 90 ps, 60 ps | no pin over, clock pins at most 26.9 ps | sign-off |
| Clock trunks above the last buffer stage | strip M5-M6, top M6-M7 | no segment off its layers | clock-layer check |
| SLVT share of cells | at most 35% | 5.2% of the tile (strip 5.9%, top 0.1%) | Vt check |
| Static IR drop per rail | 1.0% strip, 2.0% top, 3% in all | 0.26% strip, 0.97% top, 1.20% in all | sign-off |
| Throughput, back-to-back K = 64 | 32 MACs per cycle | 32.0 | bench `workload` |
| Result latency | at most 44 cycles | 36 cycles | bench `workload` |
| Strip outline and starting utilization | 1:2.5 to 1:4, 48% | 53.46 x 143.64 um (1:2.69), 48.2% | sign-off goal, Vt and floorplan check |
| Channels between strips | at most 10 um | 8.08 to 8.12 um | Vt and floorplan check |
| Keep-out, 40 x 40 um in the south-east corner | no cells, no routing on M1-M7 | none | Vt and floorplan check |
| Size | about 26,000 cells a strip, 9,000 top, 113,000 in all | 22,234 a strip, 12,111 top, 101,047 in all | cells by class |
| Hold buffers in the tile, release 1.1 goal | at most 8,400 (half of release 1.0) | 3,618: 572 a strip, 1,330 top | hold buffers by class |
| Tile power at TT, bench activity, release 1.1 goal | not above release 1.0 (46.25 mW) | 45.11 mW: leakage 2.357 mW, switching 6.41 mW | sign-off |

## Release 1.1

Release 1.1 keeps the RTL of release 1.0 and recovers its hold buffers at
their causes. The strip's minimum port delays come from flat timing, each
layout corner is timed with its own derates, scan chains are ordered
against the built clock tree, hold is repaired with one delay cell in place
of a chain of small buffers, and the repair aims come from measured
differences between the flow's timing and sign-off's (sections 6 and 9 of
the timing constraints). The hold buffers fell from 16,738 to 3,618, the
placed cells from 115,511 to 101,047, and the tile's power from 46.25 to
45.11 mW with leakage, switching and internal power each lower.
[runs/r13_release.rst](runs/r13_release.rst) gives the before-and-after
table.

## Status

Both levels are signed off on the kit as installed. The release run gave
SIGNOFF PASS for `mxu_strip` and `mxu_tile` with the release bars, every
check of the project's own passed, and `make handoff` built the hand-off
views, whose files, sizes and checksums are listed in
[runs/r13_release_files.rst](runs/r13_release_files.rst). CI (`.ci/run`,
which calls `make test`) passed on a clean clone of `8c25b93` with a bare
environment and an empty home folder, 17 checks in about 16 minutes; the
commits after it change only the README and a run record. The RTL is frozen at commit `be9c9ad`.

What rests on an estimate or an assumption, or is left open:

- SRAM timing and power are estimates, because every macro view is
  typical-only. SRAM timing is derated by 10% in place of 5%, and the
  specification's macro power is added on top of the views' power.
- The top's IR drop is measured from an assumed bump array (43.2 um a rail,
  16 um pads) written by `scripts/bump_sources.py`, not from a package model.
- The top's minimum input delays of 0 rest on an assumption about the
  chip's senders, stated in section 3 of the integration notes.
- The DRC deck runs on a sample of windows that the sign-off command draws
  (36 of 90 in the strip, 118 of 588 at the top); other seeds draw others.
  The kit has no LVS deck, so LVS traces metal and vias to the cell pins and
  extracts no device. The SRAMs are black boxes in both.
- Four mutants survive (one at the top, three in the strip), within the
  sign-off bars. None can be seen at the tile's ports, and the reasons are in
  [tb/README.rst](tb/README.rst). The top's survivor lies in the command
  queue's skid entry, which never fills (`make skid-check`) and is listed in
  the design review as a known redundancy of about 66 cells.
- A model's setup and hold checks stay underated when its reader derates its
  cells, so the top's own sign-off reads paths into the strips up to 46 ps
  more optimistic at SS than flat timing does. A check derate on the strip
  instances does not close the gap (run r11). Flat timing across the levels
  is part of `make signoff` and holds those paths.
- Flat clock skew at SS rose from 32.6 ps in release 1.0 to 52.9 ps, within
  the 100 ps limit, because the top's own sinks now arrive up to 29.4 ps
  before the strips' mean at SS.
- Scan chain 1 of the top ends on a ring register that placement chooses,
  and the sign-off configuration names it in a listed crossing to
  `scan_out`. A placement that ends the chain elsewhere needs that entry
  changed.
- SRAM clock pins were not scheduled early in the tree, and the strip's
  activation and weight load inputs still take one delay cell a bit, which
  was not traced (run r12).
- The timing-model sessions extract each block again rather than read the
  handed-over SPEF. The two extractions differ on one net of the strip at
  SS and TT.
- A stage's content stamp hashes its input files' paths with their content,
  so a build folder moved to another path reruns every stage.
- In shift mode the ring ports are timed against `clk`, because in test mode
  the ring logic runs on `clk`; the 2.0 ns budget is unchanged.
- In shift mode the core reset passes its synchronizer's bypass to the
  `release_early` registers of the activation loader, the command queue and
  the weight distribution and to the `rst_n` inputs of the four strips. Only
  the one-period reset bound times these seven endpoints, which the
  project's SDC check accepts only where every port that reaches an
  endpoint has a bounded path to it. CI runs that check on both placed
  levels, the top with the strip's SS model at every corner (section 8 of
  the timing constraints).

## Using the repository

`make test` is the test command, and `.ci/run` calls it. It runs the
reference model's self-tests, the unit benches, the non-finite flag checks on
their faults, the four-state reset check, the command queue skid assertion in
every bench run with its fault, the ring register map generator on its
faults, the sign-off command's function groups at both levels (bench,
coverage and mutants), the strip's flow through placement with its scan shift
and equivalence checks, the strip's routing and views, the top's placement,
the floorplan and constraint checks of both placed levels, the constraint
check's fault, and the early sign-off of both levels, and ends with a count
of the checks passed and failed.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each, and then the project's own checks: clock layers, flat timing across
the hierarchy, the strip edges on the strip models beside flat timing, Vt
share and floorplan, routed cells by class, hold buffers by the endpoint
they protect, IR drop per rail, the scan shift through every chain, the
four-state simulation of the final netlists, and each of these checks on its
deliberate fault. `make release` runs the same with the sign-off command's
release bars and then `make handoff`, which collects GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC by mode and corner, pin order, scan chains
and the ring register map of both levels into `build/handoff/` with a
manifest and checksums, as section 1 of the integration notes lists.
`make handoff-record` writes a run record's file list from it. Each layout
stage saves a database and reruns only when the content of its inputs
changes; `build/` holds every result.

The project needs the sign-off command `signoff`, OpenROAD with `sta`,
Verilator, KLayout, Python 3, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst) with their
versions and the step each runs. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module a file |
| `tb/` | Top-level testbench, SRAM and kit-cell simulation models |
| `tests/` | Unit benches, own simulation checks, cases and planted faults |
| `model/` | Bit-accurate reference model and case generator |
| `constraints/` | SDC of both levels, by mode and corner |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, finishing and views |
| `scripts/` | Own checks, GDS streaming, pin order, feed points |
| `tools/` | Tool commands, the synthesis script and hooks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, floorplan, constraints, integration notes, design review |
| `runs/` | Run table, records and pictures |
