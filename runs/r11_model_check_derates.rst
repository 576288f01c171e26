==========================================
Run r11: check derates on the strip models
==========================================

1 What was run
==============

No layout step ran. On the routed netlists, parasitics and strip models of
the release layout (run r10), ``make flat-timing`` and ``make strip-edges``
timed the strip edges at SS and FF in ``func`` and ``shift``, first with the
constraints of commit ``dc711dc`` and then with the following lines added
at the end of the derate section of the top's constraints.

.. code-block:: tcl

   set strips [get_cells u_strip*]
   set_timing_derate -late  -cell_check $late $strips
   set_timing_derate -early -cell_check $late $strips

The sign-off command's ``sdc`` check (``--only sdc``) ran on the changed
constraints with the release layout's files. The change was not kept, and
the constraints are those of ``dc711dc``.

2 Cause and change
==================

A strip model's setup and hold arcs contain the strip's input paths and
clock tree without derates, and the top's cell derates reach only the
model's delay arcs (run r09). OpenSTA applies an instance's ``-cell_check``
derate to the setup and hold arcs of its Liberty cell, the late factor to
setup checks and the early factor to hold checks. Both were given the
corner's late cell factor (1.11 at SS, 1.05 at FF). A check is pessimistic
when it grows, and the term that makes it grow is read late: the input path
for setup and the clock tree for hold.

The following lines come from one path at SS in ``func``, from the weight
distribution into ``u_strip1/wgt_load_valid``, as ``report_checks -format
full`` gives it on the model without and with the derate, and flat.

.. code-block:: text

                          model    model, 1.11    flat
   library setup time     27.74    30.79          -17.99 (at the register)
   setup slack            824.20   827.25         786.18
   library hold time      103.90   115.32         -15.45 (at the clock gate)
   hold slack             199.01   187.58         180.68

The library setup and hold times of the model change by exactly the factor,
so the timer does apply the derate. The arc's setup value is -27.74 ps,
because the strip's clock tree is longer than the input path, and the factor
made it more optimistic by 3 ps.

3 Result
========

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 245 s
           pass derate/func: holds at 3 corners
           pass derate/shift: holds at 3 corners

Flat timing passed in every mode and corner with the figures of run r10
(setup +80.8 ps at SS, hold +10.7 ps at FF, skew 32.6 and 23.9 ps). The flat
figures did not change by a digit, because a derate on a hierarchical
instance reaches no cell inside it.

The worst slack of each strip edge at SS in ``func``, setup / hold, is given
in the following table. The outputs (``drain``, ``scan_out``) have no
check arcs in the model, and the derate leaves them as they were.

.. list-table::
   :header-rows: 1

   * - Edge
     - Flat
     - Model
     - Model with the derate
   * - ``act_in`` of ``u_strip0``
     - 667.7 / 198.1 ps
     - 713.1 / 231.9 ps
     - 707.4 / 230.5 ps
   * - ``act_in`` of strips 1 to 3
     - 628.0 / 229.2 ps
     - 663.2 / 274.4 ps
     - 659.3 / 273.0 ps
   * - Weight load
     - 624.7 / 128.8 ps
     - 663.0 / 158.8 ps
     - 665.7 / 149.8 ps
   * - Sequencer controls and reset
     - 399.3 / 152.5 ps
     - 427.1 / 178.1 ps
     - 420.3 / 171.1 ps
   * - Scan inputs and scan enable
     - 426.2 / 73.0 ps
     - 457.1 / 109.2 ps
     - 463.2 / 99.0 ps
   * - Drain out
     - 830.7 / 82.2 ps
     - 826.6 / 92.4 ps
     - 826.6 / 92.4 ps
   * - Scan outputs
     - 348.4 / 252.7 ps
     - 342.7 / 259.6 ps
     - 342.7 / 259.6 ps

The same figures at FF in ``func`` are given below. In ``shift`` the setup
figures grow with the period and the scan budget, and every difference
between model and flat is that of ``func`` within 1.1 ps at both corners.

.. list-table::
   :header-rows: 1

   * - Edge
     - Flat
     - Model
     - Model with the derate
   * - ``act_in`` of ``u_strip0``
     - 952.5 / 93.7 ps
     - 969.4 / 106.7 ps
     - 969.1 / 105.4 ps
   * - ``act_in`` of strips 1 to 3
     - 926.0 / 119.4 ps
     - 940.4 / 138.2 ps
     - 940.5 / 136.8 ps
   * - Weight load
     - 927.6 / 57.2 ps
     - 943.1 / 68.0 ps
     - 944.8 / 64.7 ps
   * - Sequencer controls and reset
     - 796.8 / 72.5 ps
     - 807.3 / 81.0 ps
     - 806.2 / 78.3 ps
   * - Scan inputs and scan enable
     - 685.2 / 44.2 ps
     - 704.3 / 53.0 ps
     - 706.4 / 49.7 ps
   * - Drain out
     - 1015.8 / 49.6 ps
     - 1014.6 / 54.8 ps
     - 1014.6 / 54.8 ps
   * - Scan outputs
     - 645.8 / 134.4 ps
     - 639.1 / 141.7 ps
     - 639.1 / 141.7 ps

On the inputs the model still reads 21 to 41 ps better than flat in setup
and 19 to 44 ps in hold at SS, against 28 to 45 ps and 26 to 45 ps without
the derate. At FF the differences are 9 to 21 ps and 6 to 17 ps. Setup got
worse on the weight load and the scan inputs.

The other two ways of pairing the corner's factors were timed on the models
alone, and the range of model less flat over the input edges is given in
the following table.

.. list-table::
   :header-rows: 1

   * - Setup check, hold check
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - No derate
     - +27.8 to +45.4 ps
     - +25.6 to +45.2 ps
     - +10.5 to +19.1 ps
     - +8.5 to +18.8 ps
   * - Late, early data (1.11, 0.95 at SS)
     - +21.0 to +41.0 ps
     - +28.7 to +45.8 ps
     - +9.4 to +21.2 ps
     - +11.2 to +20.2 ps
   * - Early clock, late (0.91, 1.11 at SS)
     - +26.0 to +50.1 ps
     - +18.6 to +43.8 ps
     - +12.5 to +17.5 ps
     - +5.5 to +17.4 ps
   * - Late, late (1.11, 1.11 at SS)
     - +21.0 to +41.0 ps
     - +18.6 to +43.8 ps
     - +9.4 to +21.2 ps
     - +5.5 to +17.4 ps

4 Diagnosis
===========

A model's setup arc is the input path less the clock tree plus the
register's setup time, and its hold arc is the clock tree less the input
path plus the hold time. A factor on the arc scales that difference. The
derates that the arc lacks fall on each term instead, at SS about 0.11 of
the input path and 0.09 of the clock tree for setup, and 0.11 of the clock
tree and 0.05 of the input path for hold. The strip's clock tree is 193 to
250 ps at SS (the model's clock tree arcs), while 118 of its 124 setup arcs
and 86 of its 124 hold arcs lie within 60 ps of zero at mid-table slews. A
factor of 1.11 therefore moves most checks by a few ps, and where the clock
tree is the longer term it moves a setup arc the optimistic way. No factor of the
table can close 20 to 45 ps.

On the path of section 2 the flat read holds 188.3 ps of input path and
194.2 ps of the strip's clock tree, both derated. Without the derates these
are about 170 ps and 213 ps, and 0.11 x 170 + 0.09 x 213 gives 37.9 ps,
which matches the 38.0 ps by which the model reads the path better.

The change brings no edge within a few ps, so the derate section stays as
it was. Flat timing across both levels, part of ``make signoff``, remains
the reference for paths into the strips.

5 Not checked
=============

The layout was not run again with the change, and TT was not compared. The
``sdc`` check was not run on the committed constraints, which the release
run passed. The hand-off derate check (``make handoff-sdc-check``) was not
run. Its reader of the committed constraints takes a ``set_timing_derate``
without ``-cell_delay`` or ``-net_delay`` for a derate of both, and keys
every instance derate alike. Its parse of the changed constraints expects
1.11 for every instance derate, the SRAMs' 1.16 included, so it would have
needed to learn ``-cell_check`` had the change been kept.
