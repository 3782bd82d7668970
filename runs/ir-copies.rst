===============================================================
ir-copies: the supply grid over the tag macros, tried on copies
===============================================================

signoff-3 read a static drop of 5.98% on VDD and 4.23% on VSS, both at the tag macros,
against 3%. The halo fix of the tag macro grid, tried on a copy of that route, brought it
to 4.48% and 3.28% (record signoff-3). This run found where the rest lies and tried three
grids against it.

Where the drop lies
-------------------

The current file of that copy (``ir/VDD.current.csv``) shows it along the VDD strap on M7
at x = 150.066 um, one of the two that cross the tag macro stack. The stack spans y = 57.6
to 81.7 um, between the chip's VDD feed rows at 54.0 and 86.4 um. From the feed row to the
bottom of the stack the strap carries 4.8 mA, and at 0.74 ohm per um (0.401 ohm a square,
0.544 um wide) those 4 um alone drop 14.4 mV. Summed up to the middle of the stack, the
strap drops 27.9 of the 31.4 mV, so about 90% of the drop is in the two M7 straps. The
kit's rule deck allows no M7 wider than 0.64 um (M7.W.2), so the straps cannot be widened,
only added.

The power that sign-off gives the macros is higher than the requirements' figures. Its
``power/instances.tsv`` holds 3.33 mW for each tag macro and 6.77 mW for each data macro.
The macros' Liberty charges 1.345 pJ of internal power on each clock edge (2.59 mW at
960 MHz) and 0.13 mW of leakage, for both sizes alike, and sign-off adds the specification's
0.6 mW and 4 mW on top of that. So the grid is judged at 5.5 times the tag macros' power in
the requirements, and the four of them draw 13.3 mW.

Copies
------

Each copy started from signoff-3's routed database. The signal wires were removed, since
pdngen cuts its straps around them, the supply wires and pins were removed, the grid was
built again by pdngen from the variant's script, and the signal pins were put back. The
drop was then computed by the IR script that sign-off had written for the copy of record
signoff-3 (``signoff-irtest2/ir``), with its per-instance power, on the copy's database and
with a feed point at every crossing of a strap and a feed row of its net. These are
estimates to compare the variants with each other, not sign-off figures.

=====  =====================================================  ========  ========
Copy   Grid                                                   VDD       VSS
=====  =====================================================  ========  ========
H      tag macro grid without north and south halos           4.18%     2.86%
A      as H, M7 straps every 5.4 um                           3.88%     1.43%
B      as H, M7 straps every 3.6 um                           2.27%     1.16%
C      one tag grid per macro, halos reaching the feed rows    4.40%     3.10%
=====  =====================================================  ========  ========

H reads 4.18% where the same grid built on the routed copy read 4.48% in sign-off, because
the straps are no longer cut around signal wires. In A the VDD straps over the stack are
still two of them, at 152.8 and 158.2 um, so only VSS gained. C gave the M5 straps a path
across the gaps between the macros and down to the feed rows, but M5 straps of 0.12 um add
little beside M7.

The flow now builds grid B (commit ca48dd9). The M7 straps, which are also the block's
supply pins, stand every 1.8 um, VDD and VSS alternating, with four VDD straps over the tag
macro stack. The sign-off configurations' feed points are written by
``scripts/supply_sources.py`` from the core area. The straps take about a third of the M7
tracks, where the signoff-3 route had 19.6 mm of signal wire on M7 out of 468 mm. The grid
is judged by the next full route and its sign-off run.
