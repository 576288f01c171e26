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
flags every NaN and infinity in the result stream.

![mxu_tile, routed: four strips, the west, north and south bands and the south-east keep-out](runs/r14_tile_final.png)

## Targets and results

This is release 1.2 of the tile, commit `f2fbab1`. Every figure below
comes from its release run (run r15), a `make release` from a clean clone
of commit `8efcabb` with an empty build folder, which differs from
`f2fbab1` only in the design review's wording and one line of the hand-off
manifest's text; the runs are recorded in [runs/](runs/runs.rst). Sign-off is the machine's `signoff` command with the
specification's limits in `signoff/*.limits.toml`. Release 1.1 is commit
`69dc733` (run r13) and release 1.0 commit `f13a903` (run r10); release 1.1
is rebuilt from its commit as the base of release 1.2's ECO, and release
1.0 was not built again.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, end-of-life derates, 1.25 ns | met; release goal at least +60 ps at the top | +95.6 ps strip, +128.0 ps top | sign-off |
| Hold at SS and FF, both modes | met | +5.1 ps strip, +9.1 ps top | sign-off |
| Setup and hold across the hierarchy, flat, SS and FF, `func` and `shift` | met | +95.6 ps, +5.1 ps | flat timing |
| Clock skew across the hierarchy | at most 100 ps | 52.8 ps at SS, 31.7 ps at FF | flat timing |
| Strip skew, top sinks against the strips' mean arrival | 40 ps, 40 ps | 26.4 ps; top sinks -29.1 to +0.2 ps at SS, -22.1 to -2.5 ps at FF | sign-off, ECO stage report |
| Maximum transition at SS, data and clock nets | 90 ps, 60 ps | no pin over, clock pins at most 26.9 ps | sign-off |
| Clock trunks above the last buffer stage | strip M5-M6, top M6-M7 | no segment off its layers | clock-layer check |
| SLVT share of cells | at most 35% | 5.2% of the tile (strip 5.9%, top 0.1%) | Vt check |
| Static IR drop per rail | 1.0% strip, 2.0% top, 3% in all | 0.26% strip, 0.97% top, 1.20% in all | sign-off |
| Throughput, back-to-back K = 64 | 32 MACs per cycle | 32.0 | bench `workload` |
| Result latency | at most 44 cycles | 36 cycles | bench `workload` |
| Strip outline and starting utilization | 1:2.5 to 1:4, 48% | 53.46 x 143.64 um (1:2.69), 48.2% | sign-off goal, Vt and floorplan check |
| Channels between strips | at most 10 um | 8.08 to 8.12 um | Vt and floorplan check |
| Keep-out, 40 x 40 um in the south-east corner | no cells, no routing on M1-M7 | none | Vt and floorplan check |
| Size | about 26,000 cells a strip, 9,000 top, 113,000 in all | 22,234 a strip, 12,232 top, 101,168 in all | cells by class |
| Strips, release 1.2 | unchanged from release 1.1 | GDS, netlist and SPEF equal run r13's SHA-256 | strip check, sign-off `frozen` |
| ECO cells at the top, release 1.2 | at most 300 added, no base cell moved | 185 added (146 logic, 4 scan flops, 9 repeaters, 23 design repair, 3 hold), 64 removed, 0 moved, 0 resized, 530 nets rerouted | sign-off `frozen`, ECO stage report |
| Hold buffers in the tile, release 1.2 goal | at most 3,700 | 3,621: 572 a strip, 1,333 top | hold buffers by class |
| Tile power at TT, bench activity, release 1.2 goal | within 1% of release 1.1's 45.11 mW | 45.12 mW (+0.02%): leakage 2.357 mW, switching 6.41 mW | sign-off |

## Release 1.2

Release 1.2 adds the sticky `NONFINITE` register at ring address `0x14`
(bit 0 NaN, bit 1 infinity, set by a transferred result beat, cleared by
writing one or by the core reset) and raises `REVISION` to `0x02`, as
section 8.3 of the interface specification gives. It lands as a functional
ECO on release 1.1's routed top level. `make` rebuilds release 1.1 from a
clone of its commit and checks its GDS, and the strip's netlist and SPEF,
against run r13's record before the ECO starts. `eco/make_patch.py` derives
the patch from the base's and the new RTL's synthesis by comparing every
net's function, and `flow/eco.tcl` applies it with every base cell locked,
clocks and stitches the four new flops into the existing tree and chains,
and repairs and routes only the patch's nets. The sign-off command proves
the patched netlist equal to the new RTL's synthesis and holds the top's
ports, pins, outline, placement and clock tree to the base, and the strip's
netlist, placement and layers. [runs/r14_nonfinite_eco.rst](runs/r14_nonfinite_eco.rst)
tells how the ECO was brought up, and
[runs/r15_release.rst](runs/r15_release.rst) gives the release run, with
the ECO's cells marked in a picture.

## Status

Both levels are signed off on the kit as installed. The release run gave
SIGNOFF PASS for `mxu_strip` and `mxu_tile` with the release bars, the
frozen checks passed at both levels, and every check of the project's own
passed with its planted fault. Its `make handoff` stopped on a quoting
fault in the manifest's text; after the fix (`f2fbab1`) the hand-off and
its two self-tests passed in the same build folder, and the whole release
run was not repeated. The hand-off files, sizes and checksums are listed
in [runs/r15_release_files.rst](runs/r15_release_files.rst); the strip's
16 files equal release 1.1's. CI (`.ci/run`, which calls `make test`) passed on a clean
clone of `516a377` with a bare environment and an empty home folder, 18
checks in about 23 minutes, over the 20 minutes that CI aims at; the
bench's function groups took 11 of them. The commits after it remove dead
code from the patch generator and the ECO stage, whose outputs are
unchanged, and edit the README. The RTL is frozen at
commit `161889a`, for release 1.2's `NONFINITE` flags.

What rests on an estimate or an assumption, or is left open:

- The release run's clone lay where the sign-off command finds no locked
  limits to compare with, so its lock check was not applicable. The limits
  files are unchanged since release 1.1, and the lock check passed in run
  r14.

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
  the design review as a known redundancy of about 66 cells. Every mutant
  that the sign-off command drew in release 1.2's new logic, over 17 seeds,
  was caught, and 30 of 32 hand-written mutants of it were caught at the
  ports; the other two (a clear that wins over a set, and `core_run`
  dropped from the clear) are listed with the tests tried in
  [tb/README.rst](tb/README.rst). With the bench of release 1.2, four of
  the 17 seeds tried missed the bar of the draw over all modules (23 to 25
  of 30) on survivors in logic that release 1.2 did not change. With the
  bench tests added since, every seed meets both bars (26 to 30 of 30 over
  all modules, 17 to 20 of 20 in control logic), and the four seeds'
  survivors are listed in [tb/README.rst](tb/README.rst) with the test that
  catches each or the reason that no port can see it.
- The sign-off command refuses a `[frozen]` start that is byte for byte the
  final layout, as the unchanged strip's is. The strip's start is release
  1.1's final DEF as OpenROAD writes it back after reading it, which prints
  the placement region groups in another order; the strip check holds the
  strip's GDS, netlist and SPEF to run r13's checksums.
- The ECO's patch is found by comparing the functions of the two
  synthesized netlists' nets as decision diagrams; only the sign-off
  equivalence check proves the patched netlist. The ECO taps `res_ready`
  after its input buffer, which cost the top 5.1 ps of setup on a base path.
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
their faults, the bench tests added for mutant survivors on their faults, the
four-state reset check, the command queue skid assertion in
every bench run with its fault, the ring register map generator on its
faults, the sign-off command's function groups at both levels (bench,
coverage and mutants), the strip's flow through placement with its scan shift
and equivalence checks, the strip's routing and views, the top's placement,
the floorplan and constraint checks of both placed levels, the constraint
check's fault, and the early sign-off of both levels, and ends with a count
of the checks passed and failed.

`make signoff` rebuilds release 1.1 from a clone of its commit in
`build/base/` (`make base`) and checks it against run r13's record
(`make base-check`), checks that the committed patch is what the two
syntheses give (`make eco-patch-check`), builds the strip from its RTL and
checks it against the same record (`make strip-unchanged`), applies the ECO
to the base's routed top (`make mxu_tile-eco`), runs the sign-off command
on each level, and then the project's own checks: clock layers, flat timing across
the hierarchy, the strip edges on the strip models beside flat timing, Vt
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
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, finishing, the top's ECO and views |
| `eco/` | Generator of the ECO's functional patch, and the patch |
| `scripts/` | Own checks, GDS streaming, pin order, feed points |
| `tools/` | Tool commands, the synthesis script and hooks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, floorplan, constraints, integration notes, design review |
| `runs/` | Run table, records and pictures |
