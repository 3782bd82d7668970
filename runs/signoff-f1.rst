=================================================
signoff-f1: the final drop routed and signed off
=================================================

The final drop (``eco/final/rtl.patch`` on RTL a09cc7b, as ``make final-src`` builds it)
ran through the whole flow as flow variant ``final`` with ``make layout-final``, on the
same floorplan, pin, grid, clock and repair scripts as signoff-4 (flow of ca48dd9 through
the route, 8 threads, niced beside the base revision's route). The grid is the new one
of record ir-copies.

Global and detailed route
-------------------------

==================  ==========  ===========  ===========  ======  ==========  ===========
Global route        Setup SS    Hold SS      Hold FF      Cells   Area (um2)  Utilization
==================  ==========  ===========  ===========  ======  ==========  ===========
grt-f1 (old grid)   +0.4 ps     +21.1 ps     +10.0 ps     53,010  7,706.5     51.4%
signoff-f1          +1.0 ps     +14.9 ps     +9.2 ps      52,686  7,670.6     51.2%
==================  ==========  ===========  ===========  ======  ==========  ===========

Global routing had no overflow and no pin over the slew limit. The router converged in
eight passes::

    [INFO DRT-0199]   Number of violations = 17937.
    [INFO DRT-0199]   Number of violations = 2077.
    [INFO DRT-0199]   Number of violations = 1337.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 5.      passes 5 and 6
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:48:31[h:]min:sec. ... Peak memory: 21306768KB.

ECO
---

On the extracted route, setup missed by 8.9 ps at SS and hold by 2.2 ps at FF, on the scan
input of ``request_data[110]`` from the ``scan_in[7]`` port::

    routed   setup slow -8.9 ps  hold slow +7.8 ps  setup fast +232.4 ps  hold fast -2.2 ps

The first ECO run fixed setup with 13 swaps to SL and then took the fallback for hold: one
hold buffer, its nets routed again. As in signoff-3, the router started afresh on the whole
bank and reported 893 violations after its first pass, 33 minutes in (peak 22.1 GB), far
more than the one changed net could cause. We stopped it.

The ECO stage now repairs hold by threshold swaps as well, the other way: cells on the data
path of a hold miss go to their slower twin (SL to L, L to R), and each swap stays only if
setup at SS and the slew limit stay met. Tried first on a copy of the extracted route and
then in the flow, it needed two swaps (``scan_in_7_buffer`` and the capturing flop, both L
to R) and no route::

    threshold swaps to SL for setup: 13
    threshold swaps to slower twins for hold: 2
    written  setup slow +3.4 ps  hold slow +7.8 ps  setup fast +232.4 ps  hold fast +3.0 ps

The hold swaps are commit 0b6e9b3. The base revision's ECO ran again with this script and
made the same single slew swap as before, since it has no hold miss, and its sign-off
passed again with this flow.

Sign-off
--------

``make signoff-final SIGNOFF_ARGS=--record`` (views written first, then ``signoff run`` on
``signoff/makalu_l1d_final.toml`` and the own checks) gave ``SIGNOFF FAIL`` with 29 checks
passed, the frozen pins, pin order and outline against the base revision's database among
them. The one failure is a function failure, not a layout one::

    FAIL  gatesim      10 of 18 items passed, 1064 s
    fail synth/test=enables: fails from ones: BENCH FAIL, after: ERROR cycle 5772 case
         enables_in_traffic: bank not quiet after 4000 cycles
    fail synth/test=reset_core: fails from seed3: ... bank not quiet after 4000 cycles
    fail synth/test=random,seed=1: fails from seed3, ones: ... request to line 62013ad3
         while a fill to its set is open
    fail synth/test=random,seed=2: fails from seed3, ones: ... load b5da893c.1 answered
         before the store that waits ahead of it

The final netlist fails the same four runs. The gate-level runs start every flop at
random or at all ones, where the bench on the RTL starts at zero, and the same four runs
fail on the final drop's RTL when Verilator starts its variables at random or at ones.

The fault was in the bench, not in the RTL. Giving a synchronous reset to every register
of the ``clk`` domain that had none, and zeroing the macro contents, changed no failure by
even a cycle. Verilator's random start also covers the bench's own variables, and 16 of
the state variables that ``eco/final/bench.patch`` adds (the final-drop flag, the waiting
and free-order store state, the eviction and store-miss bookkeeping) had no start value.
With a start value at their declarations, the four runs pass on the RTL with the random
and all-ones starts that had failed. The base revision's bench passes the same
random-start runs in its own sign-off. The RTL and the layout did not change.

Closing sign-off run
--------------------

With the bench patch fixed (commit 5c3a670) and the pending list empty, ``make
signoff-final SIGNOFF_ARGS=--record`` wrote the views again and signed off the same
layout::

    PASS  gatesim      18 of 18 items passed, 1013 s
    SIGNOFF PASS makalu_l1d_final: 30 passed; not applicable: antenna, levels, faults, record
    PASS: scan shift through all 16 chains
    PASS: no control output unknown over 600 cycles after reset
    SLVT share 3.54% (limit 32%)

The own checks passed on the final drop (16 chains shifted, no control output unknown
after reset, SLVT share). The bench passed 9 of 9 runs on the RTL and both netlists, with
every directed case of review rows R18 to R35. The synthesized netlist has 48,238 cells.

==================  ===================  ===================  ==========================
Check               base, signoff-4      final, signoff-f1    Limit
==================  ===================  ===================  ==========================
setup SS, TT, FF    +9.9, +159.2,        +3.4, +182.1,        met
                    +229.0 ps            +232.4 ps
hold SS, TT, FF     +13.8, +11.0,        +7.8, +5.8,          met
                    +2.9 ps              +5.6 ps
port flops          45.5 ps              40.1 ps              52.1 ps from the ``clk`` mean
IR drop VDD, VSS    2.27%, 1.08%         2.27%, 1.07%         3%
router markers      0                    0                    none
slew                none over            none over            320 ps
DRC, LVS            clean                clean                no class beyond a stock block's
power               86.0 mW              83.6 mW
cells               50,912               52,686
coverage            99.75%, 99.48%       99.80%, 99.57%       90% of lines and branches
mutants             29/30, 18/20         29/30, 18/20         85%, 70%
store misses        --                   165 a kilocycle      no bound
==================  ===================  ===================  ==========================

``runs/signoff.csv`` holds the final drop's figures from this run next to the base
revision's.

DEF comparison
--------------

``make compare-defs`` on the two routed DEFs (``runs/compare_defs.txt``)::

    PASS: die area matches
    PASS: core area matches
    PASS: 12 macros have the same master, location and orientation
    PASS: 53516 grid shapes of VDD, VSS on 12 layers match
    PASS: outline, macro placement and power grid match

``make compare-defs-fails`` on the routed base DEF failed, as it must, on a copy with the
first data macro moved by one site and on a copy without the first M7 strap of VDD, each
with that one difference alone.
