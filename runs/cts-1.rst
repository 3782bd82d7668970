=================================================================
cts-1 and grt-1: clock tree, repair at both corners, global route
=================================================================

Flow of a75c75c on the RTL of af2bcc5, from the placement of place-5 (pins of the reset
and ``fill_ready`` moved next to each other, placed WNS +68.5 ps). The macros' clock pins
were taken off before the tree was built and hung back on the register tree, each on the
lowest free net at least 40 ps ahead of its input registers at the fast corner. The func
SDC was then read again with the built tree, and setup and hold were repaired at the slow
and the fast corner with a hold margin of 10 ps.

=====================  ==========  ==========  ==========  ======  ==========
Stage                  Setup SS    Hold SS     Hold FF     Cells   Area (um2)
=====================  ==========  ==========  ==========  ======  ==========
clock tree and repair  +6.1 ps     +20.2 ps    +8.8 ps     52,603  7,363.2
global route           +2.7 ps     +15.9 ps    +9.5 ps     53,205  7,408
=====================  ==========  ==========  ==========  ======  ==========

Hold repair after the tree inserted 4,733 buffers, most of them on scan-in pins, where a
flop's output reaches the next flop of its chain with no logic between. Global routing
had no overflow at 26.4% usage (M2 42.2%, M3 43.5%, M4 30.7%, M5 25.1%, M6 11.5%, M7 5.5%).

The ``clk`` registers have a mean clock arrival of 374.5 ps at SS (221.1 ps at FF), and
``reg_clk`` 125.3 ps (77.6 ps). The tree builder delays the free register tree by a chain
of eight buffers to match the branches behind clock gates, and one 94 fF branch net (117 ps
of slew, 92 ps of delay) feeds the east half. The return queue and ``ld_data`` registers
therefore arrive up to 93 ps after the ``clk`` mean, and the ``evict_data`` registers up to
57 ps before it, against the 52 ps that sign-off allows registers on port paths.

``signoff run --early`` on the global-route database passed, and the own checks passed on
it too (16 chains and 9,115 flops shifted, no control output unknown after reset, SLVT
3.92% of cells). Detailed routing of this database is run route-1. The layout picture
after global routing is ``global_route.png``.
