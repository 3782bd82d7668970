=====================================================
function-3: the store limit tested from below
=====================================================

A fault that lowers the store limit of the request stage from four to three
(``STORE_SLOTS`` in ``rtl/makalu_request_stage.sv``) passed every test of e6cf587 in all
three revisions. The bench checked only the upper side of the limit: ``req_ready`` high with
four stores outstanding fails a run. No run needed the fourth slot, so a bank that holds
off stores one slot early still passed. The interface document ("Flow control and
latency") says that ``req_ready`` is high unless one of its four conditions holds. The plan
("Latency, throughput and queue depths") gives the fourth slot's purpose: a store stream
rides through one cycle of ``st_ready`` low without lowering ``req_ready``.

The new directed case ``store_slots`` (``model/make_cases.py``) tests both. It makes set 58
the buffered set and holds ``st_ready`` low, and then four stores to that set must be taken
on four consecutive cycles. A fifth store waits, under the bench's existing upper-side
check. Then twelve stores to the set are offered back to back, with ``st_ready`` low for one
cycle among them, and each must be taken one cycle after the one before. The case file
carries these times (``after_request=1``), and the bench fails a run whose request is taken
at another time. The case runs last in the base revision's directed file and last in the
final drop's. The ECO 1 revision runs it with the final drop's cases, which its directed
run plays first. No RTL changed.

The fault, applied by hand to a copy of each revision's sources and built into a bench of
its own (``+test=directed``, the case files of this commit)::

    base        ERROR cycle 10831 case store_slots: stimulus: store 1837ca3a accepted 11 cycles after the previous request, case file expects 1
    final drop  ERROR cycle 13051 case store_slots: stimulus: store 4ad9163a accepted 11 cycles after the previous request, case file expects 1
    ECO 1       ERROR cycle 13051 case store_slots: stimulus: store 4ad9163a accepted 11 cycles after the previous request, case file expects 1

Each is the fourth store under ``st_ready`` held low. The other eight base runs still pass
with the fault. A case file with the held part's times taken out shows that the stream part
catches the fault alone (base)::

    ERROR cycle 8286 case store_slots: stimulus: store 4921befa accepted 2 cycles after the previous request, case file expects 1

Without the fault, the three directed runs pass.

The load limit was probed in the same way. With ``LOAD_SLOTS`` lowered from six to five, the
base workload run fails (``req_ready dropped in the workload`` at cycle 254), because one
load a cycle needs all six slots. The other eight base runs pass with that fault. No test
was added for it.

The function checks then ran on this commit's case files, ``make test``, ``test-final`` and
``test-final-eco1`` with ``SIGNOFF_CORES=5``, side by side. All three gave ``SIGNOFF
PARTIAL`` with lock, design, bench, coverage and mutants passed. The other checks were not
run.

==============  =========  ================  ================  =============  ==============
Revision        Bench      Lines             Branches          Mutants, all   Mutants,
                                                                              control
==============  =========  ================  ================  =============  ==============
Base            9 of 9     99.75% (406/407)  99.48% (191/192)  29 of 30       18 of 20
Final drop      9 of 9     99.80% (502/503)  99.58% (235/236)  28 of 30       17 of 20
ECO 1           12 of 12   99.80% (510/511)  99.59% (240/241)  28 of 30       17 of 20
==============  =========  ================  ================  =============  ==============

The bench column counts RTL runs. These figures equal those of signoff-5, signoff-f2 and
signoff-e2, and the same mutants survive. The bench runs on the netlists (``gatesim``) and
the full sign-off were not rerun with the new case. This machine's build folder was empty,
and those runs need each revision's routed database.

``.ci/run`` from a fresh clone of c4aba4e (the commit that adds the case) with an empty HOME
passed in 1,418 s with exit 0, on an otherwise idle machine.
