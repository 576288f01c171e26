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

![mxu_tile, routed: four strips, the west, north and south bands and the south-east keep-out](runs/r06_tile_final.png)

## Targets and results

Every figure below comes from commit `FIGURES_COMMIT` and the run named in
its row; the runs are recorded in [runs/](runs/runs.rst). Sign-off is the
machine's `signoff` command with the specification's limits in
`signoff/*.limits.toml`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, end-of-life derates, 1.25 ns | met | STRIP_SETUP strip, TILE_SETUP top | r06 sign-off |
| Hold at SS and FF, both modes | met | STRIP_HOLD strip, TILE_HOLD top | r06 sign-off |
| Clock skew across the hierarchy | at most 100 ps | FLAT_SKEW | r06 flat timing |
| Strip skew, top sinks against the strips' mean arrival | 40 ps, 40 ps | STRIP_SKEW, TOP_SINKS | r06 |
| Maximum transition at SS, data and clock nets | 90 ps, 60 ps | no pin over, clock pins at most CLOCK_SLEW | r06 sign-off |
| Clock trunks above the last buffer stage | strip M5-M6, top M6-M7 | no segment off its layers | r06 clock-layer check |
| SLVT share of cells | at most 35% | SLVT_SHARE | r06 |
| Static IR drop per rail | 1.0% strip, 2.0% top, 3% in all | STRIP_IR strip, TILE_IR top | r06 sign-off |
| Throughput, back-to-back K = 64 | 32 MACs per cycle | 32.0 | bench `workload` |
| Result latency | at most 44 cycles | 36 cycles | bench `workload` |
| Strip outline and starting utilization | 1:2.5 to 1:4, 48% | 53.46 x 143.64 um (1:2.69), 48.2% | r01 |
| Channels between strips | at most 10 um | 8.08 to 8.12 um | r03 |
| Keep-out, 40 x 40 um in the south-east corner | no cells, no routing on M1-M7 | none | r06 |
| Size | about 26,000 cells a strip, 9,000 top, 113,000 in all | SIZE_TEXT | r06 |

## Status

STATUS_TEXT

## Using the repository

`make test` is the test command, and `.ci/run` calls it. It runs the
reference model's self-tests, the unit benches, the four-state reset check,
the sign-off command's function groups at both levels (bench, coverage and
mutants), the strip's flow through placement with its constraint, floorplan,
scan shift and equivalence checks, and the early sign-off of both levels,
and ends with a count of the checks passed and failed.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each, and then the project's own checks: clock layers, flat timing across
the hierarchy, Vt share and floorplan, IR drop per rail, the scan shift
through every chain and the four-state simulation of the final netlists.
`make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels. Each layout stage saves a database and reruns only when the content
of its inputs changes; `build/` holds every result.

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
