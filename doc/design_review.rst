===============
Design review
===============

The plan was reviewed before design work in three independent passes, each from the
requirements and the plan alone: ordinary traffic, limits with errors and mode changes,
and the budgets. Each pass worked concrete cases through the plan and recomputed its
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

The passes also found these items sound: the five-cycle latency on both load paths once
R2 was fixed, the single-port order of write-back and refill, the macro orientations
towards the center band, channels of about 35 um at about 60% local density, run time
and memory for a flat run, the port budgets and the pin counts per edge. The R3 fix
shortened both L2 addresses by two bits, so the south edge now carries 584 pins, with
west 194, east 131 and north 145 unchanged.
