# flatbill-mxu

flatbill-mxu is an output-stationary systolic matrix tile for block-scaled
MXINT8 operands on the ASAP7 kit, at 800 MHz with end-of-life timing. Each
command computes a 4 x 8 tile of FP32 results of depth K (a multiple of 32 up
to 512) from a 128-bit activation stream and a 128-bit weight stream, and
sends it on a 128-bit result stream. The array of 4 x 8 processing elements
is built as four identical hardened partitions (`mxu_strip`, 4 x 2 PEs and
three SRAMs each) under the top level `mxu_tile`, which holds five SRAMs, the
load distribution, the sequencer, the drain collection and an 8-bit register
ring on its own clock. From release 1.2 the ring's `NONFINITE` register
flags every NaN and infinity in the result stream, and from release 1.3
both levels carry spare cells for changes made in metal alone.

![mxu_tile, routed: four strips, the west, north and south bands and the south-east keep-out](runs/r18_tile_final.png)

## Targets and results

This is release 1.3 of the tile, release commit `0e0b27b`. Every figure
below comes from its release run (run r18), a `make release` of that
commit from a clean clone with an empty build folder, which gave SIGNOFF
PASS at both levels (see Status); the runs are
recorded in [runs/](runs/runs.rst). Sign-off is the machine's `signoff`
command with the specification's limits in `signoff/*.limits.toml`.
Release 1.2 is commit `f2fbab1` (run r15), release 1.1 commit `69dc733`
(run r13) and release 1.0 commit `f13a903` (run r10). Each is built by
`make release` at its own commit; release 1.2's build rebuilds release 1.1
from its commit as its ECO base.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, end-of-life derates, 1.25 ns | met; release goal at least +60 ps in the strip, at the top and flat | +99.0 ps strip, +117.5 ps top, +99.0 ps flat | sign-off, flat timing |
| Hold at SS and FF, both modes | met | +2.5 ps strip, +9.3 ps top, +2.5 ps flat | sign-off, flat timing |
| Clock skew across the hierarchy | at most 100 ps; release goal at most 52.8 ps at SS | 36.1 ps at SS, 25.0 ps at FF | flat timing |
| Strip skew, top sinks against the strips' mean arrival | 40 ps, 40 ps | 27.3 ps; top sinks -15.1 to +9.8 ps at SS, -3.9 to +10.0 ps at FF | sign-off, final stage report |
| Maximum transition at SS, data and clock nets | 90 ps, 60 ps | no pin over, clock pins at most 29.2 ps | sign-off |
| Clock trunks above the last buffer stage | strip M5-M6, top M6-M7 | no segment off its layers | clock-layer check |
| SLVT share of cells | at most 35% | 2.9% of the tile (strip 3.2%, top 0.2%) | Vt check |
| Static IR drop per rail | 1.0% strip, 2.0% top, 3% in all | 0.32% strip, 0.92% top, 1.23% in all | sign-off, IR summary |
| Throughput, back-to-back K = 64 | 32 MACs per cycle | 32.0 | bench `workload` |
| Result latency | at most 44 cycles | 36 cycles | bench `workload` |
| Strip outline and starting utilization | 1:2.5 to 1:4, 48% | 53.46 x 143.64 um (1:2.69), 48.2% | sign-off goal, Vt and floorplan check |
| Channels between strips | at most 10 um | 8.08 to 8.12 um | Vt and floorplan check |
| Keep-out, 40 x 40 um in the south-east corner | no cells, no routing on M1-M7 | none | Vt and floorplan check |
| Size | about 26,000 cells a strip, 9,000 top, 113,000 in all | 23,151 a strip, 12,539 top, 105,143 in all, spares and their tie cells included | cells by class |
| Spare cells, release 1.3 goal | about 2% of each level's placed cells (1.5% to 3%), as planned | strip 456 in 19 groups (2.02%), top 324 in 17 groups (2.68%); plan, ties, places and sizes held | spare check |
| Outline, pins and pin order, release 1.3 goal | as release 1.2 | equal at both levels | pin comparison |
| Hold buffers in the tile, release goal | at most 3,700 | 2,481: 279 a strip, 1,365 top | hold buffers by class |
| Tile power at TT, bench activity, release 1.3 goal | at most 1% above release 1.2's 45.12 mW | 44.82 mW (-0.7%), spares and ties included | sign-off |
| Final netlists against RTL `161889a` | equal | equal at both levels | sign-off `equiv` and `rtl` |

## Release 1.3

Release 1.3 implements release 1.2's RTL (commit `161889a`) again from
the RTL at both levels, with no change of function, and adds spare cells
for metal-only changes. `flow/spares.tcl` inserts them after global
placement from the plan in `flow/spare_plan.txt`: groups of 24 cells
(inverters, NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, AOI22, an AO22 as the
2:1 mux, XOR2, XNOR2, AND4, OR4, a buffer and two SDFHx1 scan flops) at the
registers that later fixes are likeliest to touch, and light groups of 12
wherever a point of the standard-cell area would lie more than 45 um from a
group. Inputs are tied low through the group's tie cells, outputs are open,
and the spare flops are off the clock tree and the scan chains. Section 13
of the floorplan document gives the plan and its reasons, section 10 of the
integration notes how a metal-only change uses the spares, and the hand-off
carries a spare-cell map of each level. `make spare-check` holds the final
layouts to the plan. The respin also takes out the hold cells that the
routed wires do not need (`flow/hold_recovery.tcl`), which traces the one
delay cell that the strip's load inputs took in release 1.2, ends the top's
scan chain 1 on a named register, and keeps both levels' outlines, pins and
pin order those of release 1.2 (`make pin-compare`).
[runs/r16_spare_respin.rst](runs/r16_spare_respin.rst) tells how the
respin was brought up, [runs/r17_release.rst](runs/r17_release.rst)
a first release run that failed on a recorded figure, and
[runs/r18_release.rst](runs/r18_release.rst) the release run, with
pictures of both levels with their spares marked.

## Status

Release 1.3 is signed off. Its release run r18, `make release` of commit
`0e0b27b` from a clean clone placed beside the locked limits (so that the
lock check ran and passed), gave SIGNOFF PASS for `mxu_strip` and for
`mxu_tile` with the release bars, and every project check passed with its
planted faults: 20 checks passed, none failed, in 84 minutes. The hand-off
files are listed in [runs/r18_release_files.rst](runs/r18_release_files.rst);
each equals that of the earlier release run r17 (commit `a399476`), whose
top failed only the sign-off command's `record` check on a tile power that
an `--only` run had recorded without the strips loaded, and whose pin
comparison ran before the top's views existed. Both were fixed before the
release commit.

CI (`.ci/run`, which calls `make test`) passed on a clean clone of
`0e0b27b` with a bare environment and an empty home folder, 20 checks in
about 7 minutes. The commits after the release commit add run records and
documents only. The RTL is frozen at commit `161889a`, which release 1.3
shares with release 1.2.

What rests on an estimate or an assumption, or is left open:

- SRAM timing and power are estimates, because every macro view is
  typical-only. SRAM timing is derated by 10% in place of 5%, and the
  specification's macro power is added on top of the views' power.
- The top's IR drop is measured from an assumed bump array (43.2 um a rail,
  16 um pads) written by `scripts/bump_sources.py`, not from a package model.
- The top's minimum input delays of 0 rest on an assumption about the
  chip's senders, stated in section 3 of the integration notes.
- The DRC deck runs on a sample of windows that the sign-off command draws;
  other seeds draw others. The kit has no LVS deck, so LVS traces metal and
  vias to the cell pins and extracts no device. The SRAMs are black boxes in
  both.
- Four mutants survive the default draws, within the sign-off bars (one at
  the top, 29 of 30 caught, and three in the strip, 27 of 30); none can be
  seen at the tile's ports, and the reasons are
  in [tb/README.rst](tb/README.rst). With the bench of release 1.2, four of
  the 17 seeds tried missed the bar of the draw over all modules (23 to 25
  of 30) on survivors in logic that release 1.2 did not change. With the
  bench tests added since, every seed meets both bars (26 to 30 of 30 over
  all modules, 17 to 20 of 20 in control logic), and the four seeds'
  survivors are listed in [tb/README.rst](tb/README.rst) with the test that
  catches each or the reason that no port can see it.
- The strip's hold slack is +2.5 ps at sign-off and in flat timing
  (release 1.2: +5.1 ps), below the routed repair's 3 ps aim; the hold
  recovery takes cells out to 10 ps by the flow's own extraction, and the
  routed repair puts back what it then finds short.
- The constraint check passes an unclocked register pin only where a tie
  cell drives it, and the floorplan check counts spare flops apart from the
  chains; both exceptions go by the tie and the `spare_` prefix, and an
  undriven spare clock is planted as a fault (`make check-sdc-selftest`).
- The spares are sized for small fixes. Release 1.2's change, mapped by
  hand, would take about 106 gates and 4 flops, about eight full groups,
  while the result stream has three full groups near it (section 13.1 of
  the floorplan document).
- In the committed picture of the top with its spares marked
  (`runs/r18_tile_spares.png`, scaled to 900 pixels), the spare groups show
  only as small grey marks; the full-size picture from
  `make mxu_tile-spares-picture` shows them more clearly.
- SRAM clock pins were not scheduled earlier, because no SRAM read path
  gains from it (every one keeps more than 790 ps of setup slack at SS);
  the two ways tried for the SRAM input hold cells are in run r16.
- A model's setup and hold checks stay underated when its reader derates its
  cells, so the top's own sign-off reads paths into the strips up to 46 ps
  more optimistic at SS than flat timing does. A check derate on the strip
  instances does not close the gap (run r11). Flat timing across the levels
  is part of `make signoff` and holds those paths.
- The hold recovery keeps 20 ps on paths from input ports, because flat
  timing reads such a path from another reference register than the level
  alone does (7 ps worse on the top's activation inputs, run r16).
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

`make test` is the test command, and `.ci/run` calls it. It runs three
lanes side by side, the short checks, the sign-off command's function
groups and the layout checks, each check with a log of its own. It runs the
reference model's self-tests, the unit benches, the non-finite flag checks on
their faults, the bench tests added for mutant survivors on their faults, the
four-state reset check, the command queue skid assertion in
every bench run with its fault, the ring register map generator on its
faults, the sign-off command's function groups at both levels (bench,
coverage and mutants), the strip's flow through placement with its scan shift
and equivalence checks, the strip's routing and views, the top's placement,
the floorplan and constraint checks of both placed levels, the constraint
check's fault, and the early sign-off of both levels, and ends with a count
of the checks passed and failed.

`make signoff` builds both levels from their RTL through the flow, runs
the sign-off command on each level, and then the project's own checks:
clock layers, flat timing across the hierarchy, the strip edges on the strip models beside flat timing, Vt
share and floorplan, routed cells by class, hold buffers by the endpoint
they protect, IR drop per rail, the scan shift through every chain, the
four-state simulation of the final netlists, the spare cells against their
plan (`make spare-check`), the outlines, pins and pin order against release
1.2 (`make pin-compare`), and each of these checks on its deliberate fault.
`make release` runs the same with the sign-off command's release bars and
then `make handoff`, which collects GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC by mode and corner, pin order, scan chains, spare-cell
map and the ring register map of both levels into `build/handoff/` with a
manifest and checksums, as section 1 of the integration notes lists.
`make handoff-record` writes a run record's file list from it. Each layout
stage saves a database and reruns only when the content of its inputs
changes; `build/` holds every result.

`make eco-check` holds the ECO file of a metal-only change of the top
(`ECO_FILE_mxu_tile`, by default `eco/near_overflow.eco`) to its base in
`build/base/src/build/mxu_tile` and to the changed top in
`build/mxu_tile/final`, and prints the spares and nets that the change
uses. `make eco-check-selftest` runs it on its planted faults. With the
ECO file set, `make spare-check` holds the used spares to their ECO
connections, and the hand-off's spare map gives each used spare's
function (section 10 of the integration notes).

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
| `flow/` | Floorplan, grid, scan, spare cells, placement, clock tree, routing, hold recovery, finishing and views |
| `scripts/` | Own checks, GDS streaming, pin order, feed points |
| `tools/` | Tool commands, the synthesis script and hooks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, floorplan, constraints, integration notes, design review |
| `runs/` | Run table, records and pictures |
