===========
release-1.1
===========

Release 1.1 adds the ECO 1 revision (``CTRL[3]``, store-miss merging disable) to the base
revision and the final drop of release 1.0.

First, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14`` ran at commit cfa8ae9 with a
clean tree and this session's build folder (run eco1-2). Every layout stage of the base and
the final drop was current by its content hashes, so none of them ran again; the ECO 1
revision's route, timing ECO, fill and GDS had been built there from the committed scripts.
It gave ``SIGNOFF PASS`` on all three configurations (29, 30 and 30 checks), with the own
checks and both DEF comparisons passing, and recorded the figures in ``runs/signoff.csv``
(commit 65004bc; the base and final rows did not change).

Then ``signoff run --release`` ran on the three configurations at commit 65004bc, side by
side, with ``signoff/pending`` empty and the committed views of all three revisions. Each
run compared its main figures with ``runs/signoff.csv``::

    signoff run signoff/makalu_l1d.toml -D flow_variant=base -j 5 --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS makalu_l1d: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/makalu_l1d_final.toml -j 5 --release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS makalu_l1d_final: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/makalu_l1d_final_eco1.toml -j 5 --release
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS makalu_l1d_final_eco1: 31 passed; not applicable: antenna, levels, faults

No check was open, and none was left out. The tag ``v1.1`` stands on the commit that adds
this record; from 65004bc it changes only ``README.md`` and records in ``runs/`` (``*.rst``),
which no build or check reads.

The build folder held the base and final drop's layouts as the committed flow builds them:
their stage hashes, which cover every input's content, were current, and sign-off held
their views equal to the committed ones. A checkout in another folder that reuses a build
folder rebuilds the final drop (see the README's open items), so the run was made in the
project's own folder.

CI time
-------

``make ci`` (the three revisions' tests, the flows of base and final drop through
placement, and the ECO 1 revision's early check, side by side) ran from a fresh clone with
an empty ``HOME``, on this 15-core machine with no other job running, and exited 0:

=========  ======================================  ==================
Commit     Tests                                   Time
=========  ======================================  ==================
4c42430    one after the other                     29.8 min
4c42430    the ECO 1 revision's as a job of its    16.9 min (1,012 s)
           own
8676f31    as at 4c42430                           18.3 min (1,100 s)
=========  ======================================  ==================
