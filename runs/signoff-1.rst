==========================================================
signoff-1: first sign-off run on a routed design (dirty)
==========================================================

RTL of a09cc7b, flow of d55debb, from the global route of grt-2. The full detailed route
(64 passes) was still running, so this run took the same global route through only the
router's first pass, in a flow variant of its own, and then through fill, extraction, GDS
and every sign-off check::

    make signoff FLOW_VARIANT=first-pass ROUTE_END_ITERATION=0 NUM_CORES=7 SIGNOFF_CORES=7

The route therefore has the first pass's 16,055 router violations, and the routing, DRC
and LVS results below judge an unfinished route. The other checks judge the real netlist,
placement, tree and grid, on parasitics extracted from these wires. It took about 31 minutes,
25 of them in the sign-off command.

.. image:: routed_first_pass.png

The tool's lines::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings
    PASS  placement, macros, grid, parasitics, corners, slack, power, sdc, constrained,
          exceptions, goals
    N/A   frozen, antenna, rebuilt, levels, faults
    FAIL  structure    6 of 7 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 13 pins over; worst request_data[83]$_DFF_P_/SE 0.3276 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.085423 ns (at most 0.05208), ld_data[4]$_SDFFE_PN0P_/CLK at 0.4451, mean 0.3597; 67 of 1688 port registers over
            fail port_skew/func/TT/clk: 0.075289 ns (at most 0.05208) ... 43 of 1688 port registers over
            fail port_skew/func/FF/clk: 0.07188 ns (at most 0.05208) ... 42 of 1688 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.7494 % (at most 3), 33.2 mV at tag[2].ram.macro (155.952, 72.816)
            fail drop/VSS: 3.4891 % (at most 3), 24.4 mV at tag[1].ram.macro (155.952, 66.432)
    FAIL  routing      4 of 37 items passed (10,576 markers in 33 rules)
    FAIL  drc          3 of 18 items passed (402 markers in 15 rules that stock blocks do not have)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 800 shorts
    ERROR record       runs/signoff.csv has no row for makalu_l1d
    SIGNOFF FAIL makalu_l1d (not signed off): 21 passed; failed: structure, routing, ir, drc, lvs, clocks, electrical, record

The own checks passed on the final database: the scan shift through all 16 chains, no
control output unknown over 600 cycles after reset, and an SLVT share of 4.01% (2,066 of
51,482 cells).

Worst slack in ``func`` (``shift`` has the same hold paths, and its setup is 3.73 ns or
more):

======  ==========  ===========================================================================
Corner  Slack       Path
======  ==========  ===========================================================================
SS      +1.7 ps     setup, ``access_pipeline.p2_way[1]`` to ``slice[3].datapath.snap_first[8]``
SS      +16.2 ps    hold, ``scan_in[0]`` to ``slice[4].datapath.ram.wdata[200]/SI``
TT      +157.4 ps   setup, ``ld_ready`` to ``ld_data[92]``
TT      +11.1 ps    hold, ``scan_in[0]`` to ``slice[4].datapath.ram.wdata[200]/SI``
FF      +231.4 ps   setup, ``ld_ready`` to ``ld_data[92]``
FF      +1.4 ps     hold, ``access_pipeline.request_tag[0]`` to ``access_pipeline.p2_tag[0]``
======  ==========  ===========================================================================

The flow's own final report read the same slack (+1.7 ps setup at SS, +1.4 ps hold at FF).
Other figures: global routing had no overflow (grt-2), power 86.0 mW on the workload run
(67.5 mW of it the macros' stated power), clock mean arrival 359.7 ps for ``clk`` and
99.2 ps for ``reg_clk`` at SS, clock slew at most 50.3 ps at TT, 466,490 um of signal wire.

What each miss means:

* ``structure``: the register block answers OKAY or SLVERR only, so bit 0 of both AXI
  responses is tied low. The configuration now lists them with that reason, and
  ``signoff run --only structure`` on the same netlist passes.
* ``electrical``: the scan enable's buffer tree is 7.6 ps over the slew limit at its far
  end at SS. The flow repairs slew with placement parasitics, which the routed wire exceeds.
* ``clocks``: the ``ld_data`` and return-queue registers sit at the east edge, on the
  branch of the free register tree that is latest (see cts-1 and grt-2). A buffer distance
  of 60 um in the tree builder did not change it.
* ``ir``: the worst drop is at the tag macros in the centre band, about 16 um in y from the
  nearest feed rows of the chip's M8 grid (y = 54.0 and 86.4 um for VDD). Away from them
  the drop stays under 10 mV (1.4%). The solver reads each tag macro's current at its
  centre, and there only one M6 strap of each net crossed the macro, so most of the
  current went through a few M5 to M6 vias. We added straps to copies of this run's
  database and ran ``signoff run --only ir`` on them:

  =====================================================  ==========  ==========
  Straps added over each tag macro                       VDD drop    VSS drop
  =====================================================  ==========  ==========
  none (signoff-1)                                       4.75%       3.49%
  M5 pairs every 1.08 um                                 3.51%       under 3%
  M5 and M6 pairs every 1.08 um, joined to M4 and M7     2.73%       1.78%
  =====================================================  ==========  ==========

  The grid script now builds the last of these (2fbfb0e). It has not been through a full
  flow yet.
* ``routing``, ``drc``, ``lvs``: these follow from the router's first pass alone. The full
  route of the same global route had 1,818 violations after its second pass.
* ``record``: no reference figures are written from a route that stopped after one pass.

Every miss stands in ``signoff/pending`` with these figures.
