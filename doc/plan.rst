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

Second fill of a held line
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
east edge. The tag macros are placed R0 in a column, abutting one another, with their
pins to the west towards the compare. The column is 24 um tall and abuts the north row
under the backs of slices 5 and 6, so its gap to the south row is the band height less
24 um, which must be at least 18 um. The fill and eviction registers sit along the
band's south side and in the south channel mouths, and the register block on the band's
north side beside the tag column.

Pins are placed by interface on their own edge, in slice order, nearest the logic they
serve: requests and store responses, clocks and resets on the west edge, the load
return on the east edge, the L2 ports on the south edge, and AXI4-Lite and scan on the
north edge. West and east pins use M4 and M6, and north and south pins M5 and M7. The
macros block M1 to M4 only, so north and south pins may lie over them, and west and
east pins on M4 stay within the band's height.

Power grid
==========

The grid has M1 and M2 rails under the standard-cell rows, vertical M5 and horizontal
M6 straps, and vertical M7 straps, which are the block's supply pins. The macros'
supply pins are M4 stripes reached by the M5 straps over them. The chip's M8 and M9 grid
feeds the M7 straps where they cross, and static IR drop is analysed from those
crossing points. Signals route on M2 to M7.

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

The final drop adds about 8% logic in the same outline, which lands at 44% x 1.08, near
48%. The core size itself is recorded in the README and the runs.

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

The final drop adds store-miss merging: a store that misses is written into the buffer
with per-byte valid bits and completes at once, and the later fill writes only the bytes
the stores left invalid. It keeps the ports, outline, pins, macro placement and power
grid of the base revision, so the base floorplan keeps room for about 8% more logic.
``st_miss`` keeps its port with the meaning each revision's interface document gives.
The change goes through the same design review before its RTL is written.

The final drop must also hold a partial line while another fill needs the buffer. Take
a store to line A that misses, merges with a few valid bytes and completes, while the
core's fetch of line B in another set is outstanding. If B's fill arrives first, writing
the buffer back would lose A's valid bits, because the arrays have no place for them,
and making B wait would block the only fill link while A's fill waits behind it. The
final drop therefore adds a one-line side register (64 bytes, 64 valid bits, tag and
set, about 600 flops) that takes the partial line when another fill needs the buffer,
one line at a time. A store to the saved line waits until A's fill has merged the side
register back. The base floorplan reserves its area: at 44% utilization the channels
take the 8% of added logic and about 2% more for the side register, near the 48% aimed
at for the final drop. The case is listed in the test plan of the design review
document, and its test belongs to the final drop's bench.

Verification
============

The specification and a Python reference model come before the RTL. Because the set
buffer's ordering is the bank's main job, two small Murphi models are checked at two sets
and two ways (``make model``, outside CI): the messages between core, bank and L2, and
the pipeline above cycle by cycle with its tables. Their counterexamples become directed
cases named ``murphi_*``. The self-checking testbench is written from the interface
document, and its workload run holds one load, or one store to the buffered set, every
cycle for at least 1,000 cycles.

The final drop's bench adds a case for its side register: a store miss to line A merges
and completes while the fetch of line B in another set is outstanding, B's fill arrives
first, and A's later fill must then merge around the stored bytes, with no deadlock on
the fill link.

=============================  =====================================  =========================
Figure (workload run)          Target                                 Unit
=============================  =====================================  =========================
``load_bytes_per_kcycle``      at least 16,000                        bytes per 1,000 cycles
``accepted_per_kcycle``        at least 1,000                         requests per 1,000 cycles
``load_latency_array``         at most 5                              cycles
``load_latency_buffer``        at most 5, equal to the array figure   cycles
=============================  =====================================  =========================

Measured results are kept in runs/ and the README.
