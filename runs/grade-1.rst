==============================================================
grade-1 to grade-5: the 1,066 MHz grade through global routing
==============================================================

These runs take the ECO 1 revision's sources through the released synthesis, floorplan,
placement and clock scripts at 0.9375 ns, in the flow variant ``final_1066``, at 8 threads
(commits ef04687 to 3d19010). They share one synthesis and one placement, and differ from
the clock tree on. Slack is setup at SS with the grade's SDC, the flow's own view, in which
``scan_en`` is free.

Synthesis and placement (grade-1)
---------------------------------

The first lever of the plan was the threshold voltage. Synthesis bars every RVT cell from
the logic (``DONT_USE_CELLS += *_ASAP7_75t_R``) and maps with ABC at 937.5 ps, so the cones
map to LVT and SLVT. The RVT library stays loaded for the clock gate that the RTL names.

===========================  ======================  ======================
Synthesis                    ECO 1 resynthesis       grade-1
===========================  ======================  ======================
cells                        48,367                  48,108
LVT, RVT, SLVT cells         9,896, 35,286, 3,173    44,367, 284, 3,445
===========================  ======================  ======================

The placed design read +14.2 ps of setup with placement parasitics and ideal clocks, with
no failing endpoint, against -3.3 ps for the final drop's placement at 1,041.6 ps in the
same flow. The silent-store detect (``request_chunk[0]`` to ``p2_changed[1]``, 13 levels,
124 ps of wire) read +47.0 ps. The placed cells are 6,950.6 um2, 46.4% of the core
outside the macros, 50,546 cells with 2.9% SLVT. ``make check-floorplan-1066`` measured
the scan netlist at 46.23% of the core outside the macros, within its 48 +/- 2% band, and
passed with all 16 chains, and ``signoff run --early`` passed on this placement.

Clock tree and global route (grade-1 to grade-5)
------------------------------------------------

grade-1 built the released tree (LVT buffers). Its global route closed setup except on
three ``rst_n`` paths into the counter reads, ``axi_rdata[24]`` at -26.5 ps::

    937.5  937.5   clock clk (rise edge)
   -522.2 1352.8   clock network delay (propagated)
    200.0 1552.8 ^ input external delay
                   ... 12 gates of the read multiplexer ...
          1935.3   data arrival time
   1875.0 1875.0   clock reg_clk (rise edge)
    113.4 1988.4   clock network delay (propagated)
    -56.0 1932.4   inter-clock uncertainty
          -26.5   slack (VIOLATED)

The input delay counts from the ``clk`` registers' mean arrival (380 ps), and the capturing
``reg_clk`` registers were clocked at 113 ps, because the tree builder sizes each clock's
tree alone and ``reg_clk`` has only the register block. Every ``clk`` to ``reg_clk`` path lost
those 267 ps, and every path back needed as much hold delay. grade-2 therefore delays the
``reg_clk`` tree by a chain of buffers up to the ``clk`` mean (15 buffers, 309.5 against
311.6 ps at SS), and builds the tree from SLVT buffers, which took the ``clk`` mean from
364.5 to 316.0 ps at the tree. The ``rst_n`` to ``reg_clk`` family went to +35.6 ps in
grade-5.

With the SLVT tree the load return registers stood up to 55.0 ps after the ``clk`` mean at
SS and 60.8 ps at FF at global route, against the limit of 46.9 ps (5% of the period), and
38.0 ps in the tree builder's own estimate. They hang on leaves at the far end of two
level-3 nets of the free register tree, up to 53 um long, and that wire is what global
routing added. Two tries did not help, and are not kept:

* grade-3 held the clock nets to M4 to M7 in global routing. The figures did not move,
  since the clock nets already ran on M4 and M5 (as cts-3 found at 960 MHz).
* grade-4 halved the tree's repeater distance to 30 um. The load return registers went to
  +62.8 ps. The same distance with LVT buffers (a side run, grade-x) gave +60.6 ps.

grade-5 gives the late port registers a branch of their own: each leaf that clocks a port
register more than 15 ps after the mean, at the tree's estimate, moves from its level-3 net
onto a new buffer beside it, driven from the net above (``flow/final_1066_clock_tree.tcl``)::

    [INFO FLW-0951] Moved 15 late port register leaves from under clkbuf_3_5_0_clk_regs onto port_branch_buffer_0.
    [INFO FLW-0951] Moved 12 late port register leaves from under clkbuf_3_7_0_clk_regs onto port_branch_buffer_1.

Results
-------

Port registers from the ``clk`` mean, latest at the load return and earliest at the fill
port, ps, SS (FF in parentheses), limit 46.9 ps.

========  ====================  ===============  ===============  ===============  ==========
Run       Change                Tree setup /     ld               fill             Global
                                hold SS, FF                                        route
========  ====================  ===============  ===============  ===============  ==========
grade-1   released tree         -5.5 / +13.4,    +48.5 (+48.2)    -31.3 (-15.7)    -26.5
                                +5.2
grade-2   SLVT tree, reg_clk    -0.3 / +14.4,    +55.0 (+60.8)    -38.1 (-22.8)    -1.3
          chain                 -1.0
grade-3   clock nets M4 to M7   as grade-2       +55.0 (+60.8)    -38.1 (-22.8)    -1.3
grade-4   repeaters every       +1.8 / +21.6,    +62.8 (+63.8)    -34.1 (-22.1)    +0.5
          30 um                 +3.1
grade-5   late port leaves on   +2.8 / +13.4,    +39.0 (+38.2)    -37.7 (-22.3)    +1.0
          own branches          +6.3
========  ====================  ===============  ===============  ===============  ==========

The port registers of grade-1 to grade-4 are read at global route, and the last column is
the global route's setup slack after its repair. grade-5's global route had no overflow
(30.8% of the resources), no pin over the slew limit, hold +21.1 ps at SS and +7.5 ps at
FF, and 52,493 cells (7,671.7 um2, 51.2% of the core outside the macros). The worst
setup endpoints were ``held_lines.held_way[3]`` at +1.0 ps and two of its neighbours.

Each family of the plan's budget table on grade-5's global route, with sign-off's view of
``func`` (``scan_en`` held at 0), from ``make family-1066``:

===========================================  ========  =========================================
Family                                       Slack ps  Worst path
===========================================  ========  =========================================
silent-store detect to ``p2_changed``        +4.0      ``request_chunk[0]`` to ``p2_changed[1]``
P1 compare to the byte clock-gate enables    +2.6      ``buffer_set[5]`` to a held-line gate
P2 macro input registers to macros           +429.4
P3 data macros to row read register          +683.1
P3 tag macros to compare                     +126.7
P4 row read register to return queue         +295.3
request pins to P0                           +57.7
``ld_ready`` to the return queue head        +13.4     ``ld_ready`` to ``ld_data[28]``
return registers to east pins                +156.0
L2 pins to registers                         +31.0
registers to L2 pins                         +89.2
``rst_n`` to ``clk`` flops                   +22.2
``rst_n`` to ``reg_clk`` flops               +35.6     ``rst_n`` to ``axi_rdata[14]``
``rst_n`` to ``fill_ready``                  +46.7
``rst_n`` to ``req_ready``                   +77.7
AXI4-Lite pins to ``reg_clk`` registers      +13.4     ``axi_araddr[9]`` to ``axi_rdata[14]``
AXI4-Lite outputs                            +320.8
===========================================  ========  =========================================

No family needed the RTL patch. The silent-store detect, which would miss by about 102 ps
with the ECO 1 revision's mostly RVT logic, met with the LVT logic and the flow's repair. grade-5 went on to
detailed routing. These are the flow's estimates on global-route parasitics. Sign-off's
extracted figures come from the routed run.
