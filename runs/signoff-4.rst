=======================================================
signoff-4: full rebuild with the new grid, SIGNOFF PASS
=======================================================

The base revision was rebuilt from an empty floorplan stage with grid B of record
ir-copies (M7 straps every 1.8 um, tag macro grid without north and south halos) and with
no buffer removal in the repairs after the tree (record grt-6). RTL a09cc7b, flow of
ca48dd9 through the route, 8 threads, with the final drop's route beside it on the same
machine.

.. image:: routed.png

Global and detailed route
-------------------------

Global routing had no overflow (M7 at 8.9% of its capacity), setup +1.8 ps at SS, hold
+11.6 ps at SS and +10.0 ps at FF, and no pin over the slew limit. The router converged
in eight passes, as in signoff-3::

    [INFO DRT-0199]   Number of violations = 15776.
    [INFO DRT-0199]   Number of violations = 1691.
    [INFO DRT-0199]   Number of violations = 1038.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 2.      passes 4 to 6
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:23:58[h:]min:sec. ... Peak memory: 21063540KB.

The denser M7 straps cost the router nothing we could see: 467,830 um of wire (signoff-3:
468,379), 20,478 um of it on M7.

First sign-off run
------------------

On the extracted route the ECO stage found setup and hold met (+9.9 ps at SS, +2.9 ps
hold at FF) and changed nothing. ``make signoff-base SIGNOFF_ARGS=--record`` then gave
``SIGNOFF FAIL`` with 27 checks passed:

* ``ir``: the drop was 2.27% (15.9 mV) on VDD and 1.08% on VSS, so only the two pending
  rows of signoff-3 failed, with nothing under them. The VDD figure is the one that copy B
  had given.
* ``electrical``: one pin over the slew limit, under signoff-3's row, which described
  another cause::

      fail slew/func/SS: 1 pins over; worst evict_data[40]$_DFF_P_/D 0.3255 ns (at most 0.32)

  The flow's own extraction showed the same pin at 325.5 ps, while global routing had none
  over. Its driver is a ``NOR2x1_ASAP7_75t_R`` with one more load.

The ECO stage now repairs slew like setup, by threshold swaps: the driver of every net with
a pin over the limit goes to its SL twin, which has the same footprint and pins, so nothing
moves and nothing is routed again. On this route it reported::

    pins over the slew limit: 1, drivers swapped to SL: 1, pins over after: 0

The IR rows were removed, and the slew row with them, leaving ``signoff/pending`` empty.

Closing sign-off run
--------------------

The ECO and finish stages ran again, then ``make signoff-base SIGNOFF_ARGS=--record``,
which now writes the views first and holds the committed LEF and Liberty equal to them::

    SIGNOFF PASS makalu_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS: scan shift through all 16 chains
    PASS: no control output unknown over 600 cycles after reset
    SLVT share 4.05% (limit 32%)

==================  ===================  ===================  ==========================
Check               signoff-3            signoff-4            Limit
==================  ===================  ===================  ==========================
setup SS, TT, FF    +13.0, +165.3,       +9.9, +159.2,        met
                    +228.1 ps            +229.0 ps
hold SS, TT, FF     +7.0, +10.0,         +13.8, +11.0,        met
                    +4.1 ps              +2.9 ps
port flops          40.0 ps              45.5 ps              52.1 ps from the ``clk`` mean
clock mean at SS    353.2 ps             351.1 ps
router markers      0                    0                    none
slew                57 pins, 415 ps      none over            320 ps
IR drop VDD, VSS    5.98%, 4.23%         2.27%, 1.08%         3%
DRC, LVS            clean                clean                no class beyond a stock block's
power               86.1 mW              86.0 mW
cells               50,853               50,912
SLVT share          4.03%                4.05%                32%
==================  ===================  ===================  ==========================

``runs/signoff.csv`` is written from this run. Coverage (99.75% of lines, 99.48% of
branches) and mutants (29 of 30, 18 of 20) are those of signoff-3, since the RTL and bench
did not change. The bench passed 9 of 9 runs on the RTL and both netlists. Of the 86.0 mW
on the workload run, 67.5 mW is the macros' stated power. The DRC deck ran on its 59
sampled windows. The die is 208.98 x 139.32 um (29,115.1 um2) and the core 205.848 x
135.00 um.

The slew swap of the ECO stage is commit a11e9c6, and the views and this run's records are
commit 008036b, at which the base revision is signed off.

What was not checked or stays weak:

* The power that sign-off charges the macros includes their Liberty's clock power on top
  of the requirements' figures (record ir-copies), so the IR figure is pessimistic for the
  tag macros, not optimistic.
* Hold at FF has 2.9 ps of margin, and the port flops 6.6 ps below their limit. Both were
  left as routed, since the ECO repairs only what misses.
* The ECO stage's fallback (sizing and hold buffers with a new route) did not run on this
  route. It ran on the final drop's route; that record says how it went.
