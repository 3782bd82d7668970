=====================================================================
eco1-1: the CTRL[3] merge disable as an ECO on the final drop's route
=====================================================================

The ECO 1 revision was made by ``make layout-final-eco1`` from the final drop's routed
database of run signoff-f1, as make rebuilt it (its flow's stage hashes were unchanged, so
nothing of it ran again). RTL patch and bench as of 4c6b51d, ECO scripts as of fc21489, 8
threads.

Netlist change
--------------

``flow/eco1.tcl`` found the nets to gate by simulating the routed netlist and a generic
synthesis of the released RTL from the same random register states
(``flow/eco1_locate.py``, 549 register compares paired)::

    scheduler.store_answer: 0 equal [], 1 inverse ['_12302_']
    request_stage.request_write: 1 equal ['_12409_'], 3 inverse ['_00012_', 'net10232', 'net7269']
    held_lines.request_match[0]: 1 equal ['_25135_'], 0 inverse []
    held_lines.request_match[1]: 1 equal ['_23223_'], 1 inverse ['_23222_']
    held_lines.request_match[2]: 1 equal ['_23224_'], 0 inverse []
    held_lines.request_match[3]: 1 equal ['_23221_'], 1 inverse ['_23220_']

A first version gated the four record compares where they are joined, and signoff's
``equiv`` check failed on 2,058 registers (``access_pipeline.p2_*`` and the set buffer),
because the netlist shares the two halves of each compare with the held-way and merge
logic directly. Gating the eight halves, at the inputs of the gate that joins them, made
``equiv`` pass. Estimated on placement parasitics, hold from ``CTRL[3]`` to its ``clk`` copy
missed by 138.7 ps at FF (the ``clk`` leaves are clocked about 170 ps after ``reg_clk`` at
SS), so the script puts HB4 delay cells on that input until 20 ps are left. It needed five.

============================================  =====
Cells added                                   Count
============================================  =====
scan flops (``CTRL[3]``, holding flop, copy)  3
input buffer for ``axi_wdata[3]``             1
mapped patch logic                            24
record compare gates                          8
delay cells on the crossing                   5
total                                         41
============================================  =====

Every new cell went into filler sites near its pins (49 fillers removed, 65 placed back in
the gaps), and no placed cell moved. The new flops joined chains 15 (reg_clk) and 14 or
below (clk) ahead of a neighbour of their clock, and ``scripts/scan_shift.py`` shifted all
16 chains (9,568 flops) on the placed database.

.. image:: eco1_cells.png

The new cells are marked in red: the register block's flops and read terms at the north
edge and in the band, and the copy of ``CTRL[3]`` with its delay cells and the gates of the
P1 decision in the band.

Route
-----

A router session on a routed database reruns pin access, track assignment and three passes
over every window of the die, and its checker then finds markers in the flow's own route
that the flow's router never reported, so it reworks the whole bank. That is the cause of
the failed fallbacks of runs signoff-3 and signoff-f1 (review row R38). A copy of the bank
with no ECO at all reached only 10% of its first pass in 7:42 at 4 threads (8.6 GB).
``flow/eco1_route.tcl`` therefore routes the touched nets in a scratch session read from
DEF, in which every other net is held as special wiring, and copies their wiring back into
the database.

================================================  =======  ========  ==========================
Try                                               Nets     LVS       Sign-off routing check
================================================  =======  ========  ==========================
touched nets (and one neighbour of a router       87       7 shorts  10 shorts on M2
violation)
and nets with M1 or M2 wiring over a new cell     182      clean     52 corner spacing markers
and held nets with corner spacing markers         235      clean     see below
against new wiring (three more tries)
================================================  =======  ========  ==========================

The shorts came from held wiring over the filler sites that the new flops took, whose M1
and M2 obstructions it then crossed. The router does not hold its wiring to the corner
spacing rule against special wiring, so the route now checks corner spacing in 50 um tiles
over the new wiring after each splice and routes again the held partners. The last route
took 35 minutes in all, with no router violation left::

    eco_route: 54806 nets held as special wiring, 0 over the new cells routed again
    eco_route: corner spacing markers in 11 tiles, try_4: 82
    eco_route: 235 of 235 touched nets routed

Of the 82 markers of the last try, 28 lie between held nets (the flow's own route has them
too) and 54 between two routed nets, which the router left although neither is held.

Timing
------

The gating of the answer and of the record compares lies on the P1 path to the request
register's clock gate. On the extraction of the route, before the timing ECO::

    routed   setup slow -63.1 ps  hold slow +9.1 ps  setup fast +232.4 ps  hold fast +0.4 ps
    threshold swaps to SL for setup: 50
    written  setup slow +10.5 ps  hold slow +9.1 ps  setup fast +232.1 ps  hold fast +0.4 ps

The worst routed path ran from ``access_pipeline.request_tag[10]`` through
``eco1_match_gate_1`` and the answer gate to ``request_stage.skid_gate.gate``. Some of the
50 swaps were clock gates on that path, which the frozen clock tree lists as changed, so
the configuration excepts the clock gates with that reason.

Sign-off
--------

``make signoff-final-eco1 SIGNOFF_ARGS=--record`` (views rebuilt and committed first)::

    FAIL  routing      5 of 7 items passed, 1482 s
            fail rules/Corner_Spacing/M2: 8 in .../routing/violations.txt: _00001_ and net345 at 63.456 136.179 um, ...
            fail rules/Corner_Spacing/M3: 36 in .../routing/violations.txt: _00000_ and net7756 at 63.603 101.994 um, ...
    FAIL  drc          3 of 5 items passed, 1679 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (89.30, 87.89) ...
            fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (140.36, 88.70) ...
    SIGNOFF FAIL makalu_l1d_final_eco1 (not signed off): 28 passed; failed: routing, drc

Every other check passed, among them ``equiv`` (the layout against a synthesis of the
patched RTL), ``frozen`` (pins, pin order, outline, placement and clock tree, with the
three new flops and the swapped clock gates excepted), ``lvs``, ``slack`` (setup +10.5 ps at
SS, hold +0.4 ps at FF), ``ir`` (2.27%), ``bench`` and ``gatesim`` (12 runs on the RTL and
both netlists), ``coverage`` (99.80% of lines, 99.58% of branches), ``mutants`` (29 of 30,
18 of 20), ``rebuilt`` and ``goals`` (cells_moved 0, cells_added 41, nets_rerouted 229). The
own checks passed: scan shift through all 16 chains, no control output unknown after
reset, and an SLVT share of 3.63%. ``make compare-defs`` found the ECO 1 revision's DEF equal
to the base's in outline, macros and all 53,516 supply shapes.

==========  ==========  ===========  ===========  ======  ==========  ===============  ======
Run         Setup SS    Hold SS      Hold FF      Cells   Area (um2)  Router markers   DRC
==========  ==========  ===========  ===========  ======  ==========  ===============  ======
signoff-f1  +3.4 ps     +7.8 ps      +5.6 ps      52,686  7,670.6     0                0
eco1-1      +10.5 ps    +9.1 ps      +0.4 ps      52,727  7,675.4     44               15
==========  ==========  ===========  ===========  ======  ==========  ===============  ======

The markers and errors are corner spacing between wiring of the ECO route, on M2 and M3.
They stand in ``signoff/pending``. The DRC deck ran on 59 of the die's 294 windows, so the
whole count is likely higher. Three routes were tried, each fixing its predecessor's
cause, and the third leaves the rule broken between nets that it routed itself. What was
not tried is the fallback of review row R38: a full route of the ECO-placed database with
placement frozen (2 h 48 min on the final drop), which there was no time left to run.

Run eco1-2 corrects one reading above. The markers of the check in 50 um tiles are not
sign-off's: that check also finds markers in the flow's own route that sign-off's routing
check does not report, and all 44 of sign-off's markers lie between a routed and a held
net. The router's checker does not hold the corner spacing rule against special wiring
(run eco1-2 shows it), which is why the route could not see them.
