==========================
Makalu-L1D integration
==========================

The bank is delivered as one hardened block, ``makalu_l1d``, placed four times per core
and 32 times on the chip. It routes on M1 to M7 only, so the chip's M8 and M9 run over
it. The base revision and the final drop have the same outline, pins and macro
placement. The final drop changes what the core and the L2 must do around a store miss,
which "Final RTL drop" below gives, and everything else in these notes holds for both.
The ECO 1 revision adds one control bit to the final drop, which "Store-miss merging
disable (ECO 1)" below describes. The 1,066 MHz grade is the ECO 1 revision built again for
the cluster's faster bin, and "Speed grade at 1,066 MHz" at the end gives what changes
for the chip.

Placement and pins
==================

Each edge serves one neighbour. The west edge faces the address and store-queue logic
(requests, store responses, clocks and resets), the east edge the register file across
the integer cluster (load return), the south edge the L2 (fill and eviction) and the
north edge the register master and the scan controller. West and east pins are on M4
and M6, north and south pins on M5 and M7. The interface document gives every port and
its budget outside the block.

L2 links
========

Both L2 ports carry address bits [39:8] without the bank bits [7:6]. The cluster adds
the bank number to every eviction and routes each fill to its bank by the same bits.

The L2 must take eviction beats whatever the fill port is doing. A fill whose victim is
in M holds its first beat in the bank until the victim's last eviction beat has been
taken, so an L2 that made ``evict_ready`` wait for fill progress would stall both sides.
The L2 must never fill a line that the bank holds in M, except in the one case of the
final drop given below, and it sends both beats of a fill with the same address and state
(S, E or M).

When the bank's ``rst_n`` cuts an eviction, beat 1 never arrives. The L2 discards a line
whose last beat did not arrive, and it knows the line was cut either from the bank's
reset or from the next eviction, which always starts with beat 0 (``evict_last`` = 0).
On the fill side, the L2 may still send the second beat of a line whose first beat the
bank took before its reset. The bank takes and drops it, so the L2 need not hold it
back. A whole line sent after the reset is filled normally.

The core's miss tracking must keep two rules, which the message model showed are needed
to keep the L2 from filling a line that the bank holds in M. A fetch stays outstanding
until the last beat of its fill has been taken, and a line never has two fetches
outstanding. A miss answered for a request that the bank accepted before the last beat of
a fill of that line was taken is replayed without a new fetch. For example, a load miss
held behind ``ld_ready`` = 0 while the fill of its line completes is replayed, and hits.

The bank comes out of ``rst_n`` with every line invalid, and it sends no eviction for
the lines it held before, including lines in M. Whatever tracks the bank's contents in
the L2 must treat them as gone after a core-domain reset of the bank.

Final RTL drop
==============

In the final drop a store that misses is performed at once. The bank keeps its bytes in
a held line, answers it with ``st_miss`` = 1, and merges the line's later fill around
the stored bytes. Up to four lines can be held, at most ``WAYS`` - 1 of them in one set.
The core and the L2 must keep these rules, which the interface document states in full.

* A fetch is outstanding from its issue until the bank takes the last beat of its fill.
* After it takes a store response with ``st_miss`` = 1, the core fetches the line with
  ownership as soon as no fetch of the line is outstanding. It may leave that fetch out
  only when a fetch of the line was outstanding when it took the response and the fill
  of that fetch arrived in E or M. The store is never replayed.
* The core takes store responses without waiting for ``req_ready`` or for the bank to
  accept a request, and issues the fetch the same way. A store that finds no room for
  another held line waits in the bank with ``req_ready`` low until a fill closes one, and
  those fills follow from the responses and fetches.
* The L2 answers a fetch with ownership in E or M, and it answers every fetch without
  waiting for the bank's request port.
* A fill whose first beat the L2 offers after it has taken the last beat of an eviction
  of the same line carries the bytes of that eviction. An L2 that reads a line when it
  takes a fetch and answers later must update or hold back that fill when it takes an
  eviction of the line.

The L2 may fill a line that the bank holds in M only in one case. A fill of a held line
in E or M closes it in M while the store's response waits behind ``st_ready``, and the
core then takes the response and fetches the line with ownership. The bank drops that
fill while it still holds the line. If the line was evicted before the fill was offered,
the last rule gives the fill the evicted bytes and the bank places it normally. If the
fill was offered earlier and is in the bank while the eviction is in flight, whether its
first beat was taken during the eviction or was already waiting when the line was
picked, the bank drops it. The bank answers no store to that line until it has dropped
such a fill, so the fetch that the fill answered is never outstanding when the core
takes that store's response, and the core's exemption never meets a dropped fill. For
example, the L2 reads its copy of line A for such a fetch, and a
store that misses in A's full set then makes the bank evict A. The fill, now older than
the eviction, is dropped, a later load of A misses, and the next fetch returns the
evicted bytes.

A fill of a held line in S is dropped and the line stays held. A fill in E or M writes
only the bytes that no store wrote, and the line ends in M whatever the fill's state.
This is the fill-merge rule on which the final drop depends.

Store-miss merging disable (ECO 1)
==================================

The ECO 1 revision is the final drop with ``CTRL[3]``, which turns store-miss merging off.
With the bit at 0 (its reset value) the core and the L2 keep the final drop's rules above.
With the bit at 1 the bank answers stores as the base revision does. A store that does
not hit a line in E or M gets ``st_miss`` = 1 and changes nothing, and the core fetches the
line and replays the store. New stores then no longer need the L2 to give the evicted bytes
to a later fill of the line, which is the final drop's last rule above.

The L2 must still keep the final drop's rules for what merging left behind. It keeps them
until ``STATUS[1]`` reads 0, so that no held line is open, and the core has completed every
fetch with ownership that it owes for a store response taken while merging was on. The core
reports the second condition to software, or software waits for it.

The core's handling of ``st_miss`` = 1 must match the bank's setting, and a response does
not say which setting decided it. Software therefore changes the setting in this order:

1. Stop the core from issuing stores and wait until the core has taken the response of
   every store that the bank accepted.
2. Write ``CTRL[3]`` and wait for the write response.
3. Switch the core to replay (bit 1) or to fetch with ownership (bit 0).
4. Let the core issue stores again.

A store accepted in or after the cycle in which ``axi_bvalid`` rises is decided with the
new value, so the core may offer its next store in that cycle if its own handling has
been switched by then. Each response keeps the handling under which the core took it. A
fetch with ownership owed for a response taken with merging on is still issued after a
switch to replay, or the held line never closes, and a replay owed for a response taken
with merging off is still made after a switch back, or the store is lost. Turning merging
off with held lines open is allowed, and turning it on again needs no wait for them either.

``CTRL[3]`` resets to 0, so after power-up and after ``reg_rst_n`` the bank merges. In a system
whose L2 does not keep the last rule above, the core comes out of reset in replay mode and
software writes ``CTRL[3]`` = 1 by the sequence above before the core issues stores in any
other mode. A core in replay mode is safe while the bank merges: it replays stores that the
bank has already performed, and it never asks the L2 for a line that the bank holds in M,
because a miss accepted before the last beat of a fill of its line is replayed without a
new fetch.

``reg_rst_n`` alone returns ``CTRL[3]`` to 0. A core left in replay mode then replays stores
that the bank has already performed, which loses no store, but software must write the bit
again or switch the core before it relies on either setting. ``rst_n`` alone leaves the bit
as it was.

Clocks and resets
=================

The cluster clock generator supplies ``clk`` at 960 MHz and ``reg_clk`` divided from it
by exactly two, with a fixed phase in which every ``reg_clk`` rising edge coincides with
a ``clk`` rising edge. The bank times every path between the two clocks as a synchronous
path and contains no synchronizer, so a free-running or phase-shifted ``reg_clk`` is not
allowed. Both clocks keep running while either reset is asserted.

The rising edges of ``clk`` and ``reg_clk`` must reach the bank's two clock ports within
25 ps of each other at every corner. Counters on ``clk`` are read directly by ``reg_clk``
flops, and the enables travel the other way, so the skew between the ports adds to every
path between the clocks. These paths are inside the bank and the chip's timing run with
the bank's Liberty view does not see them. The bank closes them with the 25 ps added to
the setup uncertainty (56 ps) and the hold uncertainty (33 ps). Chip timing must show
that the two clock distributions, from the point where ``reg_clk`` is divided, stay
within that skew. For example, 200 ps of separate distribution on each clock with 5%
variation early and late already gives 20 ps.

Inside the block, every flop on a port path is clocked within 52 ps (5% of the period)
of the mean clock arrival of all ``clk`` flops, at every corner, and the port budgets of
the interface document count from that mean. The Liberty views give each port's timing
against the clock port, with the block's own insertion delay (about 360 ps at SS for
``clk``) inside their arcs, so chip timing needs no clock latency of its own for the
block.

The cluster reset controller asserts and deasserts ``rst_n`` synchronously to ``clk``
and ``reg_rst_n`` synchronously to ``reg_clk``, each within the 200 ps input budget,
because the bank gates its ready outputs directly with the reset pins. Either reset may
be asserted alone and in any order. After ``rst_n`` the bank initializes its tags and
raises ``req_ready`` and ``fill_ready`` when it is done, and ``STATUS[0]`` shows the
same. The register master's AXI4-Lite transactions in flight at ``reg_rst_n`` get no
response, so the master must be reset with the register block or abandon them.

Scan
====

The block holds 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
on ``clk`` and chain 15 on ``reg_clk``. The chip's test controller drives ``scan_en`` to
1 and both clocks at 100 MHz in shift, with 3 ns allowed outside the block on each scan
pin, and holds ``scan_en`` at 0 in functional operation. ``scan_en`` is also the test
enable of the clock gates and holds the macros off during shift. Chains are ordered by
placement, so their lengths and order come with each revision's netlist.

Supply
======

``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide, VDD and VSS alternating
every 1.8 um. The chip's M8 and M9 grid must connect to every M7 strap where it crosses
one, since the block's static IR drop is analysed from those crossing points, with the M8
rows of each rail every 32.4 um. The block keeps its drop within 3% of the supply on each rail with
4 mW per data macro and 0.6 mW per tag macro. That 3% is the block's share only, because
the drop in the chip's grid above it adds to it.

Hand-off views
==============

The Makefile builds these views from the routed database of each revision.

===============  ========================================================================
View             Use
===============  ========================================================================
GDS              the block's layout for the chip's stream-out and physical checks
LEF              abstract with the outline, pins by layer and routing blockages
Liberty          timing model of the block's ports for chip-level timing
netlist          Verilog netlist with scan chains, for chip simulation and equivalence
SPEF             parasitics of the block's nets, for flat timing across the hierarchy
SDC              constraints of the block in ``func`` and ``shift`` mode
===============  ========================================================================

``make views`` writes the base revision's views, ``make views-final`` the final drop's and
``make views-final-eco1`` the ECO 1 revision's, each into its own folder under
``build/views``. Their LEF and Liberty files are committed under ``views/base``,
``views/final`` and ``views/final_eco1``, and each sign-off run holds them equal to the
ones just built. Each Liberty corner (SS and FF) is written in an OpenROAD session of its
own, from the functional SDC without its port driving cell,
so that the fast view does not carry slow delays and the driver is not counted twice.
Every port of the block starts or ends at a flop, so no arc of the Liberty views passes
through a macro. The macros have a typical view only, derated by 10% in the block's own
timing, so the block's internal paths through them (the array read into the row read
register, for example) are estimates, and so are the setup figures in the README that
those paths set.

Figures for timing, area and power are in the README and runs/.

Speed grade at 1,066 MHz
========================

The 1,066 MHz grade is the ECO 1 revision implemented again from synthesis for the
cluster's faster bin, which runs LPDDR5X at 8,533 MT/s. It drops in for the 960 MHz
revisions. The outline, pins, pin order, macro placement and M7 supply straps are the
same, so the chip's M8 and M9 grid and its 32 instances take either grade with no change
to the chip floorplan. Cells, placement and clock tree are the grade's own, and a chip
netlist must use the views of the grade that it places. Everything else in these notes holds
for the grade as for the ECO 1 revision, apart from the clocks, budgets and views below.

Clocks
------

The cluster clock generator supplies ``clk`` at 1,066.7 MHz (937.5 ps) and ``reg_clk`` at
1,875 ps, divided from it by exactly two with aligned rising edges, as above. The two clock
ports may still be up to 25 ps apart at every corner, as released, and the bank closes its
crossings with that skew in the uncertainty (56 ps setup, 33 ps hold). Chip timing must
show that skew for this grade too. Scan shift stays at 100 MHz. Inside the block, every
flop on a port path is clocked within 46.9 ps (5% of the period) of the mean ``clk``
arrival, and the Liberty views carry the grade's own insertion delay in their arcs. Unlike
the 960 MHz revisions, the grade delays its ``reg_clk`` tree to the insertion delay of its
``clk`` tree, so both clocks reach their registers at about the same time (about 330 ps
after the ports at SS at global route). The register block's arcs in the Liberty views are
later by about that much than in the released views.

Pin budgets
-----------

The neighbours have given no figures for this bin, so the grade uses the released budgets
outside the block, and these are recorded here as the grade's. The wires across the
cluster are as long as at 960 MHz, and the block takes the whole cut in the period on its
own side of each port path.

================  =====  ===========  ===================  ===============================
Interface         Edge   Clock        Budget outside       Signals
================  =====  ===========  ===================  ===============================
resets            west   own clock    200 ps in            ``rst_n``, ``reg_rst_n``
request           west   ``clk``      420 ps in and out    ``req_*``
store response    west   ``clk``      420 ps in and out    ``st_*``
load return       east   ``clk``      520 ps in and out    ``ld_*``
L2 fill           south  ``clk``      470 ps in and out    ``fill_*``
L2 eviction       south  ``clk``      470 ps in and out    ``evict_*``
registers         north  ``reg_clk``  1,040 ps in and out  ``axi_*``
scan              north  shift only   3 ns in and out      ``scan_*``
================  =====  ===========  ===================  ===============================

The static IR drop stays within 3% of the supply on each rail, analysed with the macros'
power scaled to the clock (4.45 mW a data macro, 0.67 mW a tag macro).

Hand-off views
--------------

The grade has the same six views, built from its own routed database by
``make views-1066`` into ``build/views/final_1066``, with its LEF and Liberty committed
under ``views/final_1066``. The Liberty views are written at SS and FF as for the other
revisions. The SDC views are ``constraints/makalu_l1d_1066_func.sdc`` for ``func`` and the
released ``constraints/makalu_l1d_shift.sdc`` for ``shift``.
