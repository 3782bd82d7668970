==============================================================
signoff-3: the route of grt-5, the timing ECO, and sign-off
==============================================================

The global route of grt-5 (tag macros 48 nm apart, macro clock buffers, the delayed
eviction tree, the tag macro straps) went through detailed routing, the new ECO stage, the
finish stage and ``make signoff-base SIGNOFF_ARGS=--record``, at 8 threads (flow of
3eb4216 for the ECO stage, 3dbc8ab before it, RTL a09cc7b).

.. image:: routed_signoff3.png

Detailed route
--------------

The router converged after seven passes, against 64 in signoff-2::

    [INFO DRT-0199]   Number of violations = 15573.    pass 0, 30 min 44 s
    [INFO DRT-0199]   Number of violations = 1638.     pass 1, 56 min 9 s
    [INFO DRT-0199]   Number of violations = 915.      pass 2, 35 min 52 s
    [INFO DRT-0199]   Number of violations = 15.       pass 3
    [INFO DRT-0199]   Number of violations = 6.        passes 4 and 5
    [INFO DRT-0199]   Number of violations = 0.        pass 6

It took 2 h 28 min with a peak of 20.2 GB, against 3 h 39 min, although the final drop's
route shared the machine during passes 0 to 2. The three markers of signoff-2 at the tag
macros are gone, and the six that stood for two passes were M3 spacing to the rails
elsewhere, which pass 6 cleared. 469,949 um of wire and 555,804 vias after pass 0.

Hold margin between global route and extraction
-----------------------------------------------

signoff-2 met hold at FF by 0.3 ps where the flow had repaired to 10 ps. We read the 400
worst hold endpoints at FF on grt-5's global-route parasitics and again on the extraction
of its route, before the ECO:

==============================================  =========  =========
At FF, 437 endpoints in both lists              Mean       Worst
==============================================  =========  =========
mean clock arrival of ``clk`` registers          -17.8 ps
capture clock arrival                            -14.1 ps
launch clock arrival                             -15.1 ps
launch less capture                              -0.3 ps    -8.2 ps
hold slack                                       -3.1 ps    -24.1 ps
==============================================  =========  =========

The global-route parasitics put the whole clock tree about 15 to 18 ps later than the
extraction does, and they do not do it evenly. Where the launching and the capturing flop
hang on different branches, the error between them reaches 8 ps, and on an input port
path the reference (the clock mean) moves 3 ps more than the capturing flop. The worst
endpoint after the route, ``beat_data[249]``'s scan input from ``return_queue.ring[65]``,
went from +11.7 to +4.1 ps for that reason (launch 22.0 ps earlier, capture 13.8 ps). A
margin set at global route cannot know which pairs will move, so the flow now repairs hold
once more on the extracted parasitics, in the ECO stage.

ECO
---

``flow/eco.tcl`` read the route's extraction, written in a session of its own by
``flow/eco_extract.tcl``. On it the route missed setup at 2 endpoints, the ``rst_n`` to
``axi_rdata`` paths that grt-5 left (-23.2 ps at SS, -40.5 ps in all), and met hold with
+4.1 ps at worst, short of the ECO's 5 ps margin at 2 endpoints::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -23.187 | ... | axi_rdata\[23\]$_SDFFE_PN0P_/D
    final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    1.548 | ... | axi_rdata\[23\]$_SDFFE_PN0P_/D
    [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.

The seven cells were legalised with every other cell locked, and the nets of the changed
cells were routed again. The router, started afresh on the routed database, reported 999
violations after its first pass and 911 after its second, far more than the 14 nets it was
given, so it reworked much of the existing route. Twenty minutes into its third pass it
stopped::

    [ERROR DRT-1231] Pin slice\[7\].datapath.buffer\[92\]$_DFF_P_/D does not have access point

That pin's net was not one of the changed ones. We did not find why the fresh router
session reworks so much, and there was no time for a second routed attempt.

So the ECO stage now repairs setup by threshold swaps alone: on the worst paths, cells of
the L and R flavours go to their SL twins, which share the footprint and the pin shapes, so
nothing moves and nothing is routed again. Hold is repaired only where it misses
(``ECO_HOLD_MARGIN`` = 0), since the routed hold was met at +4.1 ps, and the sizing and
buffer path with its new route stays as the fallback, not exercised on the bank, with the
weakness above.

With the swaps the flow's own extraction read setup +13.0 ps at SS, hold +7.0 ps at SS and
+4.1 ps at FF, no router marker, and the port flops within -40.0 to +34.6 ps of the ``clk``
mean at SS.

Sign-off
--------

``make signoff-base SIGNOFF_ARGS=--record`` gave ``SIGNOFF FAIL`` with 24 checks passed.
Two of the failures were the pending rows of signoff-2 under which nothing fails any more
(routing and port skew), so they are removed. With the rows as they now stand, the same
results read ``SIGNOFF OPEN``, with two classes open: electrical and IR. The own checks
passed (16 chains and 9,116 flops shifted, no control output unknown after reset, SLVT
4.03%). ``runs/signoff.csv`` is written from this run.

==================  =================  =================  ===============================
Check               signoff-2          signoff-3          Limit
==================  =================  =================  ===============================
setup SS, TT, FF    +5.6, +158.0,      +13.0, +165.3,     met
                    +232.9 ps          +228.1 ps
hold SS, TT, FF     +16.1, +10.8,      +7.0, +10.0,       met
                    +0.3 ps            +4.1 ps
port flops          83.9 ps late       40.0 ps            52.1 ps from the ``clk`` mean
router markers      3                  0                  none
slew                met                57 pins, 415 ps    320 ps
IR drop VDD, VSS    4.75%, 3.49%       5.98%, 4.23%       3%
DRC, LVS            clean              clean              no class beyond a stock block's
power               86.0 mW            86.1 mW
==================  =================  =================  ===============================

The clock mean at SS is 353.2 ps (359.5 ps in signoff-2), and the clock slew at most
32.5 ps at TT.

Two new misses:

* Slew. ``net8219``, one branch of the ``rst_n`` distribution with 105 loads driven by
  ``place8220`` (BUFx6f), reaches its far loads with 415 ps at SS against 320 ps. The
  flow's own extraction agrees (431 ps at ``_59130_/A``), while global routing estimated
  149 ps at the driver, so the repair at global route never saw it. The flow's stage
  reports print no slew, so it showed only here. A fix needs the net split by buffers,
  which must be routed.
* IR drop, worse than before. The drop sits in the tag macros themselves (VDD 0.658 V at
  tag macros 1 and 2, 0.677 V at 0 and 3, 0.693 V at the cells beside them). Counting the
  supply shapes over each macro in the routed database shows that the middle two have half
  the M6 straps and half the M4 to M5, M5 to M6 and M6 to M7 vias of the outer two (VDD:
  2 against 4 straps, 26 against 65, 28 against 56 and 4 against 8 vias). The grid script
  builds one macro grid per tag macro with a 2 um halo. With the macros now 48 nm apart,
  those halos overlap, and the likely cause is that each shared strip goes to one grid only.
  Not yet tried: one grid over the whole stack, or no halo along the stack.

After the run we tried the likely cause of the IR drop on copies, as a first reading for
the next grid change:

* Floorplan only, flow variant ``irtest``, with the tag macro grids' halo set to 2 um on
  the west and east sides only (``-halo {2.0 0.0 2.0 0.0}``): every tag macro then gets
  the full grid, 5 M6 straps of each net, 104 M4 to M5 vias, 70 M5 to M6 and 10 M6 to M7
  (VDD), against 2, 26, 28 and 4 over the middle macros with the 2 um halo all round. The
  overlap is confirmed as the cause of the missing straps.
* That grid added by pdngen to a copy of signoff-3's routed database, and
  ``signoff run --only ir`` on it: VDD 4.48% (31.4 mV, tag macro 2) and VSS 3.28%
  (23.0 mV, tag macro 0), against 5.98% and 4.23%. The middle macros rose from 0.658 V to
  0.669 V. The outer macros stayed at 0.677 V, 23 mV below the supply, as with the old
  grid, so the halo explains only part of the drop. signoff-1's copy with the straps read
  2.73% when the macros still abutted. The feed into the stack from M7 is the next thing
  to read. The signal wires of this copy were not checked against the added straps.
