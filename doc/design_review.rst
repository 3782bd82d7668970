===============
Design review
===============

The plan was reviewed before design work in three independent passes, each from the
requirements and the plan alone: ordinary traffic, limits with errors and mode changes,
and the budgets. A second reading of the plan later added R13 to R17. Each pass worked concrete cases through the plan and recomputed its
budgets. The table keeps every fault shown with a failing case. The plan and the
interface document carry the fixes, and the tests are bench runs (``+test=``) and the
directed cases that the bench announces with ``CASE``.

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
       floorplan. Not built in the base revision.
     - the final drop's bench (the case is in the plan's final drop section)
   * - R17
     - ``clk`` and ``reg_clk`` come through separate distribution, so 20 ps of skew
       between the ports breaks hold on counter reads that closed at 8 ps of
       uncertainty, and chip timing with the bank's Liberty view never sees it.
     - serious
     - At most 25 ps of skew between the ports, stated in the integration notes, and
       added to the uncertainty of every path between the two clocks.
     - ``signoff run`` timing in ``func`` with the SDC's cross-clock uncertainty

The passes also found these items sound: the five-cycle latency on both load paths once
R2 was fixed, the single-port order of write-back and refill, the macro orientations
towards the center band, channels of about 35 um at about 60% local density, run time
and memory for a flat run, the port budgets and the pin counts per edge. The R3 fix
shortened both L2 addresses by two bits, so the south edge now carries 584 pins, with
west 194, east 131 and north 145 unchanged.
