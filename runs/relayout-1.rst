=====================================================================
relayout-1: the final drop and the ECO 1 revision laid out after R55
=====================================================================

The scheduler mend of review row R55 (c3d7a27) changes the final drop's RTL and with it the
ECO 1 revision's, so both were laid out again from synthesis, side by side at 8 threads, and
the base revision was rebuilt for the final drop's frozen pins and outline. The ECO 1
revision now runs the flow as a variant of its own (74b3fe9), and the clock tree repair
takes its early-gate limit from the loaded clock (9839f27, 39.06 ps at 960 MHz as before).
The build folder was empty at the start, so every stage ran.

Global route
------------

Both variants met at global route with no overflow::

    final       setup slow +1.3 ps  hold slow +18.2 ps  setup fast +204.7 ps  hold fast +6.2 ps
    final_eco1  setup slow +0.1 ps  hold slow +11.0 ps  setup fast +206.3 ps  hold fast +9.4 ps

The syntheses have 48,310 (final drop) and 48,421 (ECO 1) cells, and the final drop's
placement reads 46.6% of the core outside the macros.

Route and timing ECO
--------------------

=======================  =================  =================
Figure                   final drop         ECO 1
=======================  =================  =================
detailed route           5,404 s, 20.8 GB,  4,843 s, 21.3 GB,
                         7 passes, 0 left   5 passes, 0 left
setup at SS, routed      -22.4 ps           -17.1 ps
swaps to SL for setup    57                 108
setup at SS, written     +10.0 ps           +10.0 ps
hold at FF, written      +2.9 ps            +0.7 ps
slew pins over 320 ps    42 (2 nets)        28 (1 net)
=======================  =================  =================

Global routing had read no pin over the slew limit. After extraction, high-fanout buffers
of the chunk select (``access_pipeline.select_chunk``) broke it, all at FF. In the ECO 1
revision it was ``net8280``, 141 loads on ``BUFx10_ASAP7_75t_SL`` (330.2 ps, against
201.2 ps estimated at global route), and in the final drop ``net8267`` and ``net7768``,
82 and 83 loads on ``BUFx10_ASAP7_75t_L`` (335.6 ps). The timing ECO can only swap the
driver, which left 42 of the final drop's 44 pins over.

Slew repair stage
-----------------

The 1,066 MHz grade's slew stage became a stage of the flow (e83a332). It splits each
violating net, putting the farther half of its loads behind a second buffer, and routes the
whole bank again with placement frozen.

* ECO 1: ``net8280`` split, route of 1 h 23 min (22.2 GB), 0 violations after 7 passes.
  The timing ECO then read -6.0 ps routed and wrote +4.2 ps at SS after 19 swaps, with hold
  +3.9 ps at SS and +2.0 ps at FF. But the new route put another net of the same tree over
  the limit: ``net6352`` (126 loads on ``BUFx10_ASAP7_75t_SL``) read 287.7 ps at FF on the
  first route and 347.7 ps on the second, so 47 pins are over.
* Final drop: both nets split, route of 1 h 26 min (23.1 GB), 0 violations after 7 passes.
  The timing ECO then found one hold miss at FF that threshold swaps did not mend. It
  inserted a hold buffer and started the router on the routed bank, which was reworking it
  (330 violations at 30% of its first pass) when the run was stopped for memory and time.
  The final drop has no finished layout of its current RTL.

The split fixes the net it is given, but a full route moves other nets of the tree by up to
60 ps at FF, so a threshold at the limit is not enough. At global route ``net8280`` read
201.2 ps against 330.2 ps extracted, so the repair before the route cannot see these nets
either.

Sign-off of the ECO 1 revision
------------------------------

``signoff run signoff/makalu_l1d_final_eco1.toml --record`` at ba577b3 (run signoff-e1)
gave ``SIGNOFF FAIL`` with 29 checks passed and one failed::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 47 pins over; worst _58347_/A 0.3477 ns (at most 0.32)
          fail slew/shift/FF: 47 pins over; worst _58347_/A 0.3477 ns (at most 0.32)

Slew at SS and TT meets. Everything else passed, among it slack, clocks, routing, DRC, LVS,
equivalence with the synthesis of the ECO 1 sources, the frozen pins, pin order and outline
against the final drop, IR drop, the bench (12 runs on the RTL and both netlists, with the
60 held-wait cases in the directed run), gatesim, coverage and mutants. The own checks
passed: the scan shift through all 16 chains (9,568 flops), no control output unknown
after reset, and an SLVT share of 2.86%.

=================================  ===================  ================
Figure                             signoff-e1           eco1-2 (1.1)
=================================  ===================  ================
setup at SS, TT, FF                +4.2, +180.6,        +2.5, +166.8,
                                   +214.0 ps            +245.3 ps
hold at SS, FF                     +3.9, +2.0 ps        +9.8, +2.4 ps
port registers from the clk mean   41.0 ps              40.0 ps
IR drop, VDD and VSS               2.27%, 1.07%         2.27%, 1.07%
power                              83.8 mW              83.6 mW
cells synthesized                  48,409               48,355
coverage, lines and branches       99.80%, 99.59%       99.80%, 99.58%
slew at FF                         47 pins over         met
=================================  ===================  ================

An earlier sign-off of the same layout, at 108a784, failed the bench as well: the first
form of the new cases added three runs (15 against the limit of 12) and overrode the bank's
``WAYS`` at the instance, which broke the mutant and netlist builds and so gatesim, power
and IR. The cases now run inside the directed run (ba577b3).

The three-way builds (``make final-bench-ways3``, ``final-eco1-bench-ways3``) pass all three
families: 9,698, 5,950 and 4,550 cycles.

.. figure:: routed_eco1_relayout.png

   The ECO 1 revision's layout of signoff-e1, from the flow's final picture (scaled to 900
   pixels).

Base revision
-------------

The base revision was rebuilt from an empty build folder with the clock tree repair's
limit taken from the loaded clock, and ``make signoff-base SIGNOFF_ARGS=--record`` at
57b9245 (run signoff-5) gave ``SIGNOFF PASS`` with 29 checks passed. Its figures equal
signoff-4's: setup +9.9 ps at SS (TT +159.2, FF +229.0), hold +13.8 ps at SS and +2.9 ps
at FF, port skew 45.5 ps, IR drop 2.27%, SLVT 4.05%, so ``runs/signoff.csv`` did not change
for it. The own checks passed.

``make compare-defs`` was not run: the final drop's routed DEF in the build folder is from
its first route, before the slew stage, and is not the layout of record.

Runs stopped
------------

Three routes did not fit in the 47 GB machine. The base revision's route was stopped once
to make room, and once it was killed by the kernel with two other routes running. The
first ECO 1 sign-off was killed the same way while both routes ran. The final drop's first
slew route was stopped for the same reason and run again.
