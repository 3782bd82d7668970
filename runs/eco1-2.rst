==========================================================================
eco1-2: the ECO 1 revision with the ECO-placed bank routed again in full
==========================================================================

Run eco1-1 routed only the nets that the ECO touched, with every other net held as special
wiring, and left 44 corner spacing markers that sign-off's routing check reports. This run
reads why, tries one fix of the touched-net route, and then routes the ECO-placed bank again
in full with placement frozen, the fallback of review row R38. The netlist change and its
placement are those of eco1-1 (``5_3_eco1.odb``, unchanged, 41 cells added). Route script
of ee728d5, 8 threads; sign-off at cfa8ae9.

Why the touched-net route left corner spacing markers
------------------------------------------------------

All 44 markers of eco1-1 lie between a net that the scratch session routed and a net that
it held. The router's checker was run (``drt::check_drc -box``, 6 x 6 um around four of the
markers) in three settings:

=====================================================================  ================
Database                                                               Markers found
=====================================================================  ================
eco1-1's routed database                                               4 of 4
the scratch session's result, read from its DEF (held nets special)    0 of 4
eco1-1's routed database, ``net7990`` held as special wiring            0 of 1
the same, ``net7990`` with its wiring copied as special wiring only     0 of 1
the same, ``net7990`` made special with its own wiring kept             0 of 1
=====================================================================  ================

The shapes of the two nets at the first marker (``eco1_wire54`` against ``net7990`` on M3 at
66.375, 88.153 um) are the same in the scratch session and in the database, shape for
shape; the marker lies between a 17 nm patch that the router put under a via of
``eco1_wire54`` and the via enclosure of ``net7990``, 3 nm apart in y. So the router's
checker does not hold the corner spacing rule between its wiring and special wiring or a
special net, and the scratch session's router could not see the markers it made.

The check on the routed database in 50 um tiles, which eco1-1's route used to find the held
partners, also finds markers in the flow's own route that sign-off's routing check does not
report (21 corner spacing markers in four tiles of the final drop's route). Run eco1-1's
record counted 54 markers "between two routed nets" from that check; sign-off's markers all
had one held net.

Release of the held partners (stopped)
--------------------------------------

A change of ``flow/eco1_route.tcl`` kept each held net with a new corner spacing marker (one
that the same check does not find at the same place in the final drop's route) as a regular
net with its own wiring in the next try, so that the router checks it and may move it. At 4
threads beside the full route below:

=====  =========================================================  ===================
Try    Nets                                                       Result
=====  =========================================================  ===================
1      87 touched                                                 1 router violation
                                                                  against a held net
2      182 touched (with the nets over new cells)                 53 new corner spacing
                                                                  markers in 10 tiles
3      182 touched, 53 released                                   8 router violations
                                                                  (metal spacing, EOL
                                                                  keep-out) against
                                                                  held nets after 20
                                                                  passes
=====  =========================================================  ===================

The released nets, checked now, were moved against other held nets, which the router could
not move. The run was stopped in its fourth try, whose list of nets to route again had
taken in the supply net ``VDD`` from a violation, which the script did not filter. The
change was not kept; ``ECO1_ROUTE=touched`` runs eco1-1's method.

Full route with placement frozen
--------------------------------

``flow/eco1_full_route.tcl`` (``make layout-final-eco1``, the default ``ECO1_ROUTE=full``)
removes the wiring and guides of every signal net of ``5_3_eco1.odb``, runs the flow's
global route (its layer adjustments, pin access, 30 congestion iterations) and detailed
route (64 passes at most), and fails if any instance moved or was added. A first start was
killed by the kernel for lack of memory at 32 minutes, while the scratch route above ran
its checks beside it, and was started again alone.

======================  ============  ====================================================
Step                    Wall time     Result
======================  ============  ====================================================
global route            25 s          0 overflow on every layer, 30.7% of the capacity used
detailed route pass 0   27:01         18,135 violations (the flow's own route: 17,937)
pass 1                  31:58         2,393
pass 2                  29:58         1,614
pass 3                  14:22         51
passes 4 to 6           2:16          8, 4, 4
pass 7                  3:44          0
======================  ============  ====================================================

The route took 1 h 50 min (6,635 s) with a peak of 21.9 GB, against 2 h 48 min for the
final drop's own route; 54,999 signal nets were routed again, no instance moved, and the
antenna check found no violation. The wire length is 485,953 um, 0.3% over the final
drop's 484,601 um.

The timing ECO of the released flow then ran on the extraction of this route::

    routed   setup slow -39.5 ps  hold slow +9.8 ps  setup fast +231.8 ps  hold fast -1.9 ps
    threshold swaps to SL for setup: 70
    threshold swaps to slower twins for hold: 2
    written  setup slow +2.5 ps  hold slow +9.8 ps  setup fast +231.5 ps  hold fast +2.0 ps

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14`` at cfa8ae9, with a clean tree and
this session's build folder (every layout stage of the base and the final drop was current
by its content hashes, so none ran again)::

    SIGNOFF PASS makalu_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own sign-off PASS
    SIGNOFF PASS makalu_l1d_final: 30 passed; not applicable: antenna, levels, faults, record
    own sign-off PASS
    PASS  routing      6 of 6 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1102 s
    SIGNOFF PASS makalu_l1d_final_eco1: 30 passed; not applicable: antenna, levels, faults, record
    own sign-off PASS
    PASS: outline, macro placement and power grid match    (base against final drop)
    PASS: outline, macro placement and power grid match    (base against ECO 1)

For the ECO 1 revision: ``routing`` found no rule violation, open or short in 55,084 signal
nets, and the DRC deck nothing in its 59 sampled windows. ``frozen`` passed pins, pin
order, outline, placement and clock tree, with 41 cells added, 68 resized (the threshold
swaps), 0 moved or removed, and 35,433 nets whose wiring changed (no bound). ``slack``:
setup +2.5 ps at SS (``access_pipeline.request_chunk[0]`` to ``p2_changed[0]``), +166.8 ps
at TT and +245.3 ps at FF, hold +9.8 ps at SS and +2.4 ps at FF (a scan shift path into
``slice[3].datapath.ram.wdata[130]``). Port flops lie within 40.0 ps of the ``clk`` mean
(limit 52.1 ps). IR drop 2.27% on VDD and 1.07% on VSS, power 83.6 mW on the workload run.
``bench`` and ``gatesim`` passed all 12 runs on the RTL and both netlists, with 1,000
requests accepted, 16,000 load bytes and 165 store misses a kilocycle in the workload run,
and 1,000 accepted a kilocycle with merging off. The resynthesis of the patched RTL that
``equiv`` proves the layout against has 48,355 cells. ``coverage`` 99.80% of lines and
99.58% of branches, ``mutants`` 29 of 30 and 18 of 20. The own checks shifted all 16
chains, found no control output unknown after reset, and an SLVT share of 3.67%.

==========  ==========  ===========  ===========  ======  ==========  ===============  ======
Run         Setup SS    Hold SS      Hold FF      Cells   Area (um2)  Router markers   DRC
==========  ==========  ===========  ===========  ======  ==========  ===============  ======
signoff-f1  +3.4 ps     +7.8 ps      +5.6 ps      52,686  7,670.6     0                0
eco1-1      +10.5 ps    +9.1 ps      +0.4 ps      52,727  7,675.4     44               15
eco1-2      +2.5 ps     +9.8 ps      +2.4 ps      52,727  7,675.4     0                0
==========  ==========  ===========  ===========  ======  ==========  ===============  ======

The four pending rows of eco1-1 (corner spacing on M2 and M3, M2.S.6 and M3.S.6) are
removed. Setup at SS has 2.5 ps of margin after 70 threshold swaps, against 10.5 ps after
50 swaps in eco1-1, and the worst path is no longer the P1 path through the ECO's gates.
The layout picture with the new cells marked (``runs/eco1_cells.png``) is unchanged, since
the placement is eco1-1's.

The base revision's and the final drop's benches differ from those of their closing runs
(signoff-4, signoff-f1) only in the base case ``change_before_fill_victim``, which accepts
either order since 4c6b51d. Both passed with it in this run.
