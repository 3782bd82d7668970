=====================================================
route-1: detailed routing of grt-1, not converged
=====================================================

Detailed routing started from the global route of grt-1 (a75c75c) at 8 threads, with the
router's default 64 iterations. Its first pass took 55 minutes (7 hours of CPU, 18.5 GB at
its peak) and left 20,317 violations::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    299      0    167      0     25      0      7      0
    EOL                  0      0    931      0    260      0    130      0      9      0      4      0      1
    Metal Spacing        2      0    501      0   1571      0    360      0     93      0      7      0      3
    Recheck             14      0   3213      0   2120      0    532      0    109      0     27      0      1
    Short                0      1   1771     75    608     18    436     28     81     11     86      2      0
    eolKeepOut           0      0   5301      0    790      0    662      0     45      0     12      0      3

Most of them are on M2 and M3, where the cells' pins are reached. The congestion map of grt-1
puts the busiest tiles in the channels between the macro pairs and in the centre band near
the tag macros, which is where 53,205 cells sit after the tree and hold repair (4,733 of them
hold buffers on scan-in pins). The second pass had brought the count to 15,189 at 40%
after 30 minutes. It was stopped at 50%, 37 minutes in, because it could not end in time for
a GDS and a sign-off run in this session, and nothing of the detailed route was saved. The
next ``make route`` starts again from the global-route database.

For the next run we see three causes to work on together, each judged at global route
before any detailed routing. The hold buffers on scan-in pins may be reduced by a chain order
that follows the clock tree's leaf clusters. The local density in the channels can be spread
by global-route layer adjustments on M2 and M3 and a lower placement density there. And the
long ``clk`` tree, 240 ps behind ``reg_clk``, adds hold buffers on the crossing paths.
