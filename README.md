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
flags every NaN and infinity in the result stream, from release 1.3 both
levels carry spare cells for changes made in metal alone, and release 1.4
adds a near-overflow flag, `NONFINITE` bit 2, made in metal alone on
release 1.3's spares.

![mxu_tile after release 1.4's metal-only change: used spares in teal, unused spares in olive, the change's wires in green](runs/r20_tile_eco.png)

## Targets and results

This is release 1.4 of the tile, release commit `8ffb222`. Every figure
below comes from its release run (run r20), a `make release` of that
commit from a clean clone with an empty build folder, which gave SIGNOFF
PASS at both levels (see Status); the runs are recorded in
[runs/](runs/runs.rst). Sign-off is the machine's `signoff` command with
the specification's limits in `signoff/*.limits.toml`. Release 1.3 is
commit `0e0b27b` (run r18), release 1.2 commit `f2fbab1` (run r15),
release 1.1 commit `69dc733` (run r13) and release 1.0 commit `f13a903`
(run r10). Each is built by `make release` at its own commit; release
1.4's build rebuilds release 1.3 from its commit as the base of its
metal-only change, and release 1.2's rebuilds release 1.1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, end-of-life derates, 1.25 ns | met; release 1.4 goal at least +60 ps at the top and flat | +99.0 ps strip, +110.5 ps top, +99.0 ps flat; the change's own paths +195.5 ps, from `res_ready` to the new flag | sign-off, flat timing, ECO stage report |
| Hold at SS and FF, both modes | met | +2.5 ps strip, +9.3 ps top, +2.5 ps flat; the change's own paths +15.3 ps at FF, from the new flag to the scan input of `command_data[0]` | sign-off, flat timing, ECO stage report |
| Clock skew across the hierarchy | at most 100 ps; release 1.4 goal at most 40 ps at SS | 36.1 ps at SS, 25.0 ps at FF | flat timing |
| Strip skew, top sinks against the strips' mean arrival | 40 ps, 40 ps | 27.3 ps; top sinks -15.0 to +9.8 ps at SS (release 1.3: -15.1), -3.9 to +10.0 ps at FF | sign-off, ECO stage report |
| Maximum transition at SS, data and clock nets | 90 ps, 60 ps; release 1.4: the change's long wires included | no pin over; the worst data pin is the far end of the change's 102 um leg, 89.3 ps; clock pins at most 26.3 ps at TT | sign-off |
| Clock trunks above the last buffer stage | strip M5-M6, top M6-M7 | no segment off its layers | clock-layer check |
| SLVT share of cells | at most 35% | 2.9% of the tile (strip 3.2%, top 0.2%) | Vt check |
| Static IR drop per rail | 1.0% strip, 2.0% top, 3% in all | 0.32% strip, 0.92% top, 1.23% in all | sign-off, IR summary |
| Throughput, back-to-back K = 64 | 32 MACs per cycle | 32.0 | bench `workload` |
| Result latency | at most 44 cycles | 36 cycles | bench `workload` |
| Strip outline and starting utilization | 1:2.5 to 1:4, 48% | 53.46 x 143.64 um (1:2.69), 48.2% | sign-off goal, Vt and floorplan check |
| Channels between strips | at most 10 um | 8.08 to 8.12 um | Vt and floorplan check |
| Keep-out, 40 x 40 um in the south-east corner | no cells, no routing on M1-M7 | none | Vt and floorplan check |
| Size | about 26,000 cells a strip, 9,000 top, 113,000 in all | 23,151 a strip, 12,539 top, 105,143 in all, spares and their tie cells included | cells by class |
| Metal-only change, release 1.4 | no cell added, removed, moved or resized at either level | top: 0 added, 0 removed, 0 resized, 0 moved; 77 nets rerouted, the ECO file's 77; strip files equal run r18's by SHA-256 | sign-off `frozen`, strip check |
| Spares, release 1.4 | used spares per the ECO file, the rest per the plan | 22 of the top's 324 used, in 7 groups; the strip's 456 untouched | spare check, ECO check |
| Masks re-cut, release 1.4 | the fewest that the connections allow | M1-M4 and V1-V3 on 69 to 77 nets; V4, M5, V5, M6, V6 and M7 on one net; M8, M9, V7-V9 and Pad unchanged | mask changes, sign-off `frozen` |
| Outline, pins and pin order | as release 1.3 | equal at both levels | pin comparison |
| Hold buffers in the tile, release 1.3 goal | at most 3,700 | 2,481: 279 a strip, 1,365 top | hold buffers by class |
| Tile power at TT, bench activity, release 1.4 goal | at most 0.5% above release 1.3's 44.82 mW | 44.825 mW (+0.005%), spares and ties included | sign-off |
| Final netlists against the RTL | top equal to RTL `54eb8b1`, strip to `161889a` | equal at both levels | sign-off `equiv` and `rtl` |

## Release 1.4

Release 1.4 adds bit 2 of `NONFINITE` (`0x14`), large: it is set at a
transferred result beat in which any of the four FP32 words has a biased
exponent of `0xF0` or more, that is a magnitude of at least 2^113, an
infinity or a NaN, so that training software that scales its loss can lower
the scale before a step overflows. `REVISION` reads `0x03`. Section 8 of the
interface specification gives the register. The RTL change is commit
`54eb8b1`; the strip's RTL is unchanged.

The change is made in metal alone on release 1.3's layout, which the build
rebuilds from commit `0e0b27b` in `build/base/src` and checks against the
SHA-256 of run r18's file list before anything else runs (`make
base-check`). `eco/near_overflow.eco` maps it by hand onto 22 of the top's
spares in seven groups: the word compares, the transferred-beat term and
the first repeater in the result stream's groups, four repeaters along the
west band, and the flag register, a spare scan flop, with its set, clear,
reset and read at the ring node. `REVISION` takes no spare: two pins of
one gate move to other nets. `make eco-check` holds the ECO file to the
base. The stage `mxu_tile-eco` (`flow/eco_connect.tcl`,
`flow/eco_route.tcl`, `flow/eco_finish.tcl`) connects the spares on the
base's routed database, routes only the 77 changed nets with every other
wire held, and writes the views; `make eco-masks` lists the layers that
change and `make eco-picture` draws the top with the change marked. The
top's sign-off configuration freezes the base in `[frozen]`. The strip
keeps no `[frozen]`, because the sign-off command refuses a start equal
to the final layout: `make strip-unchanged` matches its GDS, netlist,
SPEF, abstract and timing models to run r18's SHA-256 instead. Section
13.7 of the floorplan document and section 10 of the integration notes
tell how the spares are used. [runs/r20_release.rst](runs/r20_release.rst)
records the release run, with the ECO file's summary, the masks re-cut,
release 1.3's figures beside 1.4's and the worst paths of each level, and
[runs/r19_release.rst](runs/r19_release.rst) the first release run, which
failed on a missing dependency.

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

Release 1.4 is signed off. Its release run r20, `make release` of commit
`8ffb222` from a clean clone placed beside the locked limits (so that the
lock check ran and passed), rebuilt release 1.3 as the base and matched it
to run r18's checksums, made the metal-only change, gave SIGNOFF PASS for
`mxu_strip` and for `mxu_tile` with the release bars, and every project
check passed with its planted faults: 29 checks passed and none failed,
in 48 minutes. The
hand-off files are listed in
[runs/r20_release_files.rst](runs/r20_release_files.rst); the strip's
equal release 1.3's. The first release run r19 (commit `0c1f2cf`) failed
only the top's sign-off, which found no synthesis of the new RTL to
compare with, and the IR summary that reads its report; the release
commit adds that dependency.

CI (`.ci/run`, which calls `make test`) passed on a clean clone of
`8ffb222` with a bare environment and an empty home folder, 20 checks
in 5.6 minutes.
The commits after the release commit add run records and documents only.
The RTL is frozen at commit `54eb8b1` for release 1.4; the strip's RTL is
that of release 1.3 (`161889a`).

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
- Release 1.4's one long connection, the set's leg of 102 um from
  `grid03` to `row_skew`, runs on M5 to M7, so V4 to M7 are re-cut for
  that one net. No spare lies between the two groups, where the
  activation SRAMs fill the west band; on M3 or M5 the leg broke the
  90 ps slew limit in development. A spare group in that stretch would keep a later
  change of this kind on M1 to M4.
- The router reroutes each tapped net whole rather than adding a branch,
  so the change re-cuts M1 to M4 along the 33 tapped nets' existing
  routes too (run r20's mask list).
- The far end of the set's long leg, the input of the `row_skew`
  repeater, has the top's worst data slew at SS, 89.3 ps against the
  90 ps limit. A stronger repeater or a spare between `grid03` and
  `row_skew` would widen the margin, and neither is on hand among the
  spares placed; the change's any-word NAND3 drives its net at 87.7 ps by
  the flow's own report.
- The top's setup slack at SS fell from +117.5 to +110.5 ps: `res_ready`'s
  input buffer now also drives the change's NAND3, on the path from
  `res_ready` to `NONFINITE` bit 1. Section 9 of run r20's record gives
  each level's worst paths with what limits them.
- Mutants: the default draws leave one survivor at the top (29 of 30, 20
  of 20 in control logic) and three in the strip (27 of 30), none of them
  visible at the tile's ports, with the reasons in
  [tb/README.rst](tb/README.rst). The 17 seeds tried for release 1.3 were
  drawn again at the top on release 1.4's RTL and bench, and each meets
  both bars (26 to 30 of 30 over all modules, 17 to 20 of 20 in control
  logic; section 9 of the testbench notes). Of all these draws only seed
  14's holds a mutant in release 1.4's new logic, and it is caught; the
  new logic's 38 hand-made mutants are all caught as well (`make
  new-logic-mutants`).
- The strip's hold slack is +2.5 ps at sign-off and in flat timing, from a
  weight bank register to the scale SRAM's enable at FF, below the routed
  repair's 3 ps aim; the hold recovery takes cells out to 10 ps by the
  flow's own extraction, and the routed repair puts back what it then
  finds short. Release 1.4 leaves the strip's layout unchanged.
- The constraint check passes an unclocked register pin only where a tie
  cell drives it, and the floorplan check counts spare flops apart from the
  chains; both exceptions go by the tie and the `spare_` prefix, and an
  undriven spare clock is planted as a fault (`make check-sdc-selftest`).
- The spares are sized for small fixes. Release 1.4 used 22 of the top's
  324, seven of the 24 in `result_data` and eight in `ring_node_core`.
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

`make signoff` rebuilds release 1.3 from commit `0e0b27b` in
`build/base/src` and checks it against run r18's checksums (`make
base-check`), builds the strip from its RTL through the flow and checks
its files against release 1.3's (`make strip-unchanged`), makes the top
as the metal-only change on the base's routed database (`make
mxu_tile-eco`), checks the ECO file (`make eco-check`), lists the masks
that the change re-cuts (`make eco-masks`) and draws it (`make
eco-picture`), each with its planted fault where it is a check. It then
runs the sign-off command on each level, and the project's own checks:
clock layers, flat timing across the hierarchy, the strip edges on the strip models beside flat timing, Vt
share and floorplan, routed cells by class, hold buffers by the endpoint
they protect, IR drop per rail, the scan shift through every chain, the
four-state simulation of the final netlists, the spare cells against their
plan (`make spare-check`), the outlines, pins and pin order against those
of releases 1.2 and 1.3 (`make pin-compare`), and each of these checks on
its deliberate fault.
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
function (section 10 of the integration notes). `make new-logic-mutants`
runs the 38 hand-made mutants of release 1.4's new logic through the
bench in the simulator and fails if one survives; it is not part of
`make test` (section 10.5 of the testbench notes).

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
