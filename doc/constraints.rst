======================================
flatbill-mxu timing constraints
======================================

The tile is timed at two levels. ``constraints/mxu_strip.sdc`` constrains the
hardened partition ``mxu_strip`` on its own, and ``constraints/mxu_tile.sdc``
constrains the top level ``mxu_tile`` with its four strips ``u_strip0`` to
``u_strip3``. Both files are in ps and fF, the units of the ASAP7 Liberty
files. Each file serves every mode and corner. The mode is read from the Tcl
or environment variable ``SIGNOFF_MODE`` and the corner from
``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``).

1 Modes
=======

The modes and the views that each file gives are listed below.

.. list-table::
   :header-rows: 1

   * - ``SIGNOFF_MODE``
     - Use
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
   * - ``func``
     - Functional sign-off
     - 0
     - 0
     - 1250 ps
   * - ``shift``
     - Scan shift sign-off
     - 1
     - 1
     - 10000 ps
   * - unset
     - Layout flow
     - free
     - free at the strip, 0 at the top
     - 1250 ps

The layout view leaves ``scan_en`` free, so that the placer and the repair
steps see the shift paths as well as the functional ones. The layout
stages read it once for each corner, in a mode of their own, so that each
corner takes its own derates as sign-off does. The strip's layout view leaves ``test_mode`` free
too. The top's holds it at 0, so that the ring logic stays on ``ring_clk``,
and the top's routing and final stages add ``shift`` as scenes of their own.
In that view only, ``scan_en`` gets an input delay of 20% of the period at
the top, and ``scan_en`` and ``test_mode`` get 40% at the strip.

A timing view of the strip is written from an SDC without
``set_driving_cell``, because the view would otherwise fold the driver of the
clock port into every arc. Setting the Tcl or environment variable
``SDC_WITHOUT_DRIVERS`` to 1 leaves those lines out.

2 Clocks
========

The clocks are given in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - port ``clk``
     - 1250 ps (``func``), 10000 ps (``shift``)
     - 40 ps
     - 8 ps
   * - ``ring_clk``
     - port ``ring_clk``
     - 5000 ps, both modes
     - 150 ps
     - 8 ps

``ring_clk`` exists only at the top. The ring logic is clocked through the
ring clock mux ``u_ring_clock_mux`` (an inverter and an AO22 cell). The case
analysis is set on the ``test_mode`` port, so the mux cells are never named.
With ``test_mode`` at 0 the mux passes ``ring_clk``. With ``test_mode`` at 1
it passes ``clk``, and ``ring_clk`` then reaches no register. The layout view
holds ``test_mode`` at 0, so the ring registers are timed against
``ring_clk`` there.

3 Derates
=========

The derates add the 5% on-chip variation and the end-of-life terms of the
specification. They are set for the whole design and, for the SRAM macros
(``fakeram*``), whose views are typical-only, at 10% in place of 5%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late cells
     - Early data cells
     - Early clock cells
     - SRAM late, early data, early clock
     - Nets early, late
   * - slow (SS)
     - 1.11
     - 0.95
     - 0.91
     - 1.16, 0.90, 0.86
     - 0.95, 1.05
   * - typical (TT)
     - 1.05
     - 0.95
     - 0.95
     - 1.10, 0.90, 0.90
     - 0.95, 1.05
   * - fast (FF)
     - 1.05
     - 0.95
     - 0.91
     - 1.10, 0.90, 0.86
     - 0.95, 1.05

The late SS term is 1.05 for variation plus 0.06 for aging. The early clock
term is 0.95 less 0.04 for aging at SS and FF.

Timing models of both levels are written at their corner with no derates.
Whoever reads a model applies the derates of the corner at which it is read,
once, as it does for a kit cell. The top follows this rule for the strips:
its constraints derate every cell, the strip models included, with the table
above. The chip must do the same with the tile's models. A model's timing
checks (setup and hold at its inputs) are not derated by the reader, because
the table derates cell delays only. ``make strip-edges`` times the paths
across the strip edges on the models and ``make flat-timing`` times them
flat, so that the two reads can be compared.

Setting the Tcl or environment variable ``SDC_WITHOUT_DERATES`` to 1 leaves
the derates out. Only the sessions that write timing models set it. The
resolved constraints of the hand-off keep their derates.

4 Electrical limits and port environment
========================================

The maximum transition is 90 ps on data nets and 60 ps on clock nets. Both
limits are set at every corner, which is stricter than the specification
asks away from SS. Every input, the clock ports included, is driven by a
``BUFx4_ASAP7_75t_L`` and every output sees 10 fF.

5 Top-level port budgets
========================

Every budget counts from the mean clock arrival at the port registers,
through ``at_mean_arrival`` from the sign-off helper. The minimum delay of
every port is 0, the highest that the specification's limits allow. The
budgets are the following.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget
   * - Activation load
     - ``act_valid``, ``act_data``
     - ``act_ready``
     - ``clk``
     - 500 ps
   * - Command stream
     - ``cmd_valid``, ``cmd_data``
     - ``cmd_ready``
     - ``clk``
     - 625 ps
   * - Weight load
     - ``wgt_valid``, ``wgt_data``
     - ``wgt_ready``
     - ``clk``
     - 560 ps
   * - Result stream
     - ``res_ready``
     - ``res_valid``, ``res_data``
     - ``clk``
     - 560 ps
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data``
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk`` (``clk`` in ``shift``)
     - 2000 ps
   * - Scan
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - 20% of the period (250 ps, 2000 ps in ``shift``)

In ``shift`` the ring registers run on ``clk``, so the ring ports are timed
against ``clk`` there with the same 2000 ps.

A minimum input delay of 0 costs one delay cell on most load-stream bits.
The delay counts from the reference register's early clock arrival, and
the port register's clock is read late, with no clock reconvergence credit
between them. In run r09 at SS the reference register's early arrival was
271.0 ps and the port registers' late arrival up to 344.0 ps, of which
about 64 ps is the spread of the early and late clock derates (0.91 and
1.11) over the top's tree. The port buffer and the load gate give about
40 ps at SS, so each bit needs some 40 ps more at SS and about 20 ps at FF.
Release 1.0 filled that with five or six small buffers a bit; the hold
repair now uses one ``HB4xp67_ASAP7_75t_L`` (section 9). The chip-side
assumption behind the minimum of 0 is stated in the integration notes.

6 Strip port budgets
====================

The strip's budgets are derived from the top floorplan. The other side of
each strip port is either a neighbouring strip or a register in one of the
top's bands. Its delay is estimated from the register overhead seen on the
slow corner (clock to output about 60 ps, setup about 30 ps) and about
0.6 ps per um of repeated wire on M4 to M6 at SS. The wire figure is an
estimate until the first routed top gives a measured one.

Each budget is chosen so that the strip's own share (1210 ps less the budget,
after the 40 ps setup uncertainty) and the other side's share add up to less
than the period with margin. The derivation is given in the following table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Other side
     - Route
     - Other side's estimate
     - Budget (max, min)
     - Strip share
   * - ``act_in_*``
     - Column 1 registers of the west strip
     - up to 26 um, the 8 um channel
     - 80 ps
     - 650 ps, 40 ps
     - 560 ps
   * - ``act_out_*``
     - Column 0 registers of the east strip
     - the 8 um channel, up to 26 um
     - 50 ps
     - 650 ps, -37 ps
     - 560 ps
   * - ``wgt_load_*``
     - Weight distribution, north band
     - up to about 300 um
     - 240 ps
     - 500 ps, 25 ps
     - 710 ps
   * - ``seq_start``, ``seq_bank``, ``seq_blocks``, ``rst_n``
     - Sequencer and reset synchronizer, west band
     - up to about 390 um (36.7 um band, three strips of 53.5 um and
       channels of 8.1 um, half a strip, and the climb to the north edge)
     - 290 ps
     - 600 ps, 25 ps
     - 610 ps
   * - ``seq_drain``
     - Sequencer, west band, to the south edge
     - up to about 330 um
     - 260 ps
     - 600 ps, 25 ps
     - 610 ps
   * - ``drain_data``
     - Drain collection, south band under strips 1 and 2
     - up to about 160 um
     - 130 ps
     - 500 ps, 0
     - 710 ps
   * - ``scan_in``, ``scan_out``
     - Scan ports of the top, west edge
     - up to about 350 um
     - top budget of 20% plus 210 ps
     - 40% of the period, 0
     - 60% less 40 ps

Activations pass flop to flop between strips with no register at the edge.
The two strip shares and the channel add up to 560 + 560 + 5 = 1125 ps, which
leaves 85 ps of the 1210 ps for the clock skew between two strips.

Hold is the risk on that edge, and it is repaired once, in the receiving
strip. A port path gets no clock reconvergence credit: its minimum delay
counts from the early clock arrival at the strip's reference register (the
register that ``at_mean_arrival`` names), while the capturing register's
clock is read late. On the strip's tree of about 135 ps at FF the early and
late clock derates alone put some 25 ps between the two, so every minimum
delay that understates the other side costs delay cells on every bit.

The minimum delays are taken from flat timing of run r09 at FF, counted
from the receiving strip's reference register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Earliest arrival in flat timing at FF
     - Minimum delay
   * - ``act_in_*`` of ``u_strip1`` to ``u_strip3``
     - 56.6 to 57.0 ps
     - 40 ps
   * - ``act_out_*``, the strip's own path at FF
     - 59.3 ps
     - -37 ps (holds 45 ps)
   * - ``wgt_load_*``
     - 31.4 ps (``u_strip1``)
     - 25 ps
   * - ``seq_*``, ``rst_n``
     - 31.3 ps (``u_strip1``)
     - 25 ps

The sending strip holds its ``act_out`` data at least 45 ps past its
reference clock: a minimum output delay of -37 ps plus the 8 ps hold
uncertainty. Its own path gives about 59 ps, so the sender needs no delay
cells for it. The receiver counts on 5 ps less than that promise, for the
spread of the strips' reference clocks (1.0 ps at FF and 1.2 ps at SS in
flat timing) and for a real neighbour's load, which is lighter than the
10 fF of the strip's own check. The weight load and sequencer inputs count
on 25 ps of the 31 ps that the top delivered. ``act_in`` of ``u_strip0``
comes from the top's row skew registers, 32.0 ps after the reference
clock. The top's sign-off reads the strip's remaining hold need at these
pins from the strip's timing model and repairs it on the top's side, and
flat timing across the hierarchy checks every strip edge.

7 Resets and crossings
======================

Every exception is listed below with its reason. Each matches paths in at
least one of the two sign-off modes.

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Modes
     - Reason
   * - both
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - ``func`` (0), ``shift`` (1)
     - The test controls are static within each mode.
   * - top
     - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period from
       ``rst_n`` and ``ring_rst_n``
     - all
     - Both resets assert asynchronously into the reset synchronizers
       (``DFFASRHQNx1`` cells on ``RESETN`` and ``SETN``), so they are
       bounded from the pin and not timed against a clock. The bound also
       covers the asynchronous fall of the ready outputs and of
       ``ring_out_valid`` with their reset, and the synchronizer bypass in
       test mode.
   * - top
     - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - all
     - The resets are asynchronous, so there is no hold or removal
       relation to a clock edge.
   * - top
     - ``set_max_delay -ignore_clock_latency 1250`` between ``clk`` and
       ``ring_clk``, both ways
     - ``func``
     - The request and acknowledge toggles pass two-flop synchronizers, and
       the data that they qualify is held stable while a toggle is in
       flight. One core period keeps each crossing bounded and well inside
       the two destination cycles that a toggle takes.
   * - top
     - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - ``func``
     - The synchronizers absorb any hold relation between the asynchronous
       clocks.

No clock groups and no full false paths are used, so every crossing keeps a
bound. In ``shift`` the ring logic runs on ``clk``, so the crossings are
ordinary ``clk`` paths and are timed in full.

8 Checking
==========

``scripts/check_sdc.tcl`` reads a level's SDC on a netlist in every mode
(``func`` and ``shift`` at each corner, and the layout view) with the ASAP7
LVT and SLVT Liberty files and the SRAM views. It fails on an unconstrained
endpoint, an unclocked register, a port that neither a delay nor a bound
constrains, a timing loop, and a query or pattern that matches nothing. The
kit's ICG views disable the rising clock arc of a gate whose ``SE`` is held
at 1, so the script reads a run-time copy of the sequential Liberty without
that condition. Otherwise every register behind a clock gate would be
unclocked in ``shift``.

The timer lists an endpoint as unconstrained whenever no clocked path reaches
it, even if a ``set_max_delay`` from an unclocked port times it. The script
therefore passes such an endpoint only if every startpoint of its fan-in is
an input port with a bounded path to it, and it prints each endpoint that it
passes this way. The sign-off command's ``constrained`` check counts these
paths as constrained too, and notes ``rst_n`` and ``ring_rst_n`` as timed by
``set_max_delay`` alone.

CI runs the script on the placed netlists of both levels. The top reads the
strip's SS model in place of each strip at every corner, because the script
checks what the constraints reach and not the delays. For this CI routes the
strip, writes its views and places the top, as a signed-off build does. The
top's synthesized netlist would be quicker, but scan flops are swapped in at
the floorplan, so in ``shift`` it would hold no scan enable and time no scan
path. The cost in an empty build folder is given in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Strip routing and views (``make strip-views``)
     - 60 s
   * - Top floorplan and placement (``make mxu_tile-place``)
     - 14 s
   * - Script on both levels (``make check-sdc``), about half of it the top
     - 209 s
   * - Fault (``make check-sdc-selftest``)
     - 19 s

With the top placed, CI's floorplan check and early sign-off judge the top's
placed DEF as well, as they do in any build folder that holds one.

The seven reset endpoints
-------------------------

The first run on the top's placed netlist (run r09) passed ``func`` and the
layout view at every corner and reported seven unconstrained endpoints in
``shift`` at every corner. In ``shift``, ``test_mode`` opens the bypass of
``u_core_reset_sync``, so ``rst_n`` reaches the seven pins below and no clocked
path does. The reset bound of section 7 times every one of them. The arrival
and slack of each against the 10000 ps bound at SS, read on that netlist
without parasitics, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival from ``rst_n``
     - Slack
   * - ``u_act_load.release_early``, ``D``
     - 128 ps
     - 9848 ps
   * - ``u_cmd_queue.release_early``, ``D``
     - 178 ps
     - 9800 ps
   * - ``u_wgt_dist.release_early``, ``D``
     - 154 ps
     - 9823 ps
   * - ``u_strip0``, ``rst_n``
     - 220 ps
     - 9817 ps
   * - ``u_strip1``, ``rst_n``
     - 242 ps
     - 9794 ps
   * - ``u_strip2``, ``rst_n``
     - 285 ps
     - 9751 ps
   * - ``u_strip3``, ``rst_n``
     - 306 ps
     - 9731 ps

The constraints were therefore right, and the script misread the timer. The
ring clock mux was ruled out as well, because in ``shift`` no path starts or
ends on ``ring_clk``. The results of the script on that netlist before and
after the change are the following.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before
     - After
   * - ``func``, three corners
     - pass
     - pass
   * - ``shift``, three corners
     - 7 unconstrained endpoints at each corner
     - pass, with the 7 endpoints printed as timed by a bound alone
   * - layout view
     - pass
     - pass

``make check-sdc-selftest`` makes a copy of the top SDC whose reset bound
ends at the pins of the reset synchronizers. The ports keep a bound, but in
``shift`` nothing times the seven endpoints, and the script must fail on
each of them. CI runs this fault after the check.

9 Repair aims
=============

The layout stages repair setup and hold against the aims in the following
table, with the specification's uncertainties already in the constraints.
Hold repair inserts ``HB4xp67_ASAP7_75t_L``, the kit's largest delay cell
(about 30 ps at FF and 52 ps at SS, with the area of a ``BUFx4``). The
dont-use list bars every ``xp`` cell, this one included, and the small
buffers ``BUFx2`` to ``BUFx5`` are barred while hold is repaired, because
the repair otherwise takes them first and builds chains of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup aim
     - Hold aim
     - Measured reason
   * - Clock tree, on placement estimates
     - 0
     - 5 ps
     - as for global routes
   * - Global route, on routed estimates
     - 75 ps
     - 5 ps
     - routed hold came out 2.1 ps below the global route's aim in run r09;
       the release keeps 60 ps of setup at SS, and sign-off read up to
       4 ps below the flow's routed setup slack
   * - Detailed route, on extracted wires
     - 0
     - 3 ps
     - on the same paths, the flow's routed hold slack stood between 0.5 ps
       above and 2.0 ps below the sign-off command's (run r09, both levels,
       SS and FF)

Release 1.0 aimed hold at 10 ps in the strip and 5 and 8 ps at the top, and
the clock tree stage timed the fast corner with the slow corner's late
derate, so the top's port registers carried three times the delay they
needed at FF.

