===================================================
grt-3: the flow of 2fbfb0e through global routing
===================================================

RTL of a09cc7b, flow of 2fbfb0e: the grid with dense M5 and M6 straps over the tag macros,
and slew repair with a 10% margin, otherwise as grt-2. It ran as the flow variant ``next``
(``make grt FLOW_VARIANT=next``) at 8 threads beside the detailed route of grt-2, so that
the next sign-off run can start from it.

==================  ==========  ===========  ===========  ======  ==========  ============
Stage               Setup SS    Hold SS      Hold FF      Cells   Area (um2)  Hold buffers
==================  ==========  ===========  ===========  ======  ==========  ============
placed              +45.6 ps    -11.9 ps     not run      49,027  6,610.0
clock tree          -4.1 ps     +12.5 ps     +7.1 ps      51,176  7,348.2     512
global route        +1.1 ps     +19.6 ps     +8.4 ps      51,793  7,393.7     506 more
==================  ==========  ===========  ===========  ======  ==========  ============

Global routing had no overflow at 28.0% usage (M2 52.4%, M3 49.7%). The grid step drops
four via stacks between M2 and M5 along the south halo of the tag macros (PDN-0195), where
the new straps meet the rails. The ``clk`` registers' mean arrival is 387.7 ps at SS,
about as in grt-2, so the port skew on the load return is not expected to change. The
IR drop and the slew of the scan enable tree will only be known from a sign-off run on
this flow.
