==============================================================================================
relayout-3: the final drop and the ECO 1 revision routed with the fanout bound, and signed off
==============================================================================================

relayout-2's settings (``flow/final_drop.mk``: fanout bound of 64 and a 20% slew margin in
the placement's repair) taken through the whole flow, at 3f9a006, side by side at 8
threads. The build folder was empty at the start, so every stage ran from synthesis, and
the base revision was rebuilt as well for the final drop's frozen pins and outline. Each
stage up to global route repeated relayout-2's figures exactly (-7.1 and -5.2 ps of setup
at SS, hold +18.0/+9.8 and +16.5/+7.0 ps).

Slew at global route
--------------------

Read before the route with the flow's global-route parasitics (an ad hoc session on
``5_1_grt.odb``, not a stage of the flow): no pin over the limit at either corner. The
worst pin read 222.0 ps at FF and 253.4 ps at SS in the final drop, and 227.8 and 255.5 ps
in the ECO 1 revision. relayout-1 had read 201.2 ps for the net that then extracted at
330.2 ps, but that net had 141 loads; with at most 64 loads a net, relayout-2 had found the
estimate at most 41% under the extraction.

Route, slew stage and timing ECO
--------------------------------

=============================  ====================  ====================
Figure                         final drop            ECO 1
=============================  ====================  ====================
detailed route                 1 h 33 min, 22.0 GB,  1 h 27 min, 21.8 GB,
                               7 passes, 0 left      5 passes, 0 left
slew stage: nets over limit    0 (no second route)   0 (no second route)
setup at SS, routed            -10.5 ps              -10.6 ps
swaps to SL for setup          33                    65
setup at SS, written (first)   +1.0 ps               +0.2 ps
hold at SS / FF, written       +14.4 / +2.1 ps       +10.5 / +0.9 ps
sizing, hold buffers, reroute  none                  none
=============================  ====================  ====================

The bound removed the slew misses: after the first route's extraction no pin of either
revision was over 320 ps, so the slew stage wrote the routed database unchanged and the
timing ECO met setup by threshold swaps alone, without the in-place route that stopped the
final drop in relayout-1. Setup at SS is thin: the ECO starts from -10.5 and -10.6 ps
(relayout-1's first routes: -22.4 and -17.1 ps) and stops at its margin of 0, at +1.0 and
+0.2 ps. The final drop's ECO ran again with a margin of 5 ps after its sign-off (below).

Sign-off of the ECO 1 revision (signoff-e2)
-------------------------------------------

``make signoff-final-eco1 SIGNOFF_ARGS=--record`` on the tree committed as e699655, whose
change is the removal of the revision's two pending slew rows: ``SIGNOFF PASS
makalu_l1d_final_eco1: 30 passed; not applicable: antenna, levels, faults, record``. A first attempt with the rows still listed
failed only on them ("nothing fails under the pending row ... remove the row") and was
stopped. The own checks passed: the scan shift through all 16 chains (9,568 flops), no
control output unknown after reset, and an SLVT share of 3.00%.

=================================  =====================  ===================
Figure                             signoff-e2             signoff-e1
=================================  =====================  ===================
setup at SS, TT, FF                +0.2, +164.3,          +4.2, +180.6,
                                   +217.8 ps              +214.0 ps
hold at SS, FF                     +10.5, +1.4 ps         +3.9, +2.0 ps
port registers from the clk mean   49.7 ps (limit 52.1)   41.0 ps
worst slew SS, FF                  296.3, 283.0 ps        met at SS, 347.7 ps
IR drop, VDD and VSS               2.27%, 1.07%           2.27%, 1.07%
power                              83.8 mW                83.8 mW
cells synthesized, placed          48,409, 53,392         48,409, 53,201
coverage, lines and branches       99.80%, 99.59%         99.80%, 99.59%
mutants, all and control           28 of 30, 17 of 20     passed
=================================  =====================  ===================

.. figure:: routed_eco1_relayout3.png

   The ECO 1 revision's layout of signoff-e2, from the flow's final picture (scaled to 900
   pixels).

Sign-off of the final drop (signoff-f2)
---------------------------------------

The first ``make signoff-final SIGNOFF_ARGS=--record``, on the layout above with the
revision's two pending slew rows removed, gave ``SIGNOFF FAIL`` on slack alone::

    fail setup/func/SS: -0.000875 ns (at least 0), rst_n to axi_rdata[23]$_SDFFE_PN0P_/D;
    1 of 21670 endpoints miss, by 0.000875 ns in all

The timing ECO had read +1.0 ps as the worst setup at SS on its own extraction, so
sign-off read this path 1.9 ps lower. The cause of the difference was not read. The
final drop's ECO now repairs setup to 5 ps (``ECO_SETUP_MARGIN`` in the ``eco`` section of
``flow/final_drop.mk``, for ``FLOW_VARIANT`` = final only). The slew stage, the ECO and the
finish ran again on the same route: 61 swaps to SL, setup +6.6 ps at SS as the ECO read
it, hold +8.9 ps at SS and +2.1 ps at FF, no sizing and no route.

The ECO 1 revision's stages after the route ran again too, since the file's text is in
their hashes, with its margin of 0. They wrote the same database: ``5_route.odb``,
``6_final.def`` and ``6_final.v`` have the same MD5 sums as before, and its views equal
the committed ones, so signoff-e2 stands for it.

A second sign-off was started before the new Liberty views were copied to
``views/final`` and failed on ``rebuilt`` (17 and 19 entries differ); it was stopped. The
third, on the tree committed as 2524987, gave ``SIGNOFF PASS makalu_l1d_final: 30 passed;
not applicable: antenna, levels, faults, record``, and the own checks passed (scan shift
through all 16 chains, no control output unknown, SLVT 4.24%).

=================================  =====================  ===================
Figure                             signoff-f2             signoff-f1 (1.0)
=================================  =====================  ===================
setup at SS, TT, FF                +4.3, +148.9,          +3.4 ps at SS
                                   +201.6 ps
hold at SS, FF                     +8.9, +2.1 ps          +7.8, +5.6 ps
port registers from the clk mean   46.3 ps (limit 52.1)   not read here
worst slew SS, FF                  280.2, 262.3 ps        met
IR drop, VDD and VSS               2.27%, 1.07%           not read here
power                              83.9 mW                83.6 mW
cells synthesized, placed          48,298, 53,293         48,238
coverage, lines and branches       99.80%, 99.58%         not read here
mutants, all and control           28 of 30, 17 of 20     not read here
SLVT share                         4.24%                  not read here
=================================  =====================  ===================

Sign-off read +4.3 ps of setup at SS where the ECO wrote +6.6 ps, again about 2 ps lower.

.. figure:: routed_final_relayout3.png

   The final drop's layout of signoff-f2, from the flow's final picture (scaled to 900
   pixels).

Base revision
-------------

The base revision was rebuilt in the same build folder for the final drop's frozen start.
Its timing ECO wrote signoff-5's figures exactly (setup +9.9 ps at SS, hold +13.8 ps at SS
and +2.9 ps at FF, one slew driver swapped), so it was not signed off again.

DEF comparison
--------------

``make compare-defs`` (``runs/compare_defs.txt``): the final drop and the ECO 1 revision
each match the base in die and core area, the 12 macros' masters, locations and
orientations, and all 53,516 grid shapes. The 1,066 MHz grade's DEF was not built, so its
comparison fails as missing and the target exits 2.

CI
--

``.ci/run`` from a fresh clone of e699655 with an empty HOME, while the base revision's
route ran beside it at 8 threads: exit 0 after 1,523 s. From a fresh clone of 59eb381, with the machine
otherwise idle: exit 0 after 1,253 s.
