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

![mxu_tile, routed: four strips, the west, north and south bands and the south-east keep-out](runs/r09_tile_final.png)

## Targets and results

This is release 1.0 of the tile, commit `f13a903`, tagged `v1.0`.
Every figure below comes from the release run (run r10), a `make release`
from a clean clone of that commit with an empty build folder; the runs are
recorded in [runs/](runs/runs.rst). Sign-off is the machine's `signoff`
command with the specification's limits in `signoff/*.limits.toml`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, end-of-life derates, 1.25 ns | met | +83.3 ps strip, +80.9 ps top | sign-off |
| Hold at SS and FF, both modes | met | +10.8 ps strip, +10.7 ps top | sign-off |
| Setup and hold across the hierarchy, flat | met | +80.8 ps, +10.7 ps | flat timing |
| Clock skew across the hierarchy | at most 100 ps | 32.6 ps at SS, 23.9 ps at FF | flat timing |
| Strip skew, top sinks against the strips' mean arrival | 40 ps, 40 ps | 26.8 ps; top sinks -12.1 to +9.4 ps at SS, -14.4 to 0.0 ps at FF | sign-off, final stage report |
| Maximum transition at SS, data and clock nets | 90 ps, 60 ps | no pin over, clock pins at most 27.7 ps | sign-off |
| Clock trunks above the last buffer stage | strip M5-M6, top M6-M7 | no segment off its layers | clock-layer check |
| SLVT share of cells | at most 35% | 4.4% of the tile (strip 4.9%, top 0.7%) | Vt check |
| Static IR drop per rail | 1.0% strip, 2.0% top, 3% in all | 0.26% strip, 0.93% top, 1.19% in all | sign-off |
| Throughput, back-to-back K = 64 | 32 MACs per cycle | 32.0 | bench `workload` |
| Result latency | at most 44 cycles | 36 cycles | bench `workload` |
| Strip outline and starting utilization | 1:2.5 to 1:4, 48% | 53.46 x 143.64 um (1:2.69), 48.2% | sign-off goal, Vt and floorplan check |
| Channels between strips | at most 10 um | 8.08 to 8.12 um | Vt and floorplan check |
| Keep-out, 40 x 40 um in the south-east corner | no cells, no routing on M1-M7 | none | Vt and floorplan check |
| Size | about 26,000 cells a strip, 9,000 top, 113,000 in all | 25,130 a strip, 14,991 top, 115,511 in all | cells by class |

## Status

Both levels are signed off on the kit as installed. The release run gave
SIGNOFF PASS for `mxu_strip` and `mxu_tile` with the release bars, every
check of the project's own passed, and `make handoff` built the hand-off
views, whose files, sizes and checksums are listed in
[runs/r10_release_files.rst](runs/r10_release_files.rst). CI (`.ci/run`,
which calls `make test`) passed on a clean clone of `f00b380` with a bare
environment and an empty home folder, 14 checks in about 14 minutes. The
commits after it add the strip's routing and views, the top's placement,
the top's constraint check and its fault to `make test`, whose 17 checks
passed in an empty build folder in about 14 minutes, though not yet from a
clean clone. The RTL is frozen at commit `be9c9ad`.

Release 1.0 differs from the layout of runs r06 to r08 in one respect.
Timing models of both levels are now written without derates, and whoever
reads a model derates it once (section 3 of the timing constraints); the top
was laid out again on that rule (run r09). Run r08, a clean-clone sign-off on
the kit as installed, repeated the earlier layout with every sign-off figure
unchanged, so the DRC and LVS of the earlier runs hold for the installed kit.

What rests on an estimate or an assumption, or is left open:

- SRAM timing and power are estimates, because every macro view is
  typical-only. SRAM timing is derated by 10% in place of 5%, and the
  specification's macro power is added on top of the views' power.
- The top's IR drop is measured from an assumed bump array (43.2 um a rail,
  16 um pads) written by `scripts/bump_sources.py`, not from a package model.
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
  cells, so the top's own sign-off reads paths into the strips up to 45 ps
  more optimistic at SS than flat timing does (run r09). Flat timing across
  the levels is part of `make signoff` and holds those paths.
- The top holds 14,991 cells against its estimate of 9,000. Hold buffers
  (4,130) and placement buffers (2,365) make up most of the excess, and the
  tile is 2.2% over the 113,000 estimate. No logic was added or cut to meet
  a size.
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
  the one-period reset bound times these seven endpoints. The project's SDC
  check had listed them as unconstrained. It now passes an endpoint only if
  every port that reaches it has a bounded path to it, and CI runs it on both
  placed levels, the top with the strip's SS model at every corner (section
  8 of the timing constraints).

## Using the repository

`make test` is the test command, and `.ci/run` calls it. It runs the
reference model's self-tests, the unit benches, the four-state reset check,
the command queue skid assertion in every bench run with its fault, the
ring register map generator on its faults, the sign-off command's function
groups at both levels (bench, coverage and mutants), the strip's flow
through placement with its scan shift and equivalence checks, the strip's
routing and views, the top's placement, the floorplan and constraint checks
of both placed levels, the constraint check's fault, and the early sign-off
of both levels, and ends with a count of the checks passed and failed.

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
