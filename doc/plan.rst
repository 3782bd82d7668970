=================
Makalu-L1D plan
=================

Makalu-L1D is one 16 KB bank of a mobile core's L1 data cache, built in ASAP7 for
960 MHz. Four banks make a core's 64 KB cache, and the chip holds 32 of them. The bank
stores 64 sets of four 64-byte ways in eight 64x256 data macros, which are read together
as one 2,048-bit row holding a whole set, and four 64x28 tag macros, one per way. The
macros have no write mask, so every write to a row is a read-modify-write. To keep that
cheap we hold the last row read for a store in a 2,048-bit set buffer, merge later stores
to the same set into it, and write it back only when a store or a fill to another set
arrives. Loads to the buffered set are served from the buffer. The scheme is the write
grouping and read bypassing of "Performance and Power Solutions for Caches Using 8T SRAM
Cells" (sections on write grouping and on read bypassing).

The bank accepts one load, or one store to the buffered set, every cycle and returns
16 bytes a cycle. Miss tracking stays in the core. What the core, the L2 and the
register master see at the pins is specified in the interface document. This plan
describes how the bank produces it, and the floorplan, clocks and budgets that carry it.
The top module is ``makalu_l1d`` with the sizing parameter ``WAYS`` (4 planned, 3
allowed, 64 sets fixed), implemented flat as one level.

Data flow
=========

A request enters on the west edge and is registered in the request register (P0). In
the next cycle (P1) the access stage compares it with the set buffer's set number, its
tag copy and states, and the scheduler decides what the single macro port does next.
A load to another set reads the data and tag macros. A load to the buffered set is
served from the buffer. A store to the buffered set merges its bytes into the buffer at
the end of P1. A store to any other set first moves the buffer to its set (a swap).

Load data leave each slice as 16 bits, selected either from the row read register
(array loads) or from a snapshot of the buffer (buffer-served loads), and are gathered
east into the load return queue. Store responses leave from a response queue on the
west edge. Fills arrive on the south edge and merge into the buffer, and modified
victims leave through the eviction register on the south edge. The AXI4-Lite register
block on ``reg_clk`` holds the enables and reads ten 32-bit event counters. The counters
run on ``clk``, because their events come every core cycle, and are read over the
synchronous ``clk`` to ``reg_clk`` path.

The units are:

* the request register, one skid register and the access scheduler
* the tag macros with the buffer's tag copy, compare and
  pseudo-LRU bits in flops
* eight slices, each with its data macro, macro input registers, 256 bits of row read
  register, 256 bits of set buffer with merge and silent-store detect, two snapshot
  registers and the load and eviction selects
* the load return queue (6 entries) and the store response queue (4 entries)
* the fill register, the eviction register and the tag initialization sequencer
* the AXI4-Lite register block and the counters

Address map
===========

The core steers requests between the four banks by bits [7:6], which the bank never
stores. The L2 ports carry bits [39:8], and the cluster supplies the bank number.

==============  ========  ==========================================================
Field           Bits      Use
==============  ========  ==========================================================
byte in chunk   [3:0]     ignored, because loads and stores address a whole chunk
chunk           [5:4]     16-byte chunk in the 64-byte line
bank            [7:6]     bank select, ignored
set             [13:8]    one of 64 sets, the macro address
tag             [39:14]   26 bits, held in the tag macros and the tag copy
==============  ========  ==========================================================

For example, ``req_addr`` = 0x0A_1234_5E98 is chunk 1 of the line with tag 0x2848D1 in
set 30 (bank 2). On the L2 ports the same line is 0x0A12345E.

Data layout
===========

The datapath is cut into eight slices. Slice ``s`` owns data macro ``s`` and holds bytes
``2s`` and ``2s+1`` of every chunk of every way. A macro word (one set) therefore holds
16 positions ``p = way * 4 + chunk`` of 16 bits, with ``{byte 2s+1, byte 2s}`` in bits
``[16p+15:16p]``. A load takes 16 bits from each slice, a store writes at most 16 bits
into each slice, and a fill or eviction beat carries 32 bits for each slice.

=============================  =========================================================
Transfer                       Bits for slice ``s``
=============================  =========================================================
load                           ``ld_data[16s+15:16s]``
store                          ``req_wdata[16s+15:16s]`` with ``req_be[2s+1:2s]``
fill or eviction beat ``b``    ``[16s+15:16s]`` for chunk ``2b``,
                               ``[128+16s+15:128+16s]`` for chunk ``2b+1``
=============================  =========================================================

Continuing the example, if that line sits in way 2, byte 8 of chunk 1 lives in slice 4 at
position 9, bits [151:144] of macro 4's word 30. It returns on ``ld_data[71:64]``, and in
beat 0 of a fill or eviction it travels on bits [199:192].

With ``WAYS`` = 3 each slice uses positions 0 to 11 (192 of 256 columns). Positions 12
to 15 are written as zero and never read, and three tag macros remain. Each tag macro
holds the 26-bit tag in bits [25:0] and the state in bits [27:26], encoded I = 00,
S = 01, E = 10, M = 11. Only control, store data, fill and eviction data and load data
cross between slices, which keeps the 2,048 buffer bits local to their macros.

Pipeline
========

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high. The table
shows the three common requests when nothing stalls them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Array load
     - Buffer-served load
     - Store hit
   * - 0 (P0)
     - request register loads at the end of the cycle
     - same
     - same
   * - 1 (P1)
     - scheduler loads the macro input registers beside each data and tag macro
     - set and tag compared with the buffer's set and tag copy, hit way known
     - compare with the tag copy, silent-store detect, bytes merge into the buffer at
       the end of the cycle, response enters the response queue
   * - 2 (P2)
     - macros clocked from their input registers
     - first snapshot register takes 16 bits a slice (hit way and chunk) at the end of
       the cycle
     - ``st_valid`` on the west pins, dirty flag and E to M set at the end of the cycle
   * - 3 (P3)
     - row read register captures the row, tag compare gives hit way and state
     - snapshot moves to the second snapshot register
     -
   * - 4 (P4)
     - 16:1 select from the row read register, gathered east into the return queue
     - select from the second snapshot register, gathered east
     -
   * - 5 (P5)
     - ``ld_valid`` and ``ld_data`` on the east pins
     - same
     -

Load hits and misses therefore return five cycles after acceptance on both paths, as
the core's wakeup expects. A store's response is known in P1 and shows on the pins in
cycle 2. Silent-store detect compares the store's enabled bytes with the buffer's old
bytes for all ways in parallel in P1. The change is registered, and the dirty flag and
E to M in the tag copy follow at the end of P2, only if some byte changed.

The request register has one skid register behind it, because ``req_ready`` is a
registered signal and a request can arrive in the cycle in which P1 stalls. The bank
reserves a return slot for each load and a response slot for each store before it
accepts them, so ``ld_ready`` or ``st_ready`` held low only lowers ``req_ready`` and
never stalls the datapath.

Access scheduler
================

The single macro port carries one operation a cycle: an array read, a row write-back or
a swap read. Each cycle in which the scheduler is idle, P1 takes the first that applies
of these, in order:

1. A fill that is open or waiting in the fill register is served, and the request in P1
   waits. A request that has just finished waiting for its own swap goes first, so that
   fills cannot starve it.
2. With write grouping off and the buffer dirty, the buffer is written back and the
   request waits.
3. A store to a set other than the buffer's, or with the buffer invalid, starts a swap
   and retries when it ends.
4. A load to the buffered set is served from the buffer with load bypass on. With load
   bypass off it first waits for a write-back of a dirty buffer and then reads the
   arrays.
5. Any other load reads the arrays.
6. A store to the buffered set hits and merges, or gets ``st_miss``.

Here "dirty" means that the dirty flag is set or that the store now in P2
changed a byte (see the hazards below). The enables from the register block are copied
into the scheduler only while it is idle, so a change always lands between two requests
and never inside a swap, write-back or fill.

Swap and write-back
===================

A swap moves the buffer to a new set. Macro input registers are loaded at the end of
the cycle before the macros clock them, and the macros take one operation a cycle. The
table gives the schedule for a store to set 9 that finds the buffer dirty on set 5,
with the decision in cycle ``k``.

=========  ============================================================================
Cycle      Work
=========  ============================================================================
``k``      The store misses the buffer's set in P1. The write operation is loaded: the
           buffer row for the data macros and the tag copy, with any pending E to M,
           for all tag macros, at address 5.
``k+1``    The macros write set 5, and the read operation for set 9 is loaded.
``k+2``    The macros read set 9.
``k+3``    The row read register captures set 9, and the tag copy takes the tag
           macros' output directly.
``k+4``    The buffer takes the row read register. The buffer set becomes 9, dirty is
           cleared and valid is set.
``k+5``    The store retries in P1, hits and merges.
=========  ============================================================================

Without a write-back the read is loaded in cycle ``k`` and the store retries one cycle
sooner. A write-back alone (write grouping off, or load bypass off with a load to the
buffered set) is the write operation only. It clears dirty and leaves the buffer valid
on its set, and the waiting request carries on in the next cycle. These stall lengths
describe the intended schedule, and the interface does not fix them.

Fill and eviction
=================

A fill beat waits in the fill register until the scheduler grants it in a P1 slot. The
buffer is then swapped to the fill's set if it is not there, exactly as for a store.
Once the buffer is on the set and the pipeline behind P1 has drained (no dirty, E to M
or pseudo-LRU update still pending), the way is chosen by the victim rule in the
interface document and marked invalid in the tag copy at once.

If the victim is in state M, the eviction register sends it in two beats from the
buffer, and the fill's beats merge only after the last eviction beat has been taken.
Beat 0 merges into chunks 0 and 1 of the way, which frees the fill register. Beat 1 is
then taken and merges into chunks 2 and 3. Only then does the tag copy get the fill's
tag and ``fill_state``, dirty is set and the way's pseudo-LRU bits are touched, which
closes the fill. The new line reaches the macros with the next write-back of the buffer.

A fill whose line is already present in E or M is dropped. Its beats are taken and
released without a merge, the way is not marked invalid, and its tag, state and dirty
flag stay as they are. The fill still closes normally and touches the way.

While a fill is open (from its grant until its last beat has merged) no request enters
P1 for processing. This is stricter than holding requests to the fill's set alone, and
it keeps the scheduler simple. It also covers the swap at the start of the fill, so a
store to the outgoing set, or to any third set between the two beats, waits in P1 until
the fill's tag is in the tag copy.

Hazards
=======

Each rule below closes a case in which an obvious design returns wrong data or
deadlocks. The design review document lists the failing cases.

Write-back decision
  A store's dirty update lands one cycle after it merges. Take store S1 to buffered
  set 5, accepted in cycle 0, which changes a byte and merges at the end of cycle 1,
  and store S2 to set 9 accepted in cycle 1. S2 reaches P1 in cycle 2, while the dirty
  flag is only set at the end of cycle 2. We therefore write back when the dirty flag is
  set or when the store in P2 changed a byte. The same rule holds for a fill's swap,
  for write grouping off and for load bypass off.

Two-stage snapshot
  A store accepted one cycle after a buffer-served load merges at the end of the load's
  P2, and must not reach the load. The snapshot is therefore taken at the end of P2,
  when the younger store's merge lands on the same edge. A second register holds it
  through P3, because two buffer-served loads in successive cycles would otherwise
  share one snapshot register and the older one would return the younger one's bytes.

Silent stores
  A store whose enabled bytes equal the buffered bytes (or whose ``req_be`` is zero) sets
  neither dirty nor M. If it moved an E line to M, a clean line would later be evicted
  with data.

Victim during a fill
  The victim is marked invalid when it is picked, the new tag is written after the last
  beat, and no request is processed while the fill is open. Otherwise a store to the
  victim in a legal gap between the two fill beats could hit, complete and then be
  overwritten by beat 1.

Second fill of an owned line
  The core can fetch one line twice, once for a load miss and once for a store miss.
  If the first fill arrives in E and a store then turns the line into M, the second
  fill carries the L2's copy from before that store. Replacing the way in place would
  lose the store, so a fill that finds its line in E or M is dropped. A line in S is
  still replaced in place, since its bytes equal the L2's.

Orphan fill tail
  A beat with ``fill_last`` set that is taken while no fill is open is dropped. It is
  the second half of a line whose first half was lost to ``rst_n``.

Ready gating
  Every ready output is the AND of its registered value and its own domain's reset pin
  (``req_ready`` and ``fill_ready`` with ``rst_n``, ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` with ``reg_rst_n``). No handshake can complete on the edge at which a
  reset is first sampled, which would otherwise drop the transfer with no response.

Enables
  Enables change only between requests. With load bypass off, a load to the buffered
  set writes a dirty buffer back first and then reads the arrays, which is the
  reference's write grouping without read bypassing. With write grouping off, every
  store that changes a byte is written back before the next request is processed.
  Waiting instead for the next store or fill to another set would leave a load after a
  bypass-off switch reading stale arrays, or deadlock if no such request comes.

Ordering
  Acceptance order is the order of every effect: stores merge in P1 in acceptance
  order, a buffer-served load's snapshot sees every older merge and no younger one, and
  an array load reads either a set that the buffer does not hold or, with load bypass
  off, the buffered set after its write-back.
  This gives the ordering rule stated in the interface document.

Pseudo-LRU updates may land a few cycles after a hit. The victim is picked only after
the pipeline drains, so it reflects every earlier hit.

Resets
======

Both resets are synchronous and active low, one per clock, and every flop uses a
synchronous reset so that it can be a scan flop. ``rst_n`` resets the whole ``clk``
domain: pipeline, queues, set buffer (invalid, clean), fill and eviction state,
pseudo-LRU bits and counters. After ``rst_n`` rises the initialization sequencer writes
state I into rows 0 to 63 of every tag macro, one row a cycle, and ``req_ready`` and
``fill_ready`` stay low until it finishes. The bank then holds no valid line. ``reg_rst_n`` resets only the register block, whose enables return to all
on. Each domain keeps running while the other is in reset. The register block gates
counter read values and ``STATUS`` with the ``rst_n`` pin, so that a read returns 0
from the first cycle of ``rst_n`` on. The interface document lists what each reset
drops at the pins.

Clocks and modes
================

==================  =====================  ============================================
Clock               Period                 Notes
==================  =====================  ============================================
``clk``             1,041.6 ps (960 MHz)   core clock, one eighth of the 7,680 MT/s
                                           LPDDR5X rate
``reg_clk``         2,083.2 ps (480 MHz)   divided from ``clk`` by the cluster clock
                                           generator, rising edges aligned with every
                                           other ``clk`` rising edge
both, in ``shift``  10 ns (100 MHz)        scan shift with ``scan_en`` = 1
==================  =====================  ============================================

The SDC derives the ``reg_clk`` period as exactly twice the ``clk`` period. Periods
rounded separately (1.0416 and 2.0833 ns) would leave the timer a 0.1 ps window on every
crossing. With aligned edges every crossing between the two clocks is an ordinary
synchronous path with one ``clk`` period to the next capturing edge, so no crossing
needs an exception or a synchronizer. The enables reach the scheduler and the counters
reach the read register this way.

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, every
clock gate is forced on through its test enable, and the macros' chip enables are held
off (``ce`` is the registered enable AND NOT ``scan_en``), so that shifting never reads
or writes a macro.

Floorplan
=========

The outline is a rectangle 1.5 times as wide (west to east) as it is tall. The macros
stand in two rows flush with the north and south core edges, slices 0 to 3 in the south
row and slices 4 to 7 in the north row, slice number rising west to east. Each row is
two facing pairs, and each pair has a logic channel between its pin edges. The data
macro's pins all lie on its west edge in R0, with the address, enable and clock pins at
the north end, so the orientations below put every macro's pins towards its channel and
its address and clock pins towards the center band.

=====  ===========  =========  ====================  ================================
Slice  Orientation  Pin edge   Address and clock     Back of the macro against
=====  ===========  =========  ====================  ================================
0      MY           east       north end             west core edge
1      R0           west       north end             slice 2
2      MY           east       north end             slice 1
3      R0           west       north end             east core edge
4      R180         east       south end             west core edge
5      MX           west       south end             slice 6
6      R180         east       south end             slice 5
7      MX           west       south end             east core edge
=====  ===========  =========  ====================  ================================

The rows are flush with the west and east core edges, and the pairs stand back to back
in the middle of each row. The two channels of a row therefore take all remaining width,
each ``(W - 133 um) / 2`` wide. Each slice's macro input registers, row read register,
set buffer and snapshots sit in its channel beside its macro's pins.

Gaps between macros, and between a macro and the core edge, are either zero or at least
18 um, because ASAP7 rows shorter than about 14 um get no tap cell. The layout above has
only zero gaps and the channels, which are far wider than 18 um.

The center band runs west to east between the rows. From west to east it holds the
request and skid registers with the store response queue, the access stage with the tag
copy and compare, the four tag macros, and the load gather with the return queue at the
east edge. The tag macros are placed R0 in a column over the middle of the east channel,
centred in the band's height, with their pins to the west towards the compare. They stand
48 nm apart (one M4 pitch), because the wire into each upper macro's lowest pin runs along
the macro below, whose obstruction needs the wide-metal spacing. The column is 24.1 um
tall and leaves about 8.6 um to each row, and 44 um of rows to its east. The fill and
eviction registers sit along the band's south side and in the south channel mouths, and
the register block on the band's north side beside the tag column.

Pins are placed by interface on their own edge, in slice order, nearest the logic they
serve: requests and store responses, clocks and resets on the west edge, the load
return on the east edge, the L2 ports on the south edge, and AXI4-Lite and scan on the
north edge. West and east pins use M4 and M6, and north and south pins M5 and M7. The
macros block M1 to M4 only, so north and south pins may lie over them, and west and
east pins on M4 stay within the band's height.

Power grid
==========

The grid has M1 and M2 rails under the standard-cell rows, vertical M5 and horizontal
M6 straps at a 5.4 um pitch, and vertical M7 straps, which are the block's supply pins.
The macros' supply pins are M4 stripes reached by the M5 straps over them, and the tag
macros get M5 and M6 straps of their own at a 1.08 um pitch. The chip's M8 and M9 grid
feeds the M7 straps where they cross, and static IR drop is analysed from those
crossing points. Signals route on M2 to M7.

The tag column lies halfway between two of the chip's VDD rows, which run every 32.4 um,
and its current runs along the M7 straps above it to them. With M7 straps every 10.8 um
only two VDD straps crossed the column, and they alone dropped 28 mV. M7 can be no wider
than 0.64 um, so VDD and VSS straps of 0.544 um alternate every 1.8 um, and four VDD
straps cross the column. Sign-off charges each tag macro 3.33 mW, the Liberty's clock
power and leakage with the 0.6 mW of the requirements added, so the grid is sized for
about five times the tag macros' power.

Clock gating and scan
=====================

Clock gates are ``makalu_clock_gate`` wrappers around the kit's ICG cell, with
``scan_en`` as test enable. They gate the set buffer by byte (32 gates a slice, enabled
by a merge or fill into that byte or a buffer load), the row read register by slice, and
the idle pipeline registers (snapshots, queue entries, fill and eviction registers, macro
input registers). The clock tree takes the macros' clock pins off the tree and hangs
them back ahead of the flops that drive them, so that the macros' 50 ps input hold is
met without buffer chains. This advances the macro clock by about 50 ps.

Every flop is a scan flop in one of 16 chains, ordered by placement, and a chain holds
flops of one clock only, so no lockup latches are needed. Chains 0 to 14 hold the
``clk`` flops in about equal lengths, and chain 15 holds the few ``reg_clk`` flops of the
register block. Shift runs at 100 MHz on ``scan_in[i]`` to ``scan_out[i]``.

Sizes and budgets
=================

Area and utilization
--------------------

The macro sizes come from their LEF abstracts.

===================  ================  ===========  =====  ============
Macro                Size              Area         Count  Total
===================  ================  ===========  =====  ============
``fakeram7_64x256``  33.25 x 46.8 um   1,556.1 um2  8      12,448.8 um2
``fakeram7_64x28``   14.63 x 6.0 um    87.8 um2     4      351.1 um2
===================  ================  ===========  =====  ============

The macros take 12,799.9 um2. Utilization is the project's own measure: the
standard-cell area of the scan netlist (flops already scan flops, before buffering and
the clock tree) divided by the core area outside the macros. The core is sized after the
first synthesis so that this is 44%::

    A_core = A_macros + A_cells / 0.44
    H = sqrt(A_core / 1.5),  W = 1.5 * H

The final drop keeps this outline and may fill it up to 48%, which is about 600 um2 of
cells more than the base. Its count in the final drop section comes to about 46.6%. The
core size itself is recorded in the README and the runs.

The floorplan sets two lower bounds. A channel holds two slices, each about 810 scan
flops (three 256-bit registers, two snapshots and the macro controls) at 0.3645 um2, or
about 295 um2, plus about 120 um2 of merge, select, compare and gate logic. With about
20% for buffers that is about 1,000 um2 a channel, which fits at 60% local density in
about 35 um beside a 46.8 um macro. This needs ``W >= 4 x 33.25 + 2 x 35 = 203 um``. The
tag column needs a band of at least 24 + 18 = 42 um, so ``H >= 2 x 46.8 + 42 = 135.6 um``,
which at 1.5:1 is ``W >= 203.4 um``. Both bounds meet at about 204 x 136 um, which the
utilization rule reaches with about 6,500 um2 of cells. The 9,000 scan flops alone take
about 3,300 um2, so we expect the rule to set the outline. If a netlist ever fell
below that figure, the macro rows and not the rule would set it.

Pins
----

Counted from the port list, the edges carry 1,054 signal pins.

=====  ====  ===============================================================
Edge   Pins  Ports
=====  ====  ===============================================================
west   194   clocks and resets 4, request 187, store response 3
east   131   load return 131
north  145   AXI4-Lite 112 (with ``axi_awprot`` and ``axi_arprot``), scan 33
south  584   fill 293, eviction 291
=====  ====  ===============================================================

The south edge is the densest. At ``W >= 203 um`` it offers at least 4,200 M5 and 3,100
M7 tracks, so its 584 pins use under 8% of them. The west pins fit on M4 within the
42 um band, where that layer alone has 875 tracks.

Timing budgets
--------------

Timing is closed at SS, 0.63 V, 100 C with 5% OCV on cells and nets and 10% on the
macros, which have one timing view, and hold also at FF. Setup uncertainty is 31 ps and
hold uncertainty 8 ps, so a ``clk`` stage has 1,041.6 - 31 = 1,010 ps. Paths between
``clk`` and ``reg_clk`` add the 25 ps of skew allowed between the two clock ports (56 ps
for setup and 33 ps for hold), as the integration notes require of the chip.

============  ==========================================================================
Budget        Path
============  ==========================================================================
590 ps        request pin to request register (420 ps outside)
about 920 ps  P1: request register, compare, hit and merge selects to the buffer's byte
              clock gate enables (gate setup about 63 ps, gate clocked about 30 ps early)
about 905 ps  P2: macro input register to macro (setup 50 ps, 55 ps derated, macro clock
              about 50 ps early)
770 ps        P3: macro clock to output (218 ps, 240 ps derated) to the row read register
1,010 ps      P4: row read register, 16:1 select, across the long axis to the return queue
490 ps        return queue head to east pin (520 ps outside)
540 ps        L2 ports, pin to register and register to pin (470 ps outside)
1,012 ps      AXI4-Lite pin to register and back (1,040 ps outside, 2,083.2 ps period)
390 ps        ``rst_n`` through the gate to ``req_ready`` (200 ps in, 420 ps out)
340 ps        ``rst_n`` through the gate to ``fill_ready`` (200 ps in, 470 ps out)
812 ps        ``reg_rst_n`` through the gates to the AXI readies (200 ps in, 1,040 ps out)
about 7 ns    scan ports in ``shift`` (3 ns outside, 10 ns period)
============  ==========================================================================

The reset pins' 200 ps input budget is what leaves room for the ready gates. The request
port's 420 ps also applies to ``req_ready`` and the store response, and the load
return's 520 ps to ``ld_ready``. SLVT cells are the specification's at most 32% of cells.

Latency, throughput and queue depths
------------------------------------

A load hit returns in 5 cycles (5,208 ps) from request pin to return pin, from the
arrays and the buffer alike. One 16-byte load a cycle at 960 MHz is 15.36 GB/s, about
15.4 GB/s.

The queue depths follow from the credit loop. A load's return slot is reserved in cycle
0 and freed by its handshake in cycle 5, and because ``req_ready`` is registered the
freed slot can be reused from cycle 6. A slot is thus busy for six cycles, and one load a
cycle needs six slots, which is the return queue's depth. A store's slot is busy from
cycle 0 to its response handshake in cycle 2, three cycles, and the fourth entry lets a
store stream ride through a single cycle of ``st_ready`` low without lowering
``req_ready``. Loads and stores count separately, and ``req_ready`` falls when either
count reaches its limit, because it cannot depend on the next request's type.

IR drop
-------

Static IR drop is at most 3% of the supply on each rail (21 mV at the typical 0.7 V)
with 4 mW a data macro and 0.6 mW a tag macro. The macros alone draw 34.4 mW, about
49 mA at 0.7 V, and the standard cells add the workload run's power. The 3% is the
block's share of the chip's budget, since the drop in the chip's M8 and M9 grid adds to
it.

Final RTL drop
==============

The final drop adds store-miss merging. A store that finds no E or M copy of its line is
no longer sent back to the core. It is written into the set buffer under a way reserved
for its line, with a valid bit for every byte it wrote, and it completes without waiting
for the L2. The core then fetches the line with ownership, and the fill writes only the
bytes that the stores left invalid. Ports, outline, pins, macro placement and power grid
stay as the base revision has them. The interface document's final-drop section gives
what changes at the pins and registers, and this section gives how the bank does it. The
base revision's RTL is not changed, and the final drop is built from it by patches.

Held lines
----------

A line that stores have written but whose fill has not yet arrived is a held line. Its
bytes stay in the data row of its set, in the way reserved for it (its held way), so
they travel with the row through every swap and write-back like the bytes of any other
way. What the arrays cannot keep, the valid bits and the line's identity, sits in one of
four held-line records in flops beside the tag copy. Each record has these fields.

=====================  =====  ==========================================================
Field                  Bits   Contents
=====================  =====  ==========================================================
``held_open``          1      the record holds a line
``held_tag``           26     its tag
``held_set``           6      its set
``held_way``           4      its way, one-hot
``held_byte_valid``    64     bit ``b`` set when byte ``b`` of the line holds store data
=====================  =====  ==========================================================

A line has at most one record, and a set has at most ``WAYS`` - 1 held ways (three with
four ways). The cap keeps the fill link free of deadlock. A fill that found every way of
its set held would have to wait for a record to close, and records close only through
fills that would queue behind it on the one fill link.

We keep four records. A unit-stride store stream at one store a cycle gives each bank a
new line every 16 cycles, because a line is four 16-byte chunks and the four banks are
interleaved by line. Four records therefore let such a stream run without a wait as long
as a line's fetch, from the store response to the last fill beat, takes at most about 64
cycles. A slower L2 makes the stream wait for a record, which costs throughput and
nothing else. Eight records would add about 295 um2 and overrun the 48% reserve (see
Area), and four need only a 2-bit record number.

While a record is open its way is in state I in the tag copy, and therefore also in the
tag macros after any write-back. Nothing that reads only tags can take it for a valid
line, and every rule that must find a held line compares with the records. The records
stay where they are when the buffer moves to another set. The records whose set equals
the buffer's set give a held-way mask of ``WAYS`` bits, which the way rules below use.
For the fill merge, the valid bits of the record that the fill matches are selected in
the center band, and each slice receives the eight bits of its own bytes (``16c + 2s``
and ``16c + 2s + 1``).

Stores
------

A store is decided in P1 once the buffer holds its set, exactly as in the base. A store
can open a record when one of the four is free and its set has fewer than ``WAYS`` - 1
held ways. The table gives the outcomes, and "opens" means the steps described below it.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Line found in P1
     - Action
     - ``st_miss``
   * - E or M
     - hit, merges at the end of P1 (base)
     - 0
   * - held
     - merges into its held way at the end of P1, sets the valid bits of its enabled
       bytes, touches the held way
     - 1
   * - S or not present, ``req_be`` = 0
     - changes nothing, opens nothing, touches nothing, never waits for a record
     - 1
   * - S or not present, can open
     - opens a record, then merges in the next P1 cycle and touches the held way
     - 1
   * - S or not present, cannot open
     - waits in P1 and is decided again after each fill that completes
     - as decided then

A store to a held line sets the valid bit of every enabled byte whether or not the byte
changed. A store with ``req_be`` = 0 to a held line sets none, but it still touches the
held way, as a silent store hit does in the base. Dirty still follows changed bytes
only. The invalid bytes of a held way hold whatever the row held before, and a store
byte equal to that old byte changes nothing that a write-back must carry.

The valid bits are set from the record compare, never from the way select. Bit
``16c + b`` of record ``i`` is set at the end of P1 when the store in P1 merges, matches
record ``i``, addresses chunk ``c`` and enables byte ``b``. A term built from ``merge_way``
would also fire for an E or M hit on the held way's number in another set, and a later
load of a half-written chunk would hit.

E to M in the tag copy at the end of P2 is driven only by the registered tag-copy hit of
the store in P2 in state E, together with its changed bit. A store to a held line has no
tag-copy hit, so a held way stays I while its record is open, even when the store
changes bytes or the way's tag field happens to equal the line's tag. If the update
followed the merged way instead, a store that opened on an S copy would turn its way
into M and loads of chunks that no store wrote would hit.

To open a record, the store takes a way by these rules, in order:

1. The way of the line's own S copy, which is dropped without a transfer because it is
   clean.
2. Otherwise the lowest-numbered invalid way that no record holds.
3. Otherwise, once the pipeline behind P1 has drained as for a fill, the victim by fill
   rule 5 below, which is sent to the L2 first if it is in M.

The store is decided again in every cycle until it takes its way. In the cycle in which
the way is taken, the lowest-numbered free record is written with the line's tag, set
and way and no valid byte, the way's tag copy entry becomes the line's tag in state I,
and dirty is set, so that the next write-back carries the I to the tag macros. The store
stays in P1 and merges in a later cycle through the held-line path, like any store to a
held line, and it touches the held way when it merges. From the take until the merge the
store goes ahead of scheduler rules 1 and 2. No fill is granted, so the store's own fill
cannot close an empty record and the store and a fill never share the eviction register.
No write-back for write grouping off starts either, so the merge lands first and the row
is written back with it before the next request. Taking the way and merging are two P1
cycles, because the merge selects then see a registered held way and the compare keeps
its single cycle (see below). An uncontended store that opens a record in an invalid or
S way therefore answers in cycle 3, one cycle after a hit, with either setting of the
enables.

A full set takes longer. Take a store to line A in set 5, decided in cycle ``k`` with
the buffer on set 5, every way valid and no way held, and the pseudo-LRU bits giving way
2, which holds line V in M.

=========  ============================================================================
Cycle      Work
=========  ============================================================================
``k``      A misses and the set has no free way. The store waits in P1 until no
           dirty, E to M or pseudo-LRU update is pending behind it.
``k+d``    Way 2 is taken: I in the tag copy, a record written for A, dirty set. The
           eviction register loads beat 0 of V from the buffer.
then       V leaves in two eviction beats, exactly as a fill's victim does.
``m``      The last eviction beat is taken.
``m+1``    The store merges into way 2 through the held-line path, touches it and
           enters the response queue.
``m+2``    ``st_valid`` with ``st_miss`` = 1.
=========  ============================================================================

With a victim in S or E nothing is sent, and the store merges in the cycle after the
take. The victim is picked in one cycle and taken in the next. A store that holds a
priority of scheduler rule 1 (after its own swap, or decided again after a fill) picks
and takes ahead of a waiting fill, and a first beat taken in the pick cycle does not
stop the take either. The fill then waits until the store's merge, and it is dropped as
stale if it is of the victim's line (see "Late fill and eviction of one line"). A store
without that priority lets a fill already waiting at its decision go first. A load of V
accepted after the store is ordered after it and misses. A load of V accepted before it
was decided before it in P1, and its snapshot or array read saw V whole.

A store that cannot open waits in P1, and every request accepted after it waits behind
it. We chose waiting over an answer because ``st_miss`` has one bit, and in the final
drop ``st_miss`` = 1 already means "done, fetch the line with ownership". A refused
store would need a third answer. The wait cannot deadlock the bank. An opening store
holds P1 until its merge, so every open record belongs to a store that has already
entered the response queue. That response leaves the queue whatever P1 is doing, and the
core takes it and issues the fetch without waiting for ``req_ready``, as the interface
document requires. Fills are served ahead of the waiting store, and each finds a way
because no set is full of held ways, so each record is closed by its own fill.

After each fill completes, the waiting store is decided again before any other fill is
granted, after a swap back to its set if the fill moved the buffer. If that fill brought
the store's own line in E or M, the store hits and is answered with ``st_miss`` = 0. If
it closed a record in a way that lets the store open, the store opens. Otherwise it
waits on.

The scheduler's first rule therefore gains three exceptions. A fill that is open or
waiting is still served first, except for a request that has just finished waiting for
its own swap, a store that has taken its way (until its merge), and a waiting store
after a fill completes. Rule 2 also waits for a store that has taken its way. Rules 3 to
5 are unchanged, and rule 6 becomes the store table above.

The first and the last exception last until the store is decided to wait because no
record is free or its set has no room. It loses its priority in that cycle, and a
waiting fill is granted next. A store that can open keeps it through the drain of a full
set and through its pick and take, so after a fill has made room the store takes its way
before the next fill is placed. In the base a store decided after its swap always
finishes, so the priority never outlived its decision there. In the final drop a store
that kept it while waiting would deadlock the fill link. Take four held lines, A in set
0 and three in other sets, and the buffer on set 1. A store to a new line C in set 0
swaps the buffer to set 0, and a fill of A in S is taken during the swap. After the swap
the store cannot open, because every record is open. If it kept its priority, the fill
of A would wait behind it for ever, and the fills of the other three lines, any of which
would free a record, would queue behind the fill of A on the one fill link. With the
priority gone, the fill of A is taken and dropped, the store is decided again after it
and waits on, and it opens after the next fill that closes a record. The pipeline model
found this case at two records and two ways (see Tests).

Loads
-----

In P1 the request's set and tag are compared with every open record, in parallel with
the tag copy compare, and at most one record matches. A load that matches a record hits
when all 16 valid bits of its chunk are set in that record. Every byte of the chunk is
then store data, the newest there is. Otherwise the load gets ``ld_miss`` = 1. The
result and the held way are registered and travel with the load through P2 and P3. For
an array load they join the tag compare's hit way in P3, and a buffer-served load
already takes its snapshot from the held way. The valid bits reach only ``ld_miss`` and
a way select that is registered in P1, so every load still returns in five cycles. A
load hit on a held line touches its held way.

For example, if stores have written bytes 0 to 15 and 16 to 19 of A, a load of chunk 0
returns the stored bytes, and loads of chunks 1, 2 and 3 get ``ld_miss``.

Fill merge
----------

A fill is granted, swaps the buffer to its set and waits for the drain as in the base.
Its way is then the first of these that applies:

1. The fill's tag and set equal an open record's. The fill goes to that record's held
   way (see below).
2. The line is present in S. That way takes the fill in place (base).
3. The line is present in E or M. The fill is taken and dropped (base).
4. The lowest-numbered invalid way of the fill's set that no record of that set holds.
5. The first way in the set's pseudo-LRU order that no record of that set holds.

The pseudo-LRU order lists the ways as: the way the three bits give, the way they give
with bit 0 inverted (the choice in the other pair), the other way of the first way's
pair, and the other way of the second way's pair. With ``WAYS`` = 3 the second pair has
only way 2, so the order has three ways. For example, bits 0, 1, 0 (bit 0 first) give
the order 1, 2, 0, 3. Because a set has at most ``WAYS`` - 1 held ways, rule 5 always
finds one. Rules 4 and 5 use the held-way mask of the buffer's set, so a record in
another set never hides a way of this one.

A fill of a held line in S is taken, both beats, and dropped, because S gives no right
to the stored bytes. The record stays as it was, and the fill counts and touches the
held way, as a dropped fill does in the base. A fill of a held line in E or M merges
each byte only where its valid bit is 0. The selected valid bits mask the byte enables
of the held way in each slice, beside the fill enables that the byte clock gates already
decode. After the last beat the tag copy gets the tag in state M, whatever
``fill_state`` says, because the line now holds store data that the L2 has not seen.
Dirty is set, the held way is touched and the record's ``held_open`` is cleared. The
line is then an ordinary M line and a later eviction sends the stored bytes.

Continuing the example, suppose A sits in way 1 of set 5 with bytes 0 to 19 valid, and
its fill arrives in E. Beat 0 writes bytes 20 to 31 and keeps bytes 0 to 19, beat 1
writes bytes 32 to 63, and A closes in way 1 in M.

Late fill and eviction of one line
----------------------------------

The core's fetch rule can fetch a line again after its fill has already closed it in M
(a late response, see the interface document). The bank drops that fill while it still
holds the line, but it may have evicted the line in the meantime, and the fill then
carries the L2's copy from before the stores. Two rules keep the stores. A fill whose
beat 0 the L2 offers after it has taken the last beat of an eviction of the same line
must carry the evicted bytes (integration notes). That alone is not enough, because a
fill offered earlier can still be taken after the eviction. Take a line V that its fill
closed in M while the store response waited, and the second fetch that followed,
answered from the L2's old copy. A store opens a record in V's full set, V is the victim
and leaves from cycle ``k+d+1``, and the fill register is empty, so the stale fill of V
offered in cycle ``k+d+1`` is taken at once and waits for its grant after the store's
merge. V is then absent and the fill would be placed in E.

The bank therefore marks such a fill stale. When the fill control takes a beat 0, it
registers whether an eviction starts in that cycle (the eviction register loads at the
take) or is in flight (``evict_valid`` high, up to and including the cycle in which the
last beat is taken). A beat 0 that is already waiting in the fill register when an
eviction starts is marked in that cycle. When the fill is granted, the scheduler
compares its line with the eviction address, which stays in the eviction register until
the next eviction starts. No eviction can start between the two, because the store that
started it holds P1 until its merge and the stale fill is granted next. A stale fill is
granted like any other, so requests keep their order against it, and it is then taken,
both beats, and dropped without a merge. It counts in ``FILLS`` and touches nothing, and
the line stays absent, so a later load misses and the core fetches the bytes that the L2
took from the eviction. A fill's own victim never meets the rule, because the fill
register holds that fill until its victim has gone.

A window that opened only at the take of beat 0 would miss a fill that is already
waiting when a store takes its victim, which happens whenever the store holds a priority
of rule 1 (see Stores). The models showed the case. Take V in M beside an E line in set
0, the buffer on set 1, and V's late fill offered while a store to a new line C swaps
the buffer to set 0. The fill is taken during the swap. If the store then picked V ahead
of it, V would leave, and after the store's merge the fill, taken before the eviction
began, would be placed in E with the bytes from before the stores. The interface
therefore calls a fill stale also when it is waiting in the bank while the victim is
picked. Our bank lets the store pick V, marks the waiting fill when V's eviction starts,
and drops it after the store's merge.

A stale fill and a store to its line
  The core may leave out its fetch with ownership after a store response when a fetch of
  the line was outstanding at the response and that fetch's fill arrived in E or M. That
  exemption assumes that such a fill closes the held line. A stale fill arrives in E and
  is dropped, so a store that made its line held again while the line's stale fill was
  in the bank would break it. Take ``WAYS`` = 4 and set 5 full, with A in M after a late
  response, so that the core has fetched A again with ownership and the L2 has read its
  old copy (fetch F2). A store to a new line C opens in set 5 and evicts A, and F2's
  first beat is taken during the eviction, so F2 is stale. A store to A follows the
  store to C. If it were decided before F2 was dropped, A would become held in a second
  held way of set 5, and the core could take its response while F2 was still
  outstanding. F2's fill would then arrive in E and be dropped as stale, the core would
  leave its fetch with ownership out, and A would stay held with no fetch on the way. Its
  record would never close unless a load miss happened to bring A in E, and four such
  lines would make every later store miss wait for ever.

  We keep the exemption and make the order a rule of the bank: a stale fill is dropped
  before any store to its line is decided. Our scheduler gives this with no logic of its
  own. A stale fill waits in the fill register only while the store whose eviction made
  it stale holds P1, and it is granted in the first idle cycle after that store's merge,
  because the next request in P1 carries none of the priorities of rule 1. The store to
  A is then decided after F2 is dropped, finds A absent and makes it held again. Its
  response rises after F2's last beat was taken, so no fetch of A is outstanding when the
  core takes it, and the core fetches A with ownership (F3). F3 carries A's evicted bytes
  by the L2's rule and closes A in M around the new store's bytes. Dropping the exemption
  instead would also work, but it costs an extra L2 round trip and a late fill for every
  store miss that races a load miss to the same line (the fill of the load's fetch closes
  the line, and the fetch with ownership that follows is dropped), and it would make the
  late fill of a closed line (R26) a routine event.

Swaps, write-backs and evictions
--------------------------------

Every swap and every write-back, whether for a store, a fill, write grouping off or load
bypass off, writes the row with the held bytes in it and every held way's tag as I, and
leaves the records alone. When a held line's own fill arrives, its swap reads the row
back with the stored bytes. For example, a store miss holds A in set 5 and a store to
set 9 follows. The swap writes set 5 (A's bytes, way tagged I) and reads set 9. A's fill
later swaps back to set 5, matches A's record and merges around the stored bytes.

A partial line never leaves the bank. Only M lines are evicted, and held ways are I and
never victims. The victim of a store that opens a record in a full set leaves by the
eviction port exactly like a fill's victim, and it counts in ``EVICTIONS``.

Resets with held lines
----------------------

``rst_n`` clears every record with the rest of the ``clk`` domain, and the held bytes
are lost like every M line, without an eviction. A store answered with ``st_miss`` = 1
before the reset is lost with them, as a store hit on an M line is in the base, and a
store still opening or waiting is dropped without a response. The core's fetch of a held
line may still bring its fill afterwards. Since no record matches, that fill is placed
as an ordinary line in ``fill_state``, with the L2's bytes. After the reset every way is
I whatever its tag bits hold, and a store that opens on such a way writes the line's tag
in state I, so no leftover tag bits can make the way hit.

``reg_rst_n`` alone leaves the records, the held bytes and any waiting store as they
are. The enables return to all on and reach the scheduler between two requests, as in
the base.

Enables
-------

Neither enable changes a record, and the bytes and outcomes that the core sees never
depend on them. With write grouping off, opening a record sets dirty, the store merges
in the next P1 cycle ahead of rule 2, and the row with the held way tagged I is then
written back before the next request, as is the row after every store to a held line
that changes a byte. With load bypass off, a load to the buffered set writes a dirty
buffer back and reads the arrays. The record compare in P1 applies to array loads in the
same way, so the load sees the same hit or miss and the same bytes as with bypass on.

One-cycle compare
-----------------

The four compares of the request with the records (26 tag bits and 6 set bits each) run
beside the tag copy compare and are no deeper. The store's way select becomes
``merge_way[w]`` = ``hit_EM[w]`` OR the OR over the records of ``match[i]`` AND
``held_way[i][w]``. For each way that is one AO222 (the tag copy hit and two records)
and one AO22 (the other two records) joined by an OR2, two levels from the compares,
which is as deep as the AND2 and AO21 of a single record. ``held_way`` is kept one-hot
in flops so that no decoder sits in that path, and the valid bits are not on it at all.
The request register's tag and set bits now drive four record compares beside the tag
copy's, which repair buffers like any other fanout.

The first placement of the final drop must confirm two P1 paths. At placement of place-4
the path from P1 to the byte clock gate enables had +218.8 ps, and the longest P1 path,
from ``request_chunk`` through the byte compare to ``p2_changed``, had +32.2 ps.
``merge_way`` joins that path only at its last gate (``merge_way & differs_way``), where
it arrives from the tag compare and not through the byte compare, so we expect no loss
there.

The second path is new. In the base a store's stay in P1 depends only on the 6-bit set
compare, the fill flags and dirty. In the final drop the decision to hold a store in P1
(open, wait or drain) also depends on the tag copy compare with its states, on
``req_be`` being nonzero, on the record compares and on the free-record and held-way
checks, and it drives the enables of the request and skid registers and the next
``req_ready``. If that path fails, a store that P1 cannot finish moves at the end of P1
into a one-entry retry register, and the request register is held in the next cycle by a
registered flag, so that the enables no longer wait for the tag compare. That costs
about 190 flops, about 70 um2, which the reserve holds.

Area
----

The core outside the macros is sized from the base scan netlist, 6,592.5 um2 of cells at
44%, which is about 14,983 um2 (the built core gives 14,989.6 um2). At 48% the same
outline takes about 7,192 um2, so the final drop has about 599 um2 of scan-netlist cells
to spend. We counted the additions by hand with ASAP7 RVT areas (SDFHx1 0.3645 um2,
ICGx1 0.262 um2, AND2 and AO21 0.087 um2, XNOR2, AO22 and the half adder 0.131 um2,
AO222 0.175 um2).

=============================================  =====  ==========
Addition                                       Flops  Area (um2)
=============================================  =====  ==========
four held-line records (101 flops each)        404    147.3
request compares, four of 32 XNOR2 and a tree         20.0
fill compares for rule 1, four                        20.0
chunk-full checks and load hits, four                 9.2
valid bit updates, four of 64 bits                    44.8
record load enables, one clock gate each              1.0
set compares for the held-way mask, four              3.6
held hit and one-hot way through P2 and P3     10     3.6
store-miss sequencing and record number        6      2.2
stale-fill compare and flag                    1      5.4
fill valid-bit select (64 bits, 4 to 1)               16.8
fill byte-enable mask (256 byte gates)                22.4
way selects, held-way mask, pseudo-LRU skip           10.0
``STORE_MISSES`` counter and its event flop    33     12.0
counter increment and read select                     8.4
select and buffer overhead (20%)                      65.3
total                                          454    about 392
=============================================  =====  ==========

The final drop therefore lands at about (6,592.5 + 392) / 14,983 = 46.6%, about 6% more
cells than the base and inside the specification's estimate of about 8%. That leaves
about 207 um2 for the error of a hand count and for the retry register of the P1 hold
path if placement needs it (47.1% with it). Keeping the held bytes in their rows is what
makes four records affordable. A separate one-line register with its own 512 data bits
would add about 400 um2 a line with its selects. We add no logic to reach a size. The
records and their compares, about 300 um2 with their share of the overhead, sit in the
center band beside the tag copy, and the first placement shows the band's local density.
Each slice gains eight valid-bit wires and 32 byte-enable gates (about 3 um2), so the
channels stay near 60% local density.

Tests
-----

The reference model gains the four records, the store table, the fill rules with the
pseudo-LRU order, the stale-fill rule and the core's fetch rule.

The messages model gains held lines and the core's fetch rule, with one set of two ways,
so at most one held way. The L2 reads a line's bytes when it takes a fetch and answers
later, it answers a fetch with ownership in E or M only, and it updates a fill it has
not yet offered when it takes an eviction of that line. Evictions may be in flight when
a fill is offered, a store that opens in the full set sends its victim, and the bank
drops a fill whose first beat it takes while an eviction of the same line is in flight.
The core takes store responses whatever the request port is doing. The check "fill for a
line the bank holds in M" stays, except for a fill that answers a fetch with ownership
issued after a store response with ``st_miss`` = 1. The data check then covers R26, and
the liveness check covers the waits for a record.

The pipeline model gains the records with one valid bit per chunk at two sets and two
ways. With ``WAYS`` - 1 = 1 held way a set it still holds two records in two sets, and
it covers store misses to tags 0 and 1 in both sets, the two-cycle open, the merge of
the held-line path, the wait when the store's set already has its held way, the
exceptions of scheduler rules 1 and 2, the victim skip and stale-fill drop, and stores
that hit the held way's number in the other set. The valid bits are written through the
record compare, as in the RTL, and the model asserts that a held way is I in the tag
copy while its record is open. A wait because all records are open while the store's own
set has room needs fewer records than sets, so the model is also run with one record.
Its data are one bit per chunk, so a chunk is either wholly stored or not, and partly
written chunks are left to the bench, as are the enables. Both models are written before
the final drop's RTL, and their results are recorded then.

The models found two faults in this section as it stood. The pipeline model deadlocked
when a store kept its swap priority while waiting for a record (R33), and with the
interface's stale window limited to beats taken during the eviction, the messages model
placed a late fill that was waiting when its line was picked (R34). The case of a stale
fill and a new held line of the same line (R35) needs two held ways in one set, which
neither model has, and was worked by hand. All three are fixed above. The pipeline model
lets a store with a priority of rule 1 pick ahead of a waiting fill, as the bank does,
and checks the stale rule in the wider form that the interface states and the bank's
fill control implements.

The bench runs these directed cases on the final drop, each against the reference model.

==========================================  =====  ==============================================
Case                                        Items  What it does
==========================================  =====  ==============================================
``held_line_closed_by_exclusive_fill``      R18    store miss writes bytes 0 to 3 of A, A's fill
                                                   in E, then fills that evict A, whose eviction
                                                   must carry the stored bytes
``held_line_shared_then_exclusive_fill``    R18    load miss and store miss to A, fill in S
                                                   (dropped, loads of the stored chunk hit, others
                                                   miss), then fill in E, then loads of every
                                                   chunk
``held_line_late_response``                 R18,   A closed while its store response waits behind
                                            R26    ``st_ready`` = 0, then a second fill of A in E,
                                                   which is dropped, and again with A evicted
                                                   between the second fetch and its fill, which
                                                   then carries the evicted bytes and is placed
``stale_fill_during_store_eviction``        R26    A closed in M after a late response, a store
                                                   opening in A's full set evicts A, the old fill
                                                   of A offered during that eviction is dropped,
                                                   and a load of A misses
``store_miss_full_set``                     R19    store miss to a full set whose victim V is in
                                                   M, a load of V in the next cycle (miss), V's
                                                   eviction, A's fill, loads of A and V
``held_line_across_swap``                   R20    held A in set 5, a store to set 9, then A's
                                                   fill and loads of A
``held_line_across_other_fill``             R20    held A while the fetch of B in another set is
                                                   outstanding, B's fill first, then A's fill
``held_lines_streaming``                    R23    stores to every chunk of four new lines in
                                                   four sets, 16 cycles apart, with loads between
                                                   them returning in cycle 5, then the four fills
                                                   in reverse order
``store_miss_waits_for_record``             R20,   four records open, a fifth store miss waits
                                            R23    with loads behind it while the bench takes the
                                                   four responses at once, a fill of the fifth
                                                   store's line in E meanwhile (it hits with
                                                   ``st_miss`` = 0), then fills in shuffled
                                                   order, all under a stall timeout
``held_ways_fill_set``                      R23    three held ways in set 5, a store miss to a
                                                   fourth line of set 5 waits, a fill of another
                                                   line takes the one free way, then the held
                                                   lines' fills
``held_way_skipped_by_fill``                R21,   fills into a set with a held way, with an
                                            R28    invalid way free and with the pseudo-LRU
                                                   order starting at a held way, and a fill into
                                                   another set whose way of the held way's number
                                                   is the only invalid one
``held_line_chunk_loads``                   R21,   loads of every chunk of a held line from the
                                            R24    buffer and from the arrays, before and after its
                                                   fill, and a store hit on the held way's number
                                                   in another set followed by a load of a
                                                   half-written held chunk (miss)
``held_way_stays_invalid``                  R25    a store that changes bytes 0 to 3 of A opens
                                                   on A's S way, then a load of chunk 1 (miss),
                                                   and the same after ``rst_n`` for a tag-0 line
                                                   opened in an invalid way
``store_to_shared_line_merged``             R21    store to an S line, loads of its other chunks,
                                                   then the fill with ownership
``store_miss_zero_enables``                 R21,   stores with ``req_be`` = 0 to a line not
                                            R29    present and to a held line, with and without
                                                   other held lines, then a fill whose victim
                                                   shows the touch
``held_line_touch``                         R29    set 5 with way 0 invalid, a store opens way 0,
                                                   a load hits way 2, and a fill of another line
                                                   must take way 1
``store_response_timing``                   R30    ``st_valid`` of each row of the store timing
                                                   table, uncontended, to the buffered set and to
                                                   another set, with S, E and M victims
``held_line_open_grouping_off``             R27    with write grouping off, a store opens a
                                                   record in an invalid way (answer in cycle 3),
                                                   then a load of the set from the arrays
``held_line_back_to_back``                  R32    a request every cycle behind an opening, a
                                                   waiting and a full-set store, with no request
                                                   lost, doubled or reordered
``murphi_swapped_store_waits_for_record``   R33    four held lines, A in set 0 and three in
                                                   other sets, the buffer on set 1, a store to a
                                                   new line C in set 0 swaps and a fill of A in S
                                                   is offered during the swap (dropped, A stays
                                                   held), the store waits, then fills in E of the
                                                   other three lines, after the first of which C
                                                   opens, all under a stall timeout, then loads
                                                   of A and C
``murphi_stale_fill_waiting_at_pick``       R34    set 0 full with A in M after a late response
                                                   and pseudo-LRU pointing at A, the buffer on
                                                   another set, a store to a new line C in set 0
                                                   swaps and A's late fill (old bytes, E) is
                                                   offered during the swap, at each cycle offset
                                                   in turn; the fill is never placed, A's
                                                   eviction if any carries the stored bytes, and
                                                   loads of A hit with them or miss
``stale_fill_before_store_to_its_line``     R35    set 5 full with A in M after a late response
                                                   and the second fetch's fill held back, a
                                                   store to C opens in set 5 and evicts A, the
                                                   held fill's beat 0 is offered during the
                                                   eviction and its beat 1 ten cycles later, a
                                                   store to bytes 0 to 3 of A right behind the
                                                   store to C answers only after that beat 1 is
                                                   taken, then the fetch with ownership brings
                                                   the evicted bytes and closes A in M, and loads
                                                   of every chunk and A's later eviction carry
                                                   both
``held_wait_own_fill`` (run)                R55    set 30 full, four held lines, a store to a
                                                   new line X of set 30 waits for a record, a
                                                   fill of a held line frees one, and X's fill
                                                   follows 0 to 14 cycles after its last beat,
                                                   with the victim in E and in M; the store
                                                   answers ``st_miss`` = 1 before X's fill is
                                                   placed, and X closes in M with the stored
                                                   bytes
``held_wait_fill_stream`` (run)             R55    the same wait, then eight fills of other lines
                                                   at those gaps; the store answers before the
                                                   first of them is placed, and the loads behind
                                                   it follow in order
``held_wait_stale_victim`` (run)            R34,   the same wait with the victim V in M after a
                                            R55    late response, and V's late fill offered at
                                                   those gaps; V's eviction carries the stored
                                                   bytes, and a late fill in the bank at the pick
                                                   or during the eviction is dropped
``store_slots``                             --     ``st_ready`` held low while stores to the
                                                   buffered set arrive every cycle: four are
                                                   taken on consecutive cycles and the fifth
                                                   waits; then twelve such stores with
                                                   ``st_ready`` low for one cycle among them,
                                                   taken one a cycle
``held_line_reset_core``                    R21    ``rst_n`` with held lines and with a store
                                                   waiting, then the lines' fills and a store to
                                                   one of them
``held_line_reset_reg``                     R21    ``reg_rst_n`` with held lines in mid-traffic
``held_line_enables``                       R21    each enable toggled with held lines and a dirty
                                                   buffer in mid-traffic
==========================================  =====  ==============================================

R22 and R31 are area findings, covered by the final drop's scan-netlist synthesis and
the floorplan check on the fixed outline. R32 is also covered by the timing of the final
drop's first placement at the slow corner. The workload run is unchanged. Its stores hit
lines in E or M or held lines, so it still accepts one request a cycle.

Store-miss merging disable (ECO 1)
==================================

Store-miss merging depends on the L2's side of the fill-merge rule (the last rule under
"Core and L2" in the interface document), which the L2 still has to approve. The ECO 1
revision adds ``CTRL[3]``, which turns merging off so that one silicon run can work either
way. It is laid out by the final drop's flow from a synthesis of its own sources (see
"Layout" below). The interface document gives the behaviour in
"Store-miss merging disable (ECO 1)".

Decision gating
---------------

With merging off, the scheduler answers every store that does not hit a line in E or M at
once, with ``st_miss`` = 1, no write and no touch. Two terms of the final drop's P1 decision
change while the copy of the bit, ``merge_off``, is 1. The store's compare with the held-line
records is masked, so a store never finds its held line, and the answer is forced::

    request_unmerged = merge_off & request_write
    request_match[i] = held_open[i] & ~request_unmerged & tag_equal[i] & set_equal[i]
    store_answer     = store_hit | request_held | ~request_enables | merge_off

With no record match, ``request_held`` and ``request_held_way`` are 0 for the store, so
``store_merge`` sets no valid bit and ``merge_way`` selects only a way that the store hits in E
or M. The pseudo-LRU touch goes with ``merge_way``, so a store that does not hit touches
nothing, as in the base revision. A store that is answered never opens a held line, so the
full-set pick and the wait for room drop out without further gating. Loads keep their
record compare, and held lines keep serving loads and closing with their fills.

The compares lie on the P1 path to the set buffer's byte clock-gate enables, which sets
the final drop's worst setup slack, so each takes one gate.

The bit is a disable and not an enable, so that ``CTRL`` still resets to 0x7 and software
that writes 0 to bit 3 keeps merging on (R37).

The copy on ``clk``
-------------------

``merge_off`` is a ``clk`` flop that loads ``CTRL[3]`` in every cycle except while a store is
between its decision to make its line held and its merge. That window starts with the pick
of a full-set victim or with the take of a free way, and ends in the cycle in which the
store is answered. It covers the ``STORE_TAKE`` and ``STORE_EVICT_WAIT`` steps and the
``opening`` flag::

    merge_hold = store_pick | ~request_done & (store_take | opening)

The flop loads whenever ``rst_n`` is low or ``merge_hold`` is 0. The hold only ever keeps a
0, because a store opens a held line only with merging on.

The released enables are applied only between requests with no fill open, and a store
waiting behind a fill could then be decided with the old value after software had seen
the write response (R36). The copy therefore also follows the bit during swaps and fills.
``reg_clk`` is ``clk`` divided by two with aligned edges, and the path from ``CTRL[3]`` to
the copy is timed as a synchronous path, so one flop is enough. A store accepted in the
cycle in which ``axi_bvalid`` rises reaches its decision in P1 one cycle later at the
earliest, when the copy has already loaded the new value.

Register block
--------------

The final drop's register block keeps only ``axi_wdata[2:0]`` in its write data holding
register, so the revision adds a fourth holding flop (R39) and the ``CTRL[3]`` flop, which
resets to 0 with ``reg_rst_n``. A read of ``CTRL`` returns the bit in position 3, and ``ID``
reads 0x4D4C0300 + ``WAYS``.

Layout
------

The revision runs the final drop's flow as a variant of its own, from a synthesis of its
sources, and keeps the final drop's outline, pins and pin order and the base revision's
macro placement and grid, so it is a drop-in for the final drop. The scripts of its first
layout, a netlist change on the final drop's routed database (release 1.1, R38), stay in
``flow/`` outside the build.

Tests
-----

The ECO revision's bench adds these runs and cases to the final drop's, each checked
against the interface document and the reference model.

=========================================  ================================================
Run or case                                Covers
=========================================  ================================================
random and workload with ``CTRL[3]`` = 1   every store outcome with merging off, a core
                                           that replays
switch in both directions in mid-traffic   held lines open across the switch, the write
                                           between the two beats of a fill with a store
                                           behind it (R36)
counter freeze by 0x3 then 0x7             merging stays on (R37)
W before AW                                the holding flop of bit 3 (R39)
``reg_rst_n`` alone, ``rst_n`` alone       with the bit at 1 in mid-traffic, and an access
                                           in the first cycle after each
register map                               ``ID`` and ``CTRL[3]`` read back
=========================================  ================================================

The Murphi models ``messages_eco1`` and ``pipeline_eco1`` run the bank and the core in
either setting with the switch, and the bit changing in any cycle while held lines are open
and fills are in flight.

Speed grade at 1,066 MHz
========================

The cluster's faster bin is locked to LPDDR5X at 8,533 MT/s, and one eighth of that rate
is 1,066.7 MHz. We close the bank again at that clock as a second speed grade of the ECO 1
revision, with configuration and limits ``makalu_l1d_1066`` and flow variant
``final_1066``. The grade is a new implementation from synthesis of the ECO 1 revision's
sources, not a change to a routed database. It keeps the released outline, pins, pin
order, macro placement and supply grid, so that the chip can take either grade in any of
its 32 sites. Function, registers, ports and the five-cycle load latency are those of the
ECO 1 revision, and the three 960 MHz revisions stay as released. At the new clock a load
hit returns in 4,688 ps, and one 16-byte load a cycle is 17.1 GB/s.

Clocks
------

==================  ========================  ==========================================
Clock               Period                    Notes
==================  ========================  ==========================================
``clk``             937.5 ps (1,066.7 MHz)    core clock, one eighth of the 8,533 MT/s
                                              LPDDR5X rate
``reg_clk``         1,875 ps (533.3 MHz)      divided by two outside the bank, rising
                                              edges aligned with every other ``clk``
                                              rising edge
both, in ``shift``  10 ns (100 MHz)           unchanged
==================  ========================  ==========================================

The grade's SDC sets the ``clk`` period to 937.5 ps and derives the ``reg_clk`` period
from it as twice that, as the released SDC does, so every crossing is still an ordinary
synchronous path. The uncertainties (31 ps setup, 8 ps hold), the 25 ps allowed between
the two clock ports and the derates (5%, and 10% on the macros) stay as released, because
jitter, skew and variation do not shrink with the period.

Port budgets
------------

The budgets outside the bank stay at the released figures: 420 ps on the request and
store response ports, 520 ps on the load return, 470 ps on the L2 ports, 1,040 ps on
AXI4-Lite and 200 ps on the resets. The neighbours' wires across the cluster are no
shorter in the faster bin, and no neighbour has given a figure for this bin. Budgets kept
as the same share of the cycle would look kinder to the bank, but they would give the
outside 42, 52, 47, 104 and 20 ps less (R53). The bank's side of each port path therefore
takes the whole cut in the period. The grade's limits and SDC carry the released budgets,
and the integration notes give them as the grade's.

For example, ``ld_ready`` to the return queue head keeps 937.5 - 31 - 520 = 386.5 ps
inside. The placement of the base RTL had +69.3 ps on that path at 960 MHz (place-4), so
the same placement would miss by about 35 ps at the new period.

Stage and reset budgets
-----------------------

A ``clk`` stage has 937.5 - 31 = 906.5 ps, which the table rounds down to 906 ps as the
released table does. That is 104 ps less than at 960 MHz, and each row below is its
released budget less 104 ps, except the paths that start and end on ``reg_clk``, which
lose 208 ps. ``rst_n`` also reaches ``reg_clk`` flops, because the register block zeroes
counter reads while it is low. That path carries the 56 ps of setup uncertainty between
the clocks, so it has 937.5 - 56 - 200 = 681.5 ps (R52). The silent-store detect is listed
first, because it set the ECO 1 revision's worst setup slack (R51). The third column
gives the slack at 960 MHz where a run records it for that path.

============  ============  ===========  ======================================================
960 MHz       1,066 MHz     Slack at     Path at SS
                            960 MHz
============  ============  ===========  ======================================================
1,010 ps      906 ps        +2.5 ps      P1 silent-store detect, request register through the
                            (eco1-2)     byte compare to ``p2_changed``
about 920 ps  about 816 ps               P1 compare, hit and merge selects to the buffer's
                                         byte clock-gate enables
about 905 ps  about 801 ps               P2 macro input register to macro
770 ps        666 ps                     P3 macro clock to output (218 ps, 240 ps derated) to
                                         the row read register
1,010 ps      906 ps                     P4 row read register, 16:1 select and gather across
                                         the long axis to the return queue
590 ps        486 ps                     request pin to request register (420 ps outside)
490 ps        386 ps                     ``ld_ready`` to the return queue head (520 ps outside)
490 ps        386 ps                     return register to east pin (520 ps outside)
540 ps        436 ps                     L2 ports, pin to register and register to pin
                                         (470 ps outside)
810 ps        706 ps                     ``rst_n`` to ``clk`` flops (200 ps in)
785 ps        681 ps        +1.5 ps      ``rst_n`` to ``reg_clk`` flops, 56 ps uncertainty
                            (signoff-3)  (200 ps in)
340 ps        236 ps                     ``rst_n`` through the gate to ``fill_ready``, pin to
                                         pin (200 ps in, 470 ps out)
390 ps        286 ps                     ``rst_n`` through the gate to ``req_ready``, pin to
                                         pin (200 ps in, 420 ps out)
812 ps        604 ps                     ``reg_rst_n`` through the gates to the AXI readies
                                         (200 ps in, 1,040 ps out)
1,012 ps      804 ps                     AXI4-Lite pin to ``reg_clk`` register and back
                                         (1,040 ps outside, 1,875 ps period)
============  ============  ===========  ======================================================

Both recorded figures were reached only by the last repair of their run. The
silent-store path met after 70 threshold swaps to SLVT in the ECO stage of eco1-2. The
reset path read +1.5 ps after the ECO stage of signoff-3 resized cells behind a 105-load
branch of the ``rst_n`` distribution. With 104 ps less, each would miss by about 102 ps. The grade's run records
give its placed and routed slack for each row.

Threshold voltages
------------------

The 960 MHz revisions met setup with mostly RVT logic, LVT flops and few SLVT cells
(place-4 placed 32.0% LVT, 64.1% RVT and 3.9% SLVT cells), and their last picoseconds came
from repair at each stage. The grade needs about 100 ps more on each long path, and the
cheapest source is the threshold voltage. Synthesis for the grade bars every RVT cell from
the logic, so that each cone maps to LVT or SLVT. An LVT cell is about 20% faster than its
RVT twin at SS and does not count towards the SLVT share. LVT stays the first flavour, so
flops, ties, taps and fillers are LVT as released. SLVT goes only to the worst cones,
through the released flow's threshold swaps, and the project's own count holds the share
under the specification's 32%. The RVT library stays loaded, because the clock gate
wrapper names the kit's RVT ICG cell (``ICGx1_ASAP7_75t_R``).

Faster cells cost hold at FF. Hold repair, the macros' 50 ps input hold and the delay
cells on the ``CTRL[3]`` crossing are therefore checked again on the grade.

Other levers
------------

After the threshold voltages the levers are, in order of cost:

1. A shorter clock tree. The 5% derates act on the clock paths too, so less insertion
   delay is less pessimism on every path.
2. Short branches of ``rst_n``. The ready gates and the counter read gating take the
   reset on branches of their own off the pin, instead of as loads on the distribution
   tree (R52).
3. The synthesis and repair settings of the grade's flow variant.
4. Placement of the P1 compare and merge-select cluster at the slices.
5. An RTL patch on the ECO 1 sources, ``eco/final_1066/rtl.patch``, only where a placed
   timing report names a path that the other levers cannot close. The patch keeps every
   cycle at the ports and registers, so the load latency and the one-cycle compare stay
   where they are.

Each idea is judged at placement and global route against the table above.

What the grade used
-------------------

Runs grade-1 to grade-5 took the levers in this order, and the run record grade-1 gives
the figures.

* RVT logic barred, and ABC mapping at the grade's period. The placed design met the
  period with placement parasitics, and the silent-store detect read +47 ps there.
* The ``reg_clk`` tree delayed to ``clk``'s insertion. The tree builder sizes each clock's
  tree alone, so the few ``reg_clk`` registers were clocked about 260 ps ahead of the
  ``clk`` registers at SS. ``rst_n`` counts from the ``clk`` mean, so its path into the
  counter reads lost those 260 ps and missed by 26.5 ps at global route, although its
  distribution is only two buffers deep. A chain of buffers ahead of the ``reg_clk`` tree
  brings its mean arrival to within 8 ps of ``clk``'s. The paths from the ``CTRL`` bits back
  to ``clk`` gain the same margin for hold. The short ``rst_n`` branches of lever 2
  were not needed.
* SLVT clock tree buffers, for less insertion delay and less derate.
* The late port registers on branches of their own. The load return registers at the east
  edge hang on leaves at the far end of long level-3 nets, and stood up to 55 ps after the
  ``clk`` mean at global route, over the 46.9 ps limit (5% of the period). Each leaf that
  clocks a port register more than 15 ps after the mean moves onto a new buffer driven from
  the net above.

No RTL patch was needed. At global route every family of the table met, the silent-store
detect by +4.0 ps and the P1 compare to the clock-gate enables by +2.6 ps. After the route
and the timing ECO, sign-off read +13.7 ps of setup at SS and +3.7 ps of hold at FF
(signoff-g1). It also found one 95-load net 30 ps over the slew limit, which global routing
had not shown. The grade, the final drop and the ECO 1 revision therefore run a slew repair
stage between the route and the timing ECO, which puts the farther half of such a net's
loads behind a second buffer and routes the bank again with placement frozen.

The flow leaves ``scan_en`` free so that hold repair also sees the shift paths, and with
it free the ``scan_in`` ports reach the scan-data pins with half a ``clk`` period left.
No mode has that path, since shift runs at 10 ns and sign-off's ``func`` mode holds
``scan_en`` at 0. At 960 MHz ``scan_in[7]`` missed by 8.9 ps and took 13 swaps to SLVT
(signoff-f1), and at the new period it would miss by about 61 ps. The grade's SDC
therefore cuts setup from the ``scan_in`` ports where ``scan_en`` is free, as it already
does from ``scan_en`` (R54).

What limits the grade
---------------------

The silent-store detect sets the grade. It runs from ``request_chunk`` through about 14
gate levels and 113 ps of wire to ``p2_changed`` (place-1, place-4), and it was the ECO 1
revision's worst setup path at SS (eco1-2). It is budgeted first, each lever is judged
first by what it gives this path, and it is the likeliest place for the RTL patch. The
reset into ``reg_clk`` comes next. Its fix is the short branch above, which takes the
distribution tree off the path. If a target resists three different, well-founded
attempts, it stays in sign-off's pending list with its best figure and cause, and the
grade is not released.

IR drop
-------

The macros' power for the IR analysis scales with the clock, to 4.45 mW a data macro and
0.67 mW a tag macro. The macros then draw 38.3 mW, about 55 mA at 0.7 V. The grid and the
3% limit on each rail stay as released.

Tests and sign-off
------------------

The grade runs the ECO 1 revision's bench, held in its released form, on its RTL and both
netlists. Its sign-off configuration holds pins, pin order and outline to the final
revision's routed database, and the DEF comparison holds its macro placement and grid to
the base revision's.

Verification
============

The specification and a Python reference model come before the RTL. Because the set
buffer's ordering is the bank's main job, two small Murphi models are checked at two sets
and two ways (``make model``, outside CI): the messages between core, bank and L2, and
the pipeline above cycle by cycle with its tables. Their counterexamples become directed
cases named ``murphi_*``. The self-checking testbench is written from the interface
document, and its workload run holds one load, or one store to the buffered set, every
cycle for at least 1,000 cycles.

The bench checks the outstanding limits from both sides. ``req_ready`` high with six loads
or four stores outstanding fails any run, and ``req_ready`` low during the workload run's
stream fails that run, which needs all six load slots. The directed case ``store_slots``,
which every revision runs, needs all four store slots. With ``st_ready`` held low, four
stores to the buffered set must be taken on four consecutive cycles while the fifth waits.
In a stream of twelve such stores, one cycle of ``st_ready`` low must leave ``req_ready``
high, so the stream is still taken one store a cycle.

The final drop's bench adds the directed cases listed in the final drop section. Among
them, ``held_line_across_other_fill`` covers the held-line records: a store miss to line
A merges and completes while the fetch of line B in another set is outstanding, B's fill
arrives first, and A's later fill must then merge around the stored bytes, with no
deadlock on the fill link.

=============================  =====================================  =========================
Figure (workload run)          Target                                 Unit
=============================  =====================================  =========================
``load_bytes_per_kcycle``      at least 16,000                        bytes per 1,000 cycles
``accepted_per_kcycle``        at least 1,000                         requests per 1,000 cycles
``load_latency_array``         at most 5                              cycles
``load_latency_buffer``        at most 5, equal to the array figure   cycles
=============================  =====================================  =========================

Measured results are kept in runs/ and the README.
