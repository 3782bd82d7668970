==========================================
place-4: placement of the RTL of af2bcc5
==========================================

46,422 cells at synthesis. ``make place`` took 21 minutes at 8 threads (synthesis 2,
floorplan 3, placement 14, checks and report 3). The placement checks passed (constraints
complete, macros legal, supplies connected), and ``scripts/check_floorplan.py`` passed,
with utilization as defined at 43.9%.

======================================  ==========  =====
Stage at the slow corner                Slack (ps)  Depth
======================================  ==========  =====
``rst_n`` pin to ``fill_ready`` pin     +13.3       4
P1 ``request_chunk`` to ``p2_changed``  +32.2       14
``ld_ready`` pin to ``ld_data`` head    +69.3       7
request pins to P0                      +186.3      9
P3 tag macros to compare and LRU        +187.6      10
P1 to byte clock-gate enables           +218.8      10
P4 row read register to return queue    +357.8      9
P2 macro input registers to macros      +673.0      3
======================================  ==========  =====

The report's own lines::

    worst slack max 13.3
    tns max 0.0
    worst slack min -12.3
    core 27789.5 um2, macros 12799.9 um2, cells 6598.9 um2, utilization outside the macros 44.0%
    cells 48875 (flop 9115, clock gate 276, repeater 10178, logic 26544, tap 2760)
    L 32.0%, R 64.1%, SL 3.9%

With global-route parasitics one endpoint fails, ``rst_n`` to ``fill_ready`` at -11.8 ps.
The path crosses from the west edge to the south edge with 95 ps of wire, so the clock-tree
run places the two pins near the south-west corner. Hold (-12.3 ps) is before any hold
repair. Not run here: the clock tree, hold repair, IR analysis, and a second run to show that
the database repeats exactly.

The placement picture of this run is ``placed.png``.
