=============================================================
signoff-g1: the 1,066 MHz grade routed, and its slew repair
=============================================================

This run takes grade-5's global route (3d19010) through the released closing stages at 8
threads: detailed route, the timing ECO on extracted parasitics, fill and GDS, then
``make signoff-1066`` (views, ``signoff run`` and the own checks) at edc3ba2.

Route and timing ECO
--------------------

The detailed route ended with no violation after four passes, in 1 h 43 min at a peak of
21.3 GB, beside the final drop's rebuild (rebuild-1). The extracted route missed setup at
SS by 31.8 ps, and the released timing ECO closed it with threshold swaps alone::

    routed   setup slow -31.8 ps  hold slow +14.9 ps  setup fast +156.4 ps  hold fast +3.8 ps
    threshold swaps to SL for setup: 40
    pins over the slew limit: 38, drivers swapped to SL: 2, pins over after: 27
    written  setup slow +13.7 ps  hold slow +14.9 ps  setup fast +156.4 ps  hold fast +3.7 ps

Sign-off
--------

``signoff run signoff/makalu_l1d_1066.toml`` gave ``SIGNOFF FAIL`` with 28 checks passed.
Two of the three failures only wait for hand-off: ``rebuilt`` (no views committed under
``views/final_1066`` yet) and ``record`` (``runs/signoff.csv`` has no row for the grade).
The third is real::

    FAIL  electrical   7 of 13 items passed, 190 s
          fail slew/func/SS: 11 pins over; worst _75596_/A1 0.3234 ns (at most 0.32)
          fail slew/func/TT: 16 pins over; worst _75596_/A1 0.3295 ns (at most 0.32)
          fail slew/func/FF: 27 pins over; worst _75596_/A1 0.3501 ns (at most 0.32)

All the pins over the limit are loads of one net, ``net7439``, with 95 AO21 loads, which the
placement's repair gave to ``place7440``. Global routing had read no pin over the limit, and
the ECO's slew swap had already made the driver ``BUFx10_ASAP7_75t_SL``, the strongest cell
of its footprint, so no swap could mend it.

Everything else passed, among it slack (36 items), clocks with the port skew, routing, DRC,
LVS, equivalence with the grade's synthesis, the frozen pins, pin order and outline, IR drop,
the bench (12 runs on the RTL and both netlists), coverage and mutants. The own checks
passed: the scan shift through all 16 chains (9,568 flops), no control output unknown after
reset, and an SLVT share of 6.15%.

=================================  ===============  ===================
Figure                             signoff-g1       Target
=================================  ===============  ===================
setup at SS, TT, FF                +13.7, +130.1,   met at 0.9375 ns
                                   +156.4 ps
hold at SS, TT, FF                 +14.9, +8.7,     met
                                   +3.7 ps
port registers from the clk mean   35.4 ps          at most 46.9 ps
slew                               27 pins over     320 ps
IR drop                            2.51%            at most 3%
power                              94.4 mW          (4.45, 0.67 mW a macro)
cells placed, synthesized          52,493; 48,096
SLVT share (own count)             6.15%            at most 32%
coverage, lines and branches       99.80%, 99.58%   90%
mutants                            96.7%
=================================  ===============  ===================

Slew repair
-----------

A stage of the grade's own now runs between the route and the timing ECO
(``flow/final_1066_slew.tcl``). It extracts the route, and each net with a pin over the limit
gets a second buffer of the driver's kind for the farther half of its loads, placed at their
centre with every other cell locked.

Its first version routed the changed nets again in place, as the timing ECO's fallback does.
The router, restarted on the routed bank, reworked far more than the split net, and stopped
in its third pass, as it did in signoff-3::

    [INFO DRT-0199]   Number of violations = 1048.
    [INFO DRT-0199]   Number of violations = 977.
    [ERROR DRT-1231] Pin slice\[1\].datapath.row_read\[100\]$_DFF_P_/SE does not have access point

That run was stopped. The stage now routes the whole bank again with placement frozen after
the split, the method that closed the ECO 1 revision's route (eco1-2) in 1 h 50 min. That
route, the timing ECO after it and the sign-off of the result have not run yet, so the grade
is not signed off, and its slew rows stay in ``signoff/pending``.
