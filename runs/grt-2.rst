=====================================================================
grt-2: padding, routing layer capacity and delay cells for hold
=====================================================================

RTL of a09cc7b (fills of E or M lines dropped), constraints of ba54b6a (25 ps between the
clock ports added to the cross-clock uncertainty), flow of a2ac15b. ``make place`` and
``make grt`` ran at 8 threads: synthesis 2 minutes, floorplan 2, placement 9, clock tree
and repair 4, global routing and repair 7, plus the checks and reports.

route-1 left 20,317 violations after its first pass, most of them M2 and M3 pin access
in the channels (route-1.rst). Before this run we tried two of the changes on the
database of cts-1 in a scratch session at 7 threads: one site of padding on each side of
every cell (legalised in place, 0.2 um of mean displacement) and global-route capacity
cut to 50% on M2, 60% on M3 and 85% above. Global routing then moved demand up from M2
(168,532 to 126,474) and M3 (243,460 to 198,364) to M4 and M5, and the first detailed
pass left 15,849 violations instead of 20,317. That is better, but still far from a clean
route, so the run below takes these changes together with the ones that cut the cell count:

* one site of padding in global and detailed placement
* the layer capacity above, set for global routing only, so that placement keeps the
  floorplan's setting
* the kit's HB delay cells allowed for hold repair after the tree (the platform bars every
  ``xp`` cell, and they carry most of the delay a hold path needs in one cell)
* the tree's branches buffered every 60 um

==================  ==========  ===========  ===========  ======  ==========  ============
Stage               Setup SS    Hold SS      Hold FF      Cells   Area (um2)  Hold buffers
==================  ==========  ===========  ===========  ======  ==========  ============
placed (place-6)    +47.9 ps    -12.1 ps     not run      49,022  6,609.5
clock tree (cts-2)  +0.9 ps     +14.0 ps     +8.7 ps      51,012  7,332.5     996
global route        +0.3 ps     +17.1 ps     +10.0 ps     51,482  7,367.0     468 more
(grt-2)
cts-1, grt-1        +2.7 ps     +15.9 ps     +9.5 ps      53,205  7,408       4,733
==================  ==========  ===========  ===========  ======  ==========  ============

Utilization as defined, the scan netlist's cell area over the core outside the macros, is
43.8% by ``scripts/check_floorplan.py``. The placed cells after buffering take 6,609.5 um2,
44.1% of the 14,989.6 um2. Global routing had no overflow at 27.9% usage (M2 52.3%, M3 50.0%,
M4 35.7%, M5 28.1%, M6 13.2%, M7 6.6%). The worst setup path at global route runs from
``req_valid`` to the enable of the request register's clock gate (+0.3 ps): the gate is
clocked 211 ps ahead of the register that the input budget counts from.

The buffer distance did not shorten the tree. The ``clk`` registers' mean arrival is
390.2 ps at SS and 231.2 ps at FF, and the latest register is the return queue at 514 ps,
so the registers on the load return port still arrive about 90 ps after the mean.
