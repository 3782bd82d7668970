======================
Makalu-L1D interface
======================

The bank talks to the core over a request port, a store response port and a load return
port, to the L2 over a fill port and an eviction port, and to the cluster's register
master over AXI4-Lite. Every link is valid/ready. This document gives what is seen at
those pins, fully enough to check the bank from them alone. It covers the base revision
with ``WAYS`` = 4 (3 is allowed and changes only the identification word and the victim
rule), and its last section gives what the final drop changes.

A transfer takes place at a rising edge at which both valid and ready are high. A sender
keeps valid high and the payload steady until the transfer, and the bank does the same
on its own outputs, except that a reset of its domain drops them (see Resets). No ready
output depends on a valid input in the same cycle. The only paths from an input pin to
an output pin inside one cycle run from the reset pins to the ready outputs. Cycle 0 is
the cycle of the request transfer, and "cycle ``n``" counts ``clk`` cycles from it.

Ports
=====

================  =====  ===========  ===================  ===============================
Interface         Edge   Clock        Budget outside       Signals
================  =====  ===========  ===================  ===============================
clocks, resets    west                resets 200 ps in     ``clk``, ``rst_n``, ``reg_clk``,
                                                           ``reg_rst_n``
request           west   ``clk``      420 ps in and out    ``req_*``
store response    west   ``clk``      420 ps in and out    ``st_*``
load return       east   ``clk``      520 ps in and out    ``ld_*``
L2 fill           south  ``clk``      470 ps in and out    ``fill_*``
L2 eviction       south  ``clk``      470 ps in and out    ``evict_*``
registers         north  ``reg_clk``  1,040 ps in and out  ``axi_*``
scan              north  shift only   3 ns in and out      ``scan_*``
================  =====  ===========  ===================  ===============================

``clk`` runs at 960 MHz (1,041.6 ps). ``reg_clk`` runs at exactly twice that period,
with its rising edges aligned with every other ``clk`` rising edge. The 1,066 MHz grade
runs ``clk`` at 937.5 ps and ``reg_clk`` at 1,875 ps, with the same port budgets, and is
seen at its pins exactly as the ECO 1 revision, since it is built from the same sources
and runs the same testbench.

In the signal tables, "in" and "out" are seen from the bank.

=============  ===  =====  =====================================================
Signal         Dir  Width  Meaning
=============  ===  =====  =====================================================
``clk``        in   1      core clock
``rst_n``      in   1      core domain reset, active low, synchronous to ``clk``
``reg_clk``    in   1      register clock, ``clk`` divided by two
``reg_rst_n``  in   1      register block reset, active low, synchronous to
                           ``reg_clk``
``req_valid``  in   1      a request is offered
``req_ready``  out  1      the bank takes a request at this edge if valid
``req_write``  in   1      1 for a store, 0 for a load
``req_addr``   in   40     byte address, bits [3:0] ignored
``req_wdata``  in   128    store data, byte ``i`` on bits ``[8i+7:8i]``
``req_be``     in   16     store byte enables, bit ``i`` for byte ``i``
``st_valid``   out  1      a store response is offered
``st_miss``    out  1      1 if the store missed and changed nothing
``st_ready``   in   1      the core takes the store response
``ld_valid``   out  1      a load return is offered
``ld_miss``    out  1      1 if the load missed
``ld_data``    out  128    the chunk, byte ``i`` on bits ``[8i+7:8i]``
``ld_ready``   in   1      the core takes the load return
=============  ===  =====  =====================================================

=================  ===  =====  ====================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ====================================================
``fill_valid``     in   1      a fill beat is offered
``fill_ready``     out  1      the bank takes a fill beat at this edge if valid
``fill_addr``      in   32     line address bits [39:8] (tag and set)
``fill_state``     in   2      state of the line: S (2'b01), E (2'b10) or M (2'b11)
``fill_last``      in   1      0 on beat 0, 1 on beat 1
``fill_data``      in   256    32 bytes of the line
``evict_valid``    out  1      an eviction beat is offered
``evict_ready``    in   1      the L2 takes an eviction beat
``evict_addr``     out  32     line address bits [39:8] (tag and set)
``evict_last``     out  1      0 on beat 0, 1 on beat 1
``evict_data``     out  256    32 bytes of the line
=================  ===  =====  ====================================================

=================  ===  =====  ====================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ====================================================
``axi_awvalid``    in   1      write address offered
``axi_awready``    out  1      write address taken
``axi_awaddr``     in   12     byte address of the write
``axi_awprot``     in   3      ignored
``axi_wvalid``     in   1      write data offered
``axi_wready``     out  1      write data taken
``axi_wdata``      in   32     write data
``axi_wstrb``      in   4      byte strobes, bit ``i`` for ``axi_wdata[8i+7:8i]``
``axi_bvalid``     out  1      write response offered
``axi_bready``     in   1      write response taken
``axi_bresp``      out  2      OKAY (2'b00) or SLVERR (2'b10)
``axi_arvalid``    in   1      read address offered
``axi_arready``    out  1      read address taken
``axi_araddr``     in   12     byte address of the read
``axi_arprot``     in   3      ignored
``axi_rvalid``     out  1      read data offered
``axi_rready``     in   1      read data taken
``axi_rdata``      out  32     read data
``axi_rresp``      out  2      OKAY (2'b00) or SLVERR (2'b10)
``scan_en``        in   1      1 in shift mode, 0 in functional operation
``scan_in``        in   16     chain inputs, bit ``i`` for chain ``i``
``scan_out``       out  16     chain outputs, bit ``i`` for chain ``i``
=================  ===  =====  ====================================================

Address and data
================

A request addresses one 16-byte chunk. Bits [5:4] pick the chunk in the 64-byte line,
bits [13:8] the set and bits [39:14] the 26-bit tag. Bits [7:6] select the bank outside
and are ignored, and so are bits [3:0]. The L2 ports carry bits [39:8] only, and the
cluster adds the bank number.

A load returns the whole aligned chunk, and ignores ``req_be`` and ``req_wdata``. A store
writes byte ``i`` of the chunk from ``req_wdata[8i+7:8i]`` where ``req_be[i]`` is 1. A
store with ``req_be`` = 0 is legal. It hits or misses by the table below and changes no
byte, so a hit is a silent store. A fill or eviction beat
``b`` carries line bytes ``32b`` to ``32b+31``, with line byte ``32b+i`` on bits
``[8i+7:8i]``, so bits [127:0] hold chunk ``2b`` and bits [255:128] chunk ``2b+1``.

For example, a load of 0x0A_1234_5E98 returns chunk 1 of line 0x0A12345E, and byte 8 of
that chunk on ``ld_data[71:64]``. In beat 0 of a fill of that line the same byte is on
``fill_data[199:192]``.

Hits and misses
===============

Each line is in state I, S, E or M. A request looks up its set. A way hits when its
tag equals the request's tag and its state is not I.

==========  =============================  ==============================================
State       Load                           Store
==========  =============================  ==============================================
no match    ``ld_miss`` = 1                ``st_miss`` = 1, nothing changes
I           ``ld_miss`` = 1                ``st_miss`` = 1, nothing changes
S           hit, data returned             ``st_miss`` = 1, nothing changes
E           hit, data returned             hit, E becomes M if some enabled byte changed
M           hit, data returned             hit, stays M
==========  =============================  ==============================================

When ``ld_miss`` is 1, ``ld_data`` is undefined and must not be checked. After a store
miss the core fetches the line (a fill in E or M) and replays the store. A store hit that
changes no byte (a silent store) leaves the line's state as it was.

Flow control and latency
========================

The bank reserves a return slot for each load and a response slot for each store at
acceptance. A request is outstanding from its acceptance until its response transfer.
``req_ready`` is a registered signal ANDed with the ``rst_n`` pin, and it is low while
any of these holds:

* the skid register behind the request register is full
* tag initialization after ``rst_n`` has not finished
* six loads are outstanding
* four stores are outstanding

and high otherwise. ``req_ready`` does not depend on the type of the next request, so a
full return queue also holds off stores. ``ld_ready`` and ``st_ready`` held low therefore
lower ``req_ready`` and never stall work already accepted. Both responses keep acceptance
order among their own kind.

A request is uncontended when nothing delays it. No swap, write-back or fill is waiting
or in progress ahead of it, a load to the buffered set with load bypass off finds the
buffer clean, and no older response of its kind is still waiting in its queue.

=========================================  =============================================
Event                                      Cycle
=========================================  =============================================
load, uncontended, hit or miss, from the   ``ld_valid`` first high in cycle 5
arrays or the set buffer
store, uncontended, to the buffered set    ``st_valid`` first high in cycle 2
store to another set                       later, after the swap (the length is free)
=========================================  =============================================

The bank takes one request every cycle while the requests are loads, or stores to the
buffered set, and ``ld_ready`` and ``st_ready`` stay high.

Fill and eviction
=================

A line arrives as two fill beats, beat 0 (``fill_last`` = 0) and then beat 1
(``fill_last`` = 1), with any number of idle cycles between them. ``fill_addr`` and
``fill_state`` must be equal on both beats, and the bank takes them from beat 0.
``fill_ready`` is the ``rst_n`` pin ANDed
with a registered signal that is high when tag initialization has finished and the fill
register is empty. A taken beat with ``fill_last`` = 0 starts a line, and the next taken
beat is that line's beat 1. A taken beat with ``fill_last`` = 1 while no line is started
is dropped.

The bank places the line in its set by the first rule that applies:

1. A way whose tag equals the fill's tag and whose state is not I takes the fill in
   place, without an eviction (see "Fill of a line the bank holds" below).
2. Otherwise the lowest-numbered invalid way is used.
3. Otherwise the pseudo-LRU victim is replaced.

If the replaced way is in M, the bank sends it to the L2 as two eviction beats before it
merges the fill. ``evict_addr`` is the victim's tag and set. Beat 0 carries chunks 0 and
1, beat 1 chunks 2 and 3, and ``evict_valid`` stays high until each beat is taken. S and E
victims are dropped without a transfer. Only lines in M are ever sent. After the line is
placed it holds ``fill_state``.

Each set has three pseudo-LRU bits, all 0 after ``rst_n``. Bit 0 chooses the pair (0 for
ways 0 and 1, 1 for ways 2 and 3), bit 1 the way in the first pair (0 for way 0) and bit 2
the way in the second pair (0 for way 2). A touch of way ``w`` sets the bits on its path
to point away from ``w``:

===========  =======  =======  =======
Touched way  Bit 0    Bit 1    Bit 2
===========  =======  =======  =======
0            1        1        kept
1            1        0        kept
2            0        kept     1
3            0        kept     0
===========  =======  =======  =======

Load hits (from the arrays or the buffer), store hits (silent ones too) and completed
fills touch their way, in acceptance order. Misses touch nothing. With ``WAYS`` = 3 the
second pair holds way 2 only and bit 2 is ignored.

Where requests meet
===================

Stores and loads
  Requests take effect in acceptance order. A load returns the bytes of every store
  accepted before it that was answered with ``st_miss`` = 0, and of no store accepted
  after it. A store answered with ``st_miss`` = 1 changes nothing, so a load after a
  store to an S line returns the old bytes. Of two stores to one byte the younger wins.
  The same holds for a load that directly follows a store in the next cycle, and for
  loads served from the set buffer.

Store to another set
  The store waits while the bank writes the buffered set back (if it holds changed data)
  and reads the new set, and then merges. ``req_ready`` may fall meanwhile. The order
  above is unchanged, and loads of either set return the same bytes as without the
  buffer.

Fill against requests
  A request that was answered (its ``ld_valid`` or ``st_valid`` first high) before beat
  0 of a fill was taken is ordered before the fill. A request accepted after beat 1 was
  taken is ordered after it. Any other request, accepted before beat 0 was taken and not
  yet answered, or accepted while the line is being filled, may fall on either side, and
  the order among those is free. Each request sees the line either whole before the fill
  or whole after it, never a mix of the two beats.

Eviction backpressure
  The fill's beat 0 stays in the fill register, and ``fill_ready`` stays low, until the
  last eviction beat of its victim has been taken. No request is processed while a line
  is being filled, so ``req_ready`` falls once the skid register is full. The L2 must
  take eviction beats whatever the state of the fill port, or the bank and the L2 wait
  on each other.

Fill of a line the bank holds
  A fill whose tag is present in S replaces that way in place (an upgrade) and evicts
  nothing. A fill whose tag is present in E or M is taken, both beats, and dropped. The
  way keeps its bytes and its state, because a store may have changed the line after the
  L2 read its copy. In the base revision the core's and the L2's rules keep such a fill
  away. In the final drop it is the late response under "Core and L2", where a fill
  closes a held line in M while the store's response waits, and the fetch with ownership
  that follows brings the L2's older bytes, which the bank ignores. A dropped fill still
  counts as a fill and touches the way's pseudo-LRU bits.

Enables changed with a dirty buffer
  The data a load returns and the outcome of every store never depend on the enables.
  They change only the counters and the timing. With load bypass off, a load to the
  buffered set writes changed data back first and then reads the arrays. With write
  grouping off, changed data are written back as soon as no swap or fill is in progress,
  whether or not a request waits. The bank applies a new setting between two requests.
  A request accepted in or after the cycle in which ``axi_bvalid`` rises for the write,
  with no other request outstanding and no fill waiting or open, sees the new setting.
  Requests that overlap the write may see either.

Register accesses
  A read and a write of ``CTRL`` in flight together may be ordered either way. A counter
  read includes every event at least two ``clk`` cycles older than the edge that takes
  its address, and none younger. ``LOAD_HITS``, ``STORE_HITS``, ``SILENT_STORES`` and
  ``STORE_MISSES`` count a response when the bank queues it, before ``ld_ready`` or
  ``st_ready`` lets it leave. Once no request is outstanding and no fill or eviction is
  waiting or open for four ``clk`` cycles, a read returns the exact count. Where fills
  meet requests, ``WRITEBACKS`` and ``BUFFER_LOADS`` follow that free order.

Registers
=========

The register block runs on ``reg_clk``. An address is mapped only when it equals one of
the offsets below, so every other address, unaligned ones included, is unmapped.

========  =================  ======  ==============  =========================================
Offset    Name               Access  Reset           Contents
========  =================  ======  ==============  =========================================
0x000     ``ID``             RO      0x4D4C0104      0x4D4C0100 + ``WAYS`` (0x4D4C0103 for 3)
0x004     ``CTRL``           RW      0x00000007      [0] write grouping enable, [1] load bypass
                                                     enable, [2] counter enable, others 0
0x008     ``STATUS``         RO      0x00000000      [0] tag initialization done, 0 while
                                                     ``rst_n`` is low, others 0
0x100     ``LOADS``          RO      0               loads accepted
0x104     ``LOAD_HITS``      RO      0               loads answered with ``ld_miss`` = 0
0x108     ``BUFFER_LOADS``   RO      0               loads served from the set buffer, hit or miss
0x10C     ``STORES``         RO      0               stores accepted
0x110     ``STORE_HITS``     RO      0               stores answered with ``st_miss`` = 0
0x114     ``SILENT_STORES``  RO      0               store hits that changed no byte
0x118     ``WRITEBACKS``     RO      0               rows written from the buffer to the arrays
0x11C     ``FILLS``          RO      0               fills completed
0x120     ``EVICTIONS``      RO      0               lines sent, counted at the last beat
0x124     ``STALLS``         RO      0               cycles with ``req_valid`` = 1 and
                                                     ``req_ready`` = 0
========  =================  ======  ==============  =========================================

Counters are 32 bits, wrap, count on ``clk`` while ``CTRL[2]`` is 1, and are reset by
``rst_n`` only. A read of a counter or of ``STATUS`` whose address is taken while
``rst_n`` is low returns 0. Cycles of tag initialization with ``req_valid`` high count as
stalls.

``axi_awready`` and ``axi_wready`` are each high while that channel's holding register is
empty and no write response is pending. The address and the data can arrive in either
order or together. The write takes effect at the end of the first cycle in which both
are held, and ``axi_bvalid`` is high from the next cycle until ``axi_bready``. Only
``CTRL`` is writable, and ``axi_wstrb[0]`` enables its bits. A write to any other
address changes nothing and returns ``axi_bresp`` = SLVERR (2'b10). ``axi_arready`` is high
while no read response is pending, and ``axi_rvalid`` is high with the data from the
cycle after the address transfer until ``axi_rready``. A read of an unmapped address
returns 0 with ``axi_rresp`` = SLVERR. Every other response is OKAY (2'b00). All three
readies are ANDed with the ``reg_rst_n`` pin.

Resets
======

Each reset acts on its own domain, and the other domain keeps running. No ready output is
high in a cycle in which its domain's reset pin is low, so no transfer into the bank
completes at the edge that first samples a reset. Valid outputs are not gated and fall in
the cycle after that edge, so a response transfer at that edge completes normally.

======================  ============================================  ================================
Reset                   Dropped                                       Keeps running
======================  ============================================  ================================
``rst_n`` alone         every accepted request without a response,    the register block, ``CTRL``,
                        queued responses, the set buffer and every    AXI transfers
                        line (all ways become I), a fill beat held
                        or half a line taken, an eviction in flight,
                        counters and pseudo-LRU bits
``reg_rst_n`` alone     AXI transfers in flight (no response),        requests, fills, evictions,
                        ``CTRL`` (back to 0x7)                        counters
======================  ============================================  ================================

After ``rst_n`` the bank writes state I into every tag, one set a cycle, and holds
``req_ready`` and ``fill_ready`` low until it finishes, 65 cycles after ``rst_n`` rises.
A request or fill beat offered in the first cycle after ``rst_n`` rises waits for that
and is then taken normally, and ``STATUS[0]`` reads 1 from then on. Lines the bank held before the reset are gone, and no eviction is sent for them.

An eviction cut by ``rst_n`` is not resumed. If beat 0 was taken, beat 1 never follows,
and the next eviction starts with beat 0. On the fill port, a line whose beat 0 was taken
before the reset is lost. If the L2 then offers its beat 1, the bank takes and drops it.
A whole line offered after the reset is filled normally.

After ``reg_rst_n`` the enables are all on again and reach the bank between two
requests. AXI transfers offered in the first cycle after ``reg_rst_n`` rises are taken.

Scan
====

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain ``i`` shifts from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``clk`` flops and chain 15 holds
``reg_clk`` flops. While ``scan_en`` is 1 the macros are neither read nor written, and
every clock gate is open.

Final RTL drop
==============

The final drop keeps every port, width, budget and handshake of this document. A store
whose line is not in E or M is no longer refused. The bank keeps its bytes in a held
line and answers at once, and the line's later fill fills in the rest. Everything that
this section does not change holds for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Base revision
     - Final drop
   * - ``st_miss`` = 1
     - the store changed nothing, and the core fetches the line and replays the store
     - the store was performed, and the core must fetch the line with ownership. The
       store is never replayed.
   * - ``st_valid`` of a store whose line is not in E or M, uncontended, to the buffered
       set
     - cycle 2
     - cycle 2 or 3, or later (see the timing table below)
   * - fill of a held line
     - (no held lines)
     - in S taken and dropped, in E or M merged around the stored bytes, line ends in M
   * - ``ID`` (0x000)
     - 0x4D4C0104
     - 0x4D4C0204, that is 0x4D4C0200 + ``WAYS`` (0x4D4C0203 for 3)
   * - ``STATUS[1]`` (0x008)
     - 0
     - 1 while at least one held line is open
   * - ``STORE_MISSES`` (0x128)
     - unmapped, read returns 0 with SLVERR
     - stores answered with ``st_miss`` = 1

Held lines
----------

A store that finds its line neither in E nor in M, and that enables at least one byte,
makes its line a held line. A held line contains the bytes that stores have written
since it became held, and only those. It holds no coherence state until a fill in E or M
closes it, after which it is an ordinary line in M. The bank holds up to four held
lines, and at most ``WAYS`` - 1 of them in one set (three with four ways, two with
three). A line can become held when fewer than four lines are held and its set holds
fewer than ``WAYS`` - 1.

==========================  =======================================  ==========================================
Line state                  Load                                     Store
==========================  =======================================  ==========================================
not present                 ``ld_miss`` = 1                          line becomes held, bytes written,
                                                                     ``st_miss`` = 1
S                           hit, data returned                       S copy dropped without a transfer, line
                                                                     becomes held with only the store's bytes,
                                                                     ``st_miss`` = 1
held                        hit if all 16 bytes of the chunk were    bytes written, ``st_miss`` = 1
                            written while held, else ``ld_miss``
E                           hit, data returned                       hit, E becomes M if some byte changed
M                           hit, data returned                       hit, stays M
==========================  =======================================  ==========================================

A store whose line cannot become held waits in the bank, and every request accepted
after it waits behind it. It is decided again after each fill that completes, before the
next fill is placed. If that fill brought its own line in E or M, it hits and is
answered with ``st_miss`` = 0. If its line can then become held, it proceeds as in the
table, and otherwise it waits on. How long it waits is free. A waiting store never holds
back a fill, including a fill whose beat 0 was taken while the bank was moving to the
store's set, so every fill that the L2 offers is taken and placed or dropped while the
store waits.

A store with ``req_be`` = 0 to a line that is neither in E or M nor held changes
nothing, touches nothing, never waits, and is answered with ``st_miss`` = 1. A store
with ``req_be`` = 0 to a held line writes nothing, touches the held line's way and is
answered with ``st_miss`` = 1. After an S copy is dropped, loads of the line follow the
held line, so a chunk that stores did not fill returns ``ld_miss`` until the fill
arrives.

For example, after stores to bytes 0 to 15 and 16 to 19 of a line that was not present,
a load of chunk 0 returns the stored bytes, and loads of chunks 1 to 3 return
``ld_miss``.

A line that becomes held takes its way by these rules, in order: the way of its S copy,
else the lowest-numbered invalid way of its set that no held line holds, else the victim
of fill rule 5 below. A victim in M is sent as two eviction beats before the store is
answered, exactly as for a fill, and S and E victims are dropped without a transfer.

Store timing
------------

A request is uncontended as defined above, and in the final drop also when no store
ahead of it is making its line held or waiting for room to do so. Loads keep their
timing, and every load, of a held line too, hit or miss, returns in cycle 5 when
uncontended. A store to another set first waits for the swap, as in the base, and its
length is free.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event, store to the buffered set
     - ``st_valid`` first high
   * - hit, uncontended
     - cycle 2
   * - store to a held line, uncontended
     - cycle 2
   * - ``req_be`` = 0, line neither in E or M nor held, uncontended
     - cycle 2
   * - line becomes held in its S way or in an invalid way, uncontended, with either
       setting of the enables
     - cycle 3
   * - line becomes held in a full set, with a victim in any state
     - later (the length is free)
   * - line cannot become held yet
     - later (the length is free)

Fills
-----

The bank places a fill by the first rule that applies:

1. The fill's line is a held line. It goes to that line's way.
2. A way holds the line in S. It takes the fill in place.
3. A way holds the line in E or M. The fill is taken and dropped.
4. The lowest-numbered invalid way of the fill's set that no held line of that set
   holds.
5. The first way in the set's pseudo-LRU order that no held line of that set holds.

The pseudo-LRU order lists the ways as: the way that the bits give, the way that they
give with bit 0 inverted (the choice in the other pair), the other way of the first
way's pair, and the other way of the second way's pair. With ``WAYS`` = 3 the second
pair has only way 2, so the order has three ways. For example, bits 0, 1 and 2 equal to
0, 1 and 0 give the order 1, 2, 0, 3. A held line in another set never excludes a way,
so a fill of set 9 may take way 1 while way 1 of set 5 is held.

A fill of a held line in S is taken, both beats, and dropped, and the line stays held. A
fill of a held line in E or M writes every byte that no store wrote while the line was
held and keeps the stored ones, and the line then holds state M whatever ``fill_state``
says. A held line is never replaced and never sent on the eviction port. Both kinds of
fill of a held line count in ``FILLS`` and touch its way.

A fill is stale when it is in the bank during an eviction of its own line. A fill is in
the bank from the cycle in which its beat 0 is taken to the cycle in which its last beat
is taken. An eviction lasts, for this rule, from the cycle before ``evict_valid`` first
rises for its beat 0 to the cycle in which its last beat is taken. The rule therefore
covers a beat 0 taken during the eviction, and also a beat 0 taken earlier that is still
waiting in the bank when the line is picked as a victim. A stale fill is taken, both
beats, and dropped, counts in ``FILLS`` and touches nothing, and the line stays absent.
Such a fill can only be the late fill described under "Core and L2".

Pseudo-LRU touches keep acceptance order. Load hits on a held line and every store to a
held line touch its way as hits do, whatever the store's byte enables, and so does the
store that makes the line held. A store that waits touches nothing until it is decided,
and a stale fill touches nothing.

Core and L2
-----------

The core's miss tracking keeps the rules that the integration notes give (one
outstanding fetch per line, and a miss for a request accepted before the last beat of a
fill of its line was taken is replayed without a new fetch). A fetch is outstanding from
its issue until the bank takes the last beat of its fill. The final drop adds these
rules:

* After it takes a store response with ``st_miss`` = 1, the core issues a fetch with
  ownership (one that the L2 answers in E or M) for that line, as soon as no fetch of
  the line is outstanding. It may leave that fetch out only when a fetch of the line was
  outstanding when it took the response and the fill of that fetch arrived in E or M.
  Such a fill always closes the held line, because the bank never answers a store to a
  line while a stale fill of that line is in the bank (see "Stale fill and a store to its
  line" below).
* The core takes store responses without waiting for ``req_ready`` or for the bank to
  accept any request, and it issues that fetch without waiting for either. A store that
  cannot make its line held waits in the bank with ``req_ready`` low until a fill closes
  a held line, and that fill follows from the responses.
* The L2 answers every fetch without waiting for the bank's request port.
* A fill whose beat 0 the L2 offers after it has taken the last beat of an eviction of
  the same line carries the bytes of that eviction. An L2 that reads a line when it
  takes a fetch and answers later must update or hold back that fill when it takes an
  eviction of the line.

Under the first rule the core can fetch a line that the bank already holds in M, when a
fill of that line closed it while the store's response waited for ``st_ready``. In the
final drop this is the one case in which the L2 may fill a line that the bank holds in
M. The bank drops that fill if the line is still in E or M when it is placed, and it
drops it as stale if the fill is in the bank while the line is being evicted. If the line
was evicted before the L2 offered beat 0, the fill carries the evicted bytes by the last
rule and is placed as an ordinary line.

Where requests meet in the final drop
-------------------------------------

Stores and loads
  Every store is performed. A load returns the bytes of every store accepted before it
  and of none accepted after it, whether those stores were answered with ``st_miss`` = 0
  or 1, or it returns ``ld_miss``. Of two stores to one byte the younger wins. A load in
  the cycle after a store to a held line sees that store's bytes, and a chunk that the
  store completes hits.

Two stores to one new line
  The first makes the line held and the second writes into the held line. Both are
  answered with ``st_miss`` = 1, in acceptance order.

No room for another held line
  A store whose line cannot become held waits, and every request accepted after it waits
  behind it. Responses keep acceptance order. When a fill brings the store's own line in
  E or M, the store hits with ``st_miss`` = 0, and when a fill closes a held line, the
  store may go. After each fill it is decided again before the next fill is placed, as
  under "Held lines", and fills keep being taken and placed while it waits. For example,
  with four held lines, one of them (A) in set 0, a store to a new line of set 0 that
  arrives while the bank holds another set waits after the bank has moved to set 0, a
  fill of A in S offered meanwhile is taken and dropped, and the store makes its line
  held after the next fill that closes a held line.

Store and fill of one line
  A store that may fall on either side of a fill of its line by "Fill against requests"
  above keeps that freedom, except against a stale fill (below) and while it waits for
  room. A store that waits for room is decided again after each fill, before the next fill
  is placed, as under "Held lines". If the fill comes first, the store hits a line in E or
  M (``st_miss`` = 0) or makes a line in S held (``st_miss`` = 1). If the store comes
  first, a fill in E or M closes the held line and a fill in S is dropped. Either way the
  store's bytes are in the line, and every load accepted after the store sees them or
  returns ``ld_miss``.

Load and the fill of a held line
  By "Fill against requests" a load falls before or after the fill. Before it, the load
  sees the held line (a hit only on a chunk that stores completed), and after it the
  whole line in M. Both give the stored bytes where the load hits.

Store in a full set and the victim
  A load of the replaced line accepted after the store returns ``ld_miss``. A load
  accepted before it returns the replaced line's bytes as a hit. No fill is placed
  between the choice of the victim and the store's answer, and a fill of the victim's
  line that is in the bank during its eviction follows the stale rule above.

Eviction and a fill of one line
  A fill of a line that the bank is evicting is stale and dropped when it is in the bank
  during the eviction, as given under "Fills", whether its beat 0 was taken during the
  eviction or was already waiting when the line was picked. A fill whose beat 0 the L2
  offers after it took the eviction's last beat carries the evicted bytes, by the L2's
  rule under "Core and L2", and is placed normally.

Stale fill and a store to its line
  A stale fill is dropped before the bank decides any store to its line that it has not
  answered yet, whatever the order that "Fill against requests" would allow. Such a
  store finds the line absent and follows the table under "Held lines", and its
  ``st_valid`` first rises after the stale fill's last beat has been taken. The fetch that the stale fill answered is
  therefore no longer outstanding when the core takes the response, and the core
  fetches the line with ownership. For example, line A in M in a full set after a late
  response, with the second fetch's fill still at the L2, is evicted by a store to a new
  line C of that set, and the second fill's beat 0 is taken during the eviction. A store
  to A accepted right behind the store to C answers only after that fill's last beat,
  and the fill of the next fetch of A brings the evicted bytes and closes A in M around
  the new store's bytes.

Other fills in a set with held lines
  They never take a held way, by rules 4 and 5. Held lines of other sets do not matter.

Store responses and the request port
  ``st_valid`` rises whatever the state of ``req_valid`` and ``req_ready``, including
  while a store waits for room, and the core must take it without waiting for the
  request port.

Enables
  The enables change neither the held lines nor any outcome above, only counters and
  timing. A store that makes its line held answers in cycle 3 with write grouping off
  too, when uncontended.

Register changes
----------------

The registers of the final drop differ from the table in "Registers" only in these rows.
``STORE_MISSES`` follows the rules of the other counters, so a read under the quiet
condition of "Register accesses" gives ``STORES`` equal to ``STORE_HITS`` plus
``STORE_MISSES``, provided that ``CTRL[2]`` did not change while a store was outstanding. ``STATUS[1]`` is read over the same path as the counters and is exact
under the same condition.

========  =================  ======  ==============  =========================================
Offset    Name               Access  Reset           Contents
========  =================  ======  ==============  =========================================
0x000     ``ID``             RO      0x4D4C0204      0x4D4C0200 + ``WAYS`` (0x4D4C0203 for 3)
0x008     ``STATUS``         RO      0x00000000      [0] tag initialization done, [1] at least
                                                     one held line is open, both 0 while
                                                     ``rst_n`` is low, others 0
0x128     ``STORE_MISSES``   RO      0               stores answered with ``st_miss`` = 1
========  =================  ======  ==============  =========================================

Resets with held lines
----------------------

``rst_n`` alone also drops every held line with its bytes, and any store waiting for
room, without a response, in addition to what the table in "Resets" lists. A fill of
such a line that arrives later is placed as an ordinary line in ``fill_state``.
``reg_rst_n`` alone leaves the held lines and every store as they are.

Store-miss merging disable (ECO 1)
==================================

The ECO 1 revision is the final drop with one more control bit. ``CTRL[3]`` turns store-miss
merging off, so that the bank answers stores as the base revision does. It is meant for a
system whose L2 does not keep the last rule under "Core and L2" (a fill offered after an
eviction of its line carries the evicted bytes). With ``CTRL[3]`` = 0, which is its reset
value, the ECO 1 revision behaves exactly as the final drop. Ports, pins, widths, budgets
and every other register are those of the final drop.

Register changes
----------------

========  =================  ======  ==============  =========================================
Offset    Name               Access  Reset           Contents
========  =================  ======  ==============  =========================================
0x000     ``ID``             RO      0x4D4C0304      0x4D4C0300 + ``WAYS`` (0x4D4C0303 for 3)
0x004     ``CTRL``           RW      0x00000007      [0] write grouping enable, [1] load bypass
                                                     enable, [2] counter enable, [3] store-miss
                                                     merging disable, others 0
========  =================  ======  ==============  =========================================

``axi_wstrb[0]`` enables bit 3 with the other three. The final drop reads bits [31:3] of
``CTRL`` as 0, but it does not restrict what is written to them, so a driver ported to the
ECO 1 revision must write 0 to bits [31:4] and the intended value to bit 3, or write back
what it read. A driver that freezes the counters by writing 0x3 and then 0x7 keeps
merging on. The enables in bits [2:0] still change only counters and timing, while bit 3
changes outcomes.

Stores with merging off
-----------------------

With merging off, every store that does not hit a line in E or M is answered as in the base
revision. It gets ``st_miss`` = 1, changes nothing and touches nothing, and the core fetches
the line and replays the store. This covers a store to a line that is absent, in S or held,
with any byte enables. No line becomes held and no store waits for room.

==========================  =======================================  ==========================================
Line state                  Load                                     Store with ``CTRL[3]`` = 1
==========================  =======================================  ==========================================
not present                 ``ld_miss`` = 1                          nothing changes, ``st_miss`` = 1
S                           hit, data returned                       nothing changes, the S copy stays,
                                                                     ``st_miss`` = 1
held                        hit if all 16 bytes of the chunk were    nothing changes, ``st_miss`` = 1
                            written while held, else ``ld_miss``
E                           hit, data returned                       hit, E becomes M if some byte changed
M                           hit, data returned                       hit, stays M
==========================  =======================================  ==========================================

Held lines that are open when merging is turned off keep their bytes. Loads of them, their
fills and the fill rules work as in the final drop, so each closes with its own fill in E
or M and no byte that a store was told it wrote is lost. Every store with ``st_miss`` = 1
counts in ``STORE_MISSES``, in both settings.

A store answered this way has the base revision's timing. Uncontended to the buffered set,
``st_valid`` first rises in cycle 2, also for a line in S or held.

Of the items under "Where requests meet in the final drop", these hold with merging off as
well: "Load and the fill of a held line", "Eviction and a fill of one line", and "Stale fill
and a store to its line" for a store that made its line held before the switch. The others
speak of stores that are performed on a miss, and with merging off the base revision's
items under "Where requests meet" take their place. A load returns the bytes of every older
store that completed without ``st_miss``, and of every older store performed with merging on.

When a new value takes effect
-----------------------------

The bank keeps a copy of ``CTRL[3]`` on ``clk`` and decides every store with that copy. The
copy follows ``CTRL[3]`` in every cycle, during swaps, fills and tag initialization too.
It is held only while one store is between its decision to make its line held and its
merge into that line, so that store is performed with the value that it was decided
under. Every store accepted in or after the cycle in which ``axi_bvalid`` rises for the
write of ``CTRL`` is decided with the new value.

A store accepted before that cycle can be decided with either value. These cases follow
from that rule:

* A store answered before ``axi_bvalid`` rises was decided with the old value.
* A store that has begun to make its line held when merging is turned off is still
  performed, and answered with ``st_miss`` = 1. A core that has already switched to replay
  performs it a second time.
* A store waiting for room when merging is turned off is decided again with the new
  value, and is then answered with ``st_miss`` = 1 without a change.
* A store waiting behind a fill when the value changes is decided after the fill with
  the new value.

The core cannot tell from a response which value a store was decided with. Software
therefore writes ``CTRL[3]`` only while no store is outstanding, that is, after the core has
taken the response of every store that the bank accepted, and switches the core's own
handling of ``st_miss`` = 1 (replay, or fetch with ownership) at the same time. Each
response keeps the handling under which the core took it: a fetch with ownership or a
replay that is owed for a response taken before the switch is still made after it. The
integration notes give the sequence.

Resets
------

``reg_rst_n`` alone returns ``CTRL[3]`` to 0. Every store accepted in or after the ``clk`` cycle
that begins at the ``reg_clk`` edge that first samples ``reg_rst_n`` low is decided with 0,
and an earlier store that has not been decided may be decided with either value. A core
still in replay mode then replays stores that the bank has already performed, so such a
store is performed twice and none is lost. Software must write ``CTRL[3]`` again, or switch
the core, after such a reset.

``rst_n`` alone leaves ``CTRL[3]`` as it was. The bank's copy follows it during tag
initialization, so the first store after the reset is decided with the value in
``CTRL``.
