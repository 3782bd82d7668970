===============
Design review
===============

The plan was reviewed before design work in three independent passes, each from the
requirements and the plan alone: ordinary traffic, limits with errors and mode changes,
and the budgets. A second reading of the plan later added R13 to R17. R18 to R22 come
from a review of the plan's short final-drop section, from the requirements and the plan
alone. A second review of the detailed final-drop plan, from the requirements and the
plan alone, worked concrete cases through it and gave R23 to R32. The Murphi models of
the final drop then found R33 and R34, and R35 was found by working a case by hand that
needs more held ways in a set than the models have. R36 to R39 come from a review of the
plan's section on the store-miss merging disable (ECO 1), and R40 to R50 from a second
review of the changed interface document, plan and integration notes, from the
requirements and the documents alone, which worked cases through the switch, the resets,
a stale fill, S copies and stores with no byte enabled. R51 to R54 come from a review of
the plan's section on the 1,066 MHz speed grade, from the requirements, the plan and the
released documents and run records, which recomputed the budgets at the new period. R55
is a fault of the released final drop's scheduler against the interface's rule for a
store that waits for room, and its fix changed those of R33 and R34. Each review pass
also recomputed the plan's budgets. The table keeps every fault shown with a failing
case. The plan, the interface document and the integration notes carry the fixes, and
the tests are bench runs (``+test=``) and the directed cases that the bench announces
with ``CASE``. The final drop's cases run on its own bench once its RTL exists.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 26 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store to set 9 reaches P1 before the dirty update of a changing store to
       buffered set 5 lands, so set 9 is read over the buffer. A fill fails the same way.
     - serious
     - Write back when dirty is set or the store in P2 changed a byte.
     - ``directed``: ``writeback_after_changing_store``, ``writeback_before_fill``
   * - R2
     - Buffer-served loads in successive cycles share one snapshot register, and the
       older one returns the younger one's bytes.
     - serious
     - Snapshot at the end of P2, held in a second register through P3.
     - ``directed``: ``back_to_back_buffer_loads``
   * - R3
     - A 34-bit eviction address lacks the bank bits, so three banks in four send a
       wrong address.
     - serious
     - L2 ports carry bits [39:8], and the cluster adds the bank.
     - ``directed``: ``eviction_address``, and every eviction in every run
   * - R4
     - A ready high in the cycle in which its reset is first sampled completes a
       transfer at the resetting edge, which is dropped with no response.
     - serious
     - Readies gated by their own reset pin, with a 200 ps reset input budget.
     - ``reset_core``, ``reset_reg``: transfers in the reset cycle and the next
   * - R5
     - Load bypass turned off with a dirty buffer lets a load read stale arrays, and
       waiting for a store or fill to write back can deadlock.
     - serious
     - Bypass off writes a dirty buffer back before the load, grouping off writes back
       every change, enables change between requests.
     - ``enables``: each enable toggled with a dirty buffer in mid-traffic
   * - R6
     - A store to the still-valid victim hits in a gap between two fill beats and is
       overwritten by beat 1.
     - serious
     - Victim invalid when picked, new tag after the last beat, no request processed
       while a fill is open.
     - ``directed``: ``victim_during_fill_gap``
   * - R7
     - After ``rst_n`` between fill beats, beat 1 is taken as a new line. A cut
       eviction leaves half a line in the L2.
     - serious
     - A last beat with no fill open is dropped. The cut eviction and the L2's side
       are specified.
     - ``reset_core``: ``reset_between_fill_beats``, ``reset_between_eviction_beats``
   * - R8
     - The ordering rule counted stores answered with ``st_miss``, which called a
       correct load after a store to an S line wrong.
     - serious
     - Only stores answered without ``st_miss`` count.
     - ``directed``: ``store_to_shared_line``
   * - R9
     - A silent store to an E line moved it to M, and the clean line was evicted.
     - minor
     - E becomes M only when a byte changes.
     - ``directed``: ``silent_store_on_exclusive``
   * - R10
     - Periods of 1.0416 and 2.0833 ns leave a 0.1 ps setup window on every crossing.
     - serious
     - ``reg_clk`` derived in the SDC as twice the ``clk`` period.
     - ``signoff run`` timing in ``func``, and the SDC's clock ratio
   * - R11
     - Sizing before the scan swap misses about 10% of cell area, so the revisions land
       near 48% and 52%.
     - serious
     - Utilization measured on the scan netlist, for both revisions.
     - the floorplan check in CI
   * - R12
     - Stage budgets left out the P1 clock gate's offsets and the P2 macro clock advance.
     - minor
     - P1 about 920 ps, P2 about 905 ps.
     - placed timing at the slow corner with clock gates
   * - R13
     - A fill to set A is granted while the buffer holds dirty set B. If only requests
       to A were held, a store to B would merge and then be lost when row A is loaded,
       and a store to set C between the beats would swap the buffer under the fill.
     - serious
     - No request is processed from the grant until the fill's tag is in the tag copy
       (the design already held every request, not only those to the fill's set).
     - ``directed``: ``fill_holds_other_sets``
   * - R14
     - A store changes line X (E) and a store to another set follows in the next cycle.
       The write-back took X's old state E, so X was later dropped as a clean victim.
     - serious
     - The store in P2 counts as M wherever the tag copy is read for a write-back or a
       victim (the design already did so).
     - ``directed``: ``change_before_writeback``, ``change_before_fill_victim``
   * - R15
     - The core fetches X twice (load miss and store miss). After the first fill in E a
       store turns X into M, and the second fill replaced X in place with the L2's older
       bytes.
     - serious
     - A fill of a line held in E or M is taken and dropped. A line in S is still
       replaced in place.
     - ``directed``: ``second_fill_of_held_line``
   * - R16
     - Final drop: a fill of another set needs the buffer while it holds a partial line
       from a store miss. Writing it back loses the valid bits, and waiting deadlocks the
       fill link.
     - serious
     - A one-line side register in the final drop, its area reserved in the base
       floorplan. Not built in the base revision. Replaced by the held-line record (R20,
       R22).
     - ``directed`` in the final drop: ``held_line_across_other_fill``
   * - R17
     - ``clk`` and ``reg_clk`` come through separate distribution, so 20 ps of skew
       between the ports breaks hold on counter reads that closed at 8 ps of
       uncertainty, and chip timing with the bank's Liberty view never sees it.
     - serious
     - At most 25 ps of skew between the ports, stated in the integration notes, and
       added to the uncertainty of every path between the two clocks.
     - ``signoff run`` timing in ``func`` with the SDC's cross-clock uncertainty
   * - R18
     - Final drop: a filled partial line took ``fill_state``. A store miss writes bytes 0
       to 3 of A, A's fill arrives in E and closes A in E, and A is later dropped as a
       clean victim with the store in it. A load miss and a store miss to A both fetch it,
       an S fill closes A without the store's bytes marked, and a later E fill replaces
       A in place.
     - serious
     - A fill that closes the held line sets M whatever ``fill_state`` says. A fill of the
       held line in S is taken and dropped. The core must fetch with ownership after every
       answer with ``st_miss`` = 1, by a rule that may fetch a closed line again, whose
       fill the bank then drops.
     - ``directed``: ``held_line_closed_by_exclusive_fill``,
       ``held_line_shared_then_exclusive_fill``, ``held_line_late_response``; messages
       model with S, E and M fills and the fetch rule
   * - R19
     - Final drop: a store miss in a full set had no way. It merged into the pseudo-LRU
       way while that way's old line (in M) still stood, so a load of the old line in the
       next cycle returned the new bytes, and A's fill later took another way.
     - serious
     - The store takes its way by the fill placement rules after the drain, marks it I,
       sends an M victim first, records the held way, and merges in a later cycle. Such a
       store answers later than cycle 2, and no fill is granted between its way and its
       merge.
     - ``directed``: ``store_miss_full_set``; pipeline model with store misses
   * - R20
     - Final drop: only fills moved the partial line aside. A store to set 9 after a
       store miss to A in set 5 wrote set 5 back without A's valid bits, and A's fill then
       overwrote the store. With one side register a second store miss left two partial
       lines, and the fills of both queued behind a third on the one fill link.
     - serious
     - At most one held line. Its bytes stay in the row under the held way, and its record
       stays put through every swap. A store that would hold a second line waits in P1
       until the first is closed, which cannot deadlock because fills go first and the
       core must fetch without waiting for acceptance. Widened to four records by R23.
     - ``directed``: ``held_line_across_swap``, ``store_miss_waits_for_record`` (with a
       stall timeout), ``held_line_across_other_fill``; pipeline model with the records
   * - R21
     - Final drop: the partial line's way had no state that placement and loads handle.
       As I it went to another fill, as E or M its own fill was dropped, and as S a load
       of a part-written chunk hit and returned stale bytes.
     - serious
     - The held-line record (flag, tag, set, way, 64 valid bits). The victim rules skip
       the held way, the line's own fill matches the record before the in-place rules, a
       load hits only when its whole chunk is valid, and write-backs carry the held way as
       I.
     - ``directed``: ``held_way_skipped_by_fill``, ``held_line_chunk_loads``,
       ``store_to_shared_line_merged``, ``store_miss_zero_enables``,
       ``held_line_reset_core``, ``held_line_reset_reg``, ``held_line_enables``
   * - R22
     - Final drop: the side register was undercounted. About 600 scan flops with their
       selects take about 400 um2, which lands the final drop near 50%, not 48%.
     - moderate
     - The side register is dropped. Only the record (101 flops) is added, and the
       count in the plan comes to about 129 um2, about 44.9%. Recounted for four records
       by R23 and R31.
     - final-drop scan-netlist synthesis and the floorplan check in CI on the fixed
       outline
   * - R23
     - Final drop: with one held line, a second store miss waits a whole L2 round trip
       and every later request waits behind it. In a 512-byte memset the store to the
       second line of bank 0 waits for the first line's fill, and a load hit behind it
       returns about one round trip late instead of in cycle 5, later than in the base.
       The specification's "completes at once" fails, and the area lands at 44.9%
       against the planned 48%.
     - serious
     - Four held-line records, at most ``WAYS`` - 1 held ways a set. A store waits only
       when all four are open or its set has no room, and is decided again after each
       fill. Victims are the first non-held way in pseudo-LRU order. Area recounted at
       about 392 um2, 46.6%.
     - ``directed``: ``held_lines_streaming``, ``store_miss_waits_for_record``,
       ``held_ways_fill_set``; pipeline model with two records, and with one
   * - R24
     - Final drop: valid bits set from ``merge_way`` also fire on an E or M hit on the
       held way's number in another set. A held in way 1 of set 5, a full-chunk store to
       C in way 1 of set 9 in E, then a load of A's chunk 1 hits and returns stale
       bytes.
     - moderate
     - The set term of each valid bit is the record match with the chunk and byte
       enable, never ``merge_way``.
     - ``directed``: ``held_line_chunk_loads``; pipeline model with store hits in the
       other set
   * - R25
     - Final drop: E to M keyed to the merged way turns the I-tagged held way into M. A
       store that opens on A's S way and changes bytes makes A M, and a load of an
       unwritten chunk hits with S bytes. A tag-0 line opened after ``rst_n`` fails the
       same way.
     - moderate
     - E to M only from the registered tag-copy hit in E, so a held way stays I while
       its record is open.
     - ``directed``: ``held_way_stays_invalid``; assertion in the pipeline model
   * - R26
     - Final drop: a late response makes the core fetch a line already closed in M. If
       the bank evicts the line before that fetch's fill arrives, the fill carries the
       L2's older copy, is placed in E, and a load returns the bytes from before the
       store. The fix first proposed, a fill offered after the eviction carries its
       bytes, misses one case. A store that opens in the line's full set evicts it
       while the fill register is empty, so an old fill offered then is taken during
       the eviction and placed after the store's merge.
     - moderate
     - The L2 must give the evicted bytes to a fill offered after it took the eviction's
       last beat. The bank drops a fill whose first beat is taken while an eviction of
       the same line is in flight.
     - ``directed``: ``held_line_late_response``, ``stale_fill_during_store_eviction``;
       messages model with the L2 answering fetches late and evictions in flight
   * - R27
     - Final drop: with write grouping off, the opening store's own dirty flag makes
       rule 2 write the buffer back before the store merges, so it answers in cycle 4 or
       5 where the interface gives cycle 3.
     - minor
     - A store that has taken its way merges ahead of rules 1 and 2, and the row is
       written back after it.
     - ``directed``: ``held_line_open_grouping_off``
   * - R28
     - Final drop: the victim rules said "the held way" without the set. A held in way 1
       of set 5 and set 9 with only way 1 invalid: a literal reading skips way 1 in set
       9 and evicts a valid line.
     - minor
     - Both documents skip only ways held in the fill's own set.
     - ``directed``: ``held_way_skipped_by_fill``
   * - R29
     - Final drop: whether the opening store, and a ``req_be`` = 0 store to the held
       line, touch the pseudo-LRU bits was open. Set 5 with way 0 invalid, a store opens
       way 0, a load hits way 2, and the next fill takes way 1 or way 3 depending on it.
     - minor
     - Every store to a held line touches its way when it merges, the opening store and
       ``req_be`` = 0 included. A ``req_be`` = 0 store to a line not held touches
       nothing.
     - ``directed``: ``held_line_touch``, ``store_miss_zero_enables``
   * - R30
     - Final drop: the store timing table dropped "to the buffered set", its ``req_be``
       = 0 row said "never waits" though such a store to another set swaps, and a full
       set with a clean victim had no figure.
     - minor
     - Table restated for stores to the buffered set, with the full set and the wait for
       room both free in length.
     - ``directed``: ``store_response_timing``
   * - R31
     - Final drop: the area table left out the fill's compare with the record, the
       record's load enable, and the one-hot width of the carried way (10 flops, not 6).
     - minor
     - Added, and the table recounted for four records.
     - final-drop scan-netlist synthesis and the floorplan check in CI on the fixed
       outline
   * - R32
     - Final drop: the decision to hold a store in P1 now passes the tag-copy compare,
       the record compares and the room checks before it reaches the request and skid
       register enables and the next ``req_ready``, and the plan did not list that path.
     - minor
     - Listed for the first placement, with a one-entry retry register (about 70 um2) as
       the fallback.
     - timing of the final drop's first placement at the slow corner; ``directed``:
       ``held_line_back_to_back``
   * - R33
     - Final drop, found by the pipeline model (two records, 24 cycles): a store that keeps
       its swap priority while it waits deadlocks the fill link. A held in set 0 and B in
       set 1, the buffer on set 1, a store to C in set 0 swaps, and a fill of A in S is
       taken during the swap. The store cannot open and waits, its priority holds off the
       fill of A, and the fills that would close a record queue behind it.
     - serious
     - The swap priority, like the priority after a completed fill, holds until the store
       is decided to wait for a record or for room in its set. It then loses it, and a
       waiting fill is granted next.
     - ``directed``: ``murphi_swapped_store_waits_for_record`` (with a stall timeout);
       pipeline model
   * - R34
     - Final drop, found by the pipeline model (27 cycles) and the messages model (35
       steps): the interface's stale window, counted from the take of beat 0, misses a
       late fill already waiting when its line is picked. A in M beside an E line in set
       0, a store to C swaps to set 0, A's late fill is taken during the swap, and the
       store picks A ahead of it. The fill is placed in E after the store and A's stored
       bytes are lost.
     - moderate
     - A fill is stale when it is in the bank at any time during an eviction of its line,
       including when it waits at the pick. The bank marks a first beat that waits in the
       fill register when an eviction starts, as well as one taken during the eviction.
     - ``directed``: ``murphi_stale_fill_waiting_at_pick``; messages model
   * - R35
     - Final drop, found by working a case by hand (two held ways in one set): A in M
       after a late response is evicted by a store to C in its full set, and the second
       fetch's fill is stale. If a store to A were decided before that fill is dropped, A
       would be held again, the core could take the response while the fetch is still
       outstanding, the fill would come in E and be dropped, and the core's exemption
       would leave out the fetch with ownership, so A would never be closed.
     - moderate
     - A stale fill is dropped before any store to its line is decided, so the store's
       response rises after the fill's last beat and the core fetches with ownership. The
       scheduler already gives this order, because a stale fill is granted right after
       the merge of the store that evicted its line. The exemption is kept, since
       dropping it costs a round trip for every store miss that races a load miss.
     - ``directed``: ``stale_fill_before_store_to_its_line``
   * - R36
     - ECO 1, plan section: a store accepted after the write of ``CTRL[3]`` is decided with
       the old value, because the released enables reach the scheduler only between
       requests with no fill open. With replay on, a fill is granted, software clears the
       bit between its beats, and a store to absent line B of that set, waiting behind the
       fill, is decided after beat 1 with the old value. It gets ``st_miss`` = 1, writes
       nothing, and the core no longer replays.
     - serious
     - The ``clk`` copy of the bit follows ``CTRL[3]`` in every cycle, swaps and fills
       included, and is held only from a store's pick or take of a way to its merge.
     - ``directed``: ``merge_switch_in_fill_gap``, ``merge_switch_store_waits_for_fill``;
       pipeline model ``pipeline_eco1``
   * - R37
     - ECO 1, plan section: as an enable with reset 1, the bit would turn merging off
       under released software that writes 0x3 and then 0x7 to freeze the counters, and
       every later store miss of a merging core would be lost.
     - serious
     - Bit 3 is a disable with reset 0, so ``CTRL`` still resets to 0x7. The enables in
       bits [2:0] still change no outcome.
     - ``directed``: ``merge_counter_freeze``
   * - R38
     - ECO 1, plan section: the incremental route that the ECO needs reworked the whole
       bank twice (the timing ECO's fallback in runs signoff-3 and signoff-f1), and this
       ECO touches more nets, clock leaves and scan among them.
     - serious
     - The cause is read from those runs before the ECO run. If none is found, the
       ECO-placed database is routed again in full with placement frozen. The cause was
       found (every router session reruns pin access, track assignment and three passes
       over every window, and its checker finds markers in the flow's own route), and a
       route of the touched nets with every other net held as special wiring avoided it,
       but left 44 corner spacing markers, since the router's checker does not hold that
       rule against special wiring (run eco1-1). The ECO-placed bank is therefore routed
       again in full with placement frozen (run eco1-2).
     - the ECO's run records; ``frozen`` and ``routing`` in the ECO revision's sign-off
   * - R39
     - ECO 1, plan section: the released register block keeps only ``axi_wdata[2:0]``, and
       the pin of bit 3 reaches no cell, so with W taken before AW the new bit could only
       load from the pin in the write cycle, which then carries another transfer.
     - moderate
     - A fourth write data holding flop (scan, chain 15) and the pin's net, with an input
       buffer. ``axi_wdata[3]`` leaves the list of unread inputs.
     - ``directed``: ``merge_disable_data_before_address``; ``equiv`` against the
       resynthesized RTL
   * - R40
     - ECO 1, second review: the integration notes released the L2 from the final drop's
       rules once ``STATUS[1]`` reads 0, but a fetch with ownership owed for a late store
       response can still be issued after that. If the line is evicted before its fill is
       offered, an L2 without the rule places the old bytes and the store is lost.
     - serious
     - The L2 keeps the final drop's rules until ``STATUS[1]`` reads 0 and the core has
       completed every fetch with ownership owed for a response taken with merging on.
     - integration notes; messages model ``messages_eco1``
   * - R41
     - ECO 1, second review: the interface promised that a store to a held line with
       merging off touches the way, while the gating removes the held way from the merge
       that carries the touch. A later fill in that set then evicts another way than the
       interface says.
     - moderate
     - A store refused with merging off touches nothing, as a miss in the base revision.
     - ``directed``: ``merge_off_touch``
   * - R42
     - ECO 1, second review: nothing said what happens to work the core owes under the old
       setting. A fetch with ownership dropped at a switch to replay leaves a held line that
       never closes, and four of them hang the bank once merging is on again. A replay
       dropped at a switch back loses the store.
     - moderate
     - Each response keeps the handling under which the core took it, whatever the later
       setting.
     - messages model ``messages_eco1``; integration notes
   * - R43
     - ECO 1, second review: ``CTRL[3]`` resets to 0, so a system whose L2 lacks the rule
       merges from power-up and after every ``reg_rst_n``, and a store before software sets
       the bit can be lost by the late-response case of R40.
     - moderate
     - In such a system the core comes out of reset in replay mode, which is safe while the
       bank merges, and software sets the bit by the switch sequence before any other mode.
     - integration notes; ``reset_reg`` run with the bit at 1
   * - R44
     - ECO 1, second review: the ECO had no verification plan, though the requirements ask
       for the resets in mid-traffic and for the replay rules to be model-checked.
     - moderate
     - The plan lists the ECO's runs, cases and models.
     - the plan's ECO section, "Tests"
   * - R45
     - ECO 1, second review: the interface and the integration notes named different L2
       rules as the one that the bit relaxes.
     - minor
     - Both name the rule that a fill offered after an eviction of its line carries the
       evicted bytes.
     - documents
   * - R46
     - ECO 1, second review: the switch sequence waited for every store to be answered,
       while a response that the core has not taken yet can still be handled under the new
       setting and lost.
     - minor
     - The sequence waits until the core has taken the response of every accepted store.
     - integration notes
   * - R47
     - ECO 1, second review: after ``reg_rst_n`` the documents did not say which stores are
       decided with 0.
     - minor
     - Every store accepted in or after the ``clk`` cycle that begins at the ``reg_clk``
       edge that first samples ``reg_rst_n`` low is decided with 0, and an earlier one that
       is still undecided with either value.
     - ``reset_reg`` run with the bit at 1
   * - R48
     - ECO 1, second review: the documents did not say which of the final drop's meeting
       rules hold with the bit at 1.
     - minor
     - The interface lists the items that hold and says that the base revision's items take
       the place of the others.
     - random run with the bit at 1
   * - R49
     - ECO 1, second review: released software is not bound to write 0 to bit 3, so a
       driver that writes 0xF turns merging off under a merging core.
     - minor
     - A ported driver writes 0 to bits [31:4] and the intended value to bit 3, or writes
       back what it read.
     - interface, "Register changes"
   * - R50
     - ECO 1, second review (inherited from the final drop): ``STORES`` equals
       ``STORE_HITS`` plus ``STORE_MISSES`` only if ``CTRL[2]`` did not change while a store
       was outstanding.
     - minor
     - The interface states the condition.
     - ``directed``: ``merge_counter_freeze`` (quiet reads)
   * - R51
     - 1,066 MHz grade: the plan's path table left out the path that limits. The ECO 1
       revision's worst setup path is the silent-store detect (``request_chunk[0]`` to
       ``p2_changed[0]``, about 14 gate levels and 113 ps of wire), which met at 960 MHz by
       +2.5 ps only after 70 swaps to SLVT (eco1-2), so it would miss by about 102 ps at
       0.9375 ns. Every idea judged against the old table would pass.
     - serious
     - The table lists the path first with its slack at 960 MHz. It is budgeted first, and
       it may need an RTL patch in ``eco/final_1066/`` that keeps every cycle at the ports
       and registers.
     - placed and global-route timing of the grade, path by path for this family; the
       locked bench on any RTL patch
   * - R52
     - 1,066 MHz grade: the reset into ``reg_clk`` had no row. ``rst_n`` zeroes counter
       reads, so it reaches ``reg_clk`` flops with 56 ps of uncertainty. That path has
       785.6 ps at 960 MHz and met by +1.5 ps in signoff-3 only after resizing behind a
       105-load distribution branch, so it would miss by about 102 ps at the new period. The
       pin-to-pin paths from ``rst_n`` to ``fill_ready`` and to ``req_ready`` lose 104 ps
       too.
     - serious
     - Reset rows in the table. The path's loss was found to lie between the clock trees:
       ``reg_clk``'s few registers were clocked about 260 ps ahead of the ``clk`` mean that
       ``rst_n`` counts from. The ``reg_clk`` tree is delayed to ``clk``'s insertion by a
       buffer chain, and the short ``rst_n`` branches were not needed (grade-2).
     - sign-off ``slack`` in ``func`` at SS on the reset endpoints; global route of grade-5
       (+35.6 ps into ``reg_clk``, +46.7 and +77.7 ps to ``fill_ready`` and ``req_ready``)
   * - R53
     - 1,066 MHz grade: port budgets taken as shares of the cycle look kinder to the bank
       than the released targets, but they take 42 ps (request), 52 ps (load return),
       47 ps (L2), 104 ps (AXI4-Lite) and 20 ps (resets) from the outside, whose wires
       across the cluster do not shrink. With the released 520 ps, ``ld_ready`` to the
       return queue head has 386.5 ps inside, where the placed base path (place-4) would
       miss by about 35 ps.
     - moderate
     - The released budgets (420, 520, 470 and 1,040 ps, resets 200 ps) stay in the
       grade's limits and SDC, and the integration notes record them as the grade's.
     - the grade's limits file; sign-off's ``sdc`` and ``slack`` checks
   * - R54
     - 1,066 MHz grade: the flow times the scan inputs at half the new period. With
       ``scan_en`` left free, ``scan_in[7]`` to a scan-data pin missed by 8.9 ps at
       960 MHz and took 13 swaps to SLVT (signoff-f1), though no mode has that path (shift
       runs at 10 ns, and sign-off's ``func`` mode holds ``scan_en`` at 0). At 0.9375 ns it
       would miss by about 61 ps.
     - minor
     - Where the flow leaves ``scan_en`` free, the grade's SDC cuts setup from the
       ``scan_in`` ports, with that reason beside it.
     - the flow's timing report; sign-off in ``func`` and ``shift``
   * - R55
     - Final drop, and ECO 1 with ``CTRL[3]`` = 0: set 30 full with no held way and four
       held lines open, a store to a new line X of set 30 waits for a record. A fill of a
       held line of set 20 frees one, and the bank swaps back to set 30. A first beat in
       the fill register at the store's decision kept it from picking a victim, and it
       lost its priority, so X's fill, offered 0 to 6 cycles after the first fill's last
       beat, was placed first and the store answered ``st_miss`` = 0. A stream of fills at
       those gaps kept the store and every request behind it waiting with a record free.
     - moderate
     - A store loses its priority only when it cannot open. One that can open keeps it
       through the drain, the pick and the take, also with a first beat waiting, and a
       first beat that waits in the fill register when an eviction starts is in the stale
       window.
     - runs ``held_wait_own_fill``, ``held_wait_fill_stream`` and
       ``held_wait_stale_victim``, with ``WAYS`` = 4 in the bench and 3 in
       ``make final-bench-ways3`` and ``final-eco1-bench-ways3``

The passes also found these items sound: the five-cycle latency on both load paths once
R2 was fixed, the single-port order of write-back and refill, the macro orientations
towards the center band, channels of about 35 um at about 60% local density, run time
and memory for a flat run, the port budgets and the pin counts per edge. The R3 fix
shortened both L2 addresses by two bits, so the south edge now carries 584 pins, with
west 194, east 131 and north 145 unchanged. The final-drop review found these sound: the
one-cycle compare with a registered held way, the five-cycle load latency (the valid
bits feed only ``ld_miss``), the unchanged ports and pins, and ``rst_n`` with a held
line. The second final-drop review found these sound: the held bytes under an I-tagged
way through every swap and write-back, the write-back of the I tag before the buffer
leaves a set, the five-cycle loads, the snapshot order, the full-set sequence, the fill
rules ahead of the in-place rules, the absence of a deadlock on the fill and eviction
links, the resets, the register changes and the area arithmetic. The ECO 1 reviews found
these sound: the timing of the new bit from the write to the ``clk`` copy, the hold of
the copy, the rest of the gating, the counters, both resets alone, the ``ID`` change and
the replay rules of a core against the L2 with the bit at 1.
The review of the speed grade found these sound: the period arithmetic and the macro
figures (218 ps clock to output, 240 ps derated, 50 ps setup and hold), the SLVT share,
which does not bind (place-4 had 32% LVT, 64% RVT and 4% SLVT cells, so RVT to LVT comes
first at no cost to the share), the IR drop with the scaled macro power (about 2.5%,
estimated from eco1-2's 2.27%), ``reg_clk`` at exactly twice the period with 881.5 ps for
the ``CTRL[3]`` crossing, the port register skew limit of 46.9 ps against the ECO 1
revision's 40.0 ps (eco1-2), cells and utilization far under their bars with 10% more
buffering, and memory for two routes at once on this machine (three do not fit).
