===========
release-1.0
===========

``signoff run --release`` ran on both configurations at commit 5c3a670, after the closing
sign-off runs signoff-4 and signoff-f1, with ``signoff/pending`` empty and the committed
views of both revisions. Each run compared its main figures with ``runs/signoff.csv``::

    signoff run signoff/makalu_l1d.toml --release -D flow_variant=base -j 7
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS makalu_l1d: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/makalu_l1d_final.toml --release -j 7
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS makalu_l1d_final: 31 passed; not applicable: antenna, levels, faults

No check was open, and none was left out. Release 1.0 is commit 5c3a670: the base
revision's RTL in ``rtl/`` and the final drop's patches in ``eco/final/``, both built by
the same flow.
