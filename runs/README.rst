====
Runs
====

Every run that decided something has a record here. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and 31 ps of setup uncertainty.
Placement rows use placement parasitics and ideal clocks, and hold there is before any
hold repair. After the clock tree, hold is given at the slow and the fast corner. Area is the placed standard-cell area without taps and fill.

==========  ========  ==================  ========  ========  ===========  ========  ======  ==========
Run         RTL       Stage reached       WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC     Area (um2)
==========  ========  ==================  ========  ========  ===========  ========  ======  ==========
place-1     f98facd   global placement    -16.2     -574      -11.9        not run   --      6,614.1
place-3     69df16e   global placement    +13.4     0         -12.1        0         --      6,600.4
place-4     af2bcc5   global placement    +13.3     0         -12.3        0         --      6,598.9
place-5     a75c75c   global placement    +68.5     0         -12.2        not run   --      6,600.3
cts-1       a75c75c   clock tree, repair  +6.1      0         +20.2/+8.8   not run   --      7,363.2
grt-1       a75c75c   global route        +2.7      0         +15.9/+9.5   0         --      7,408
route-1     a75c75c   detailed route      not read  --        --           --        20,317  stopped
place-6     a09cc7b   global placement    +47.9     0         -12.1        0         --      6,609.5
cts-2       a09cc7b   clock tree, repair  +0.9      0         +14.0/+8.7   not run   --      7,332.5
grt-2       a09cc7b   global route        +0.3      0         +17.1/+10.0  0         --      7,367.0
signoff-1   a09cc7b   first pass, GDS     +1.7      0         +16.2/+1.4   0         16,055  7,367.0
signoff-2   a09cc7b   64 passes, GDS      +5.6      0         +16.1/+0.3   0         3       7,367.0
grt-3       a09cc7b   global route        +1.1      0         +19.6/+8.4   0         --      7,393.7
cts-3       a09cc7b   clock tree, repair  +3.5      0         +11.7/+9.8   not run   --      7,319.7
cts-4       a09cc7b   clock tree, repair  +1.2      0         +18.4/+8.2   not run   --      7,296.0
grt-4       a09cc7b   global route        +0.5      0         +23.3/+10.0  0         --      7,309.2
cts-5       a09cc7b   clock tree, repair  +1.6      0         +10.4/+8.2   not run   --      7,296.8
grt-5       a09cc7b   global route        -28.8     -51.7     +11.5/+10.0  0         --      7,311.6
grt-f1      bf8bdbd   global route        +0.4      0         +21.1/+10.0  0         --      7,706.5
signoff-3   a09cc7b   7 passes, ECO, GDS  +13.0     0         +7.0/+4.1    0         0       7,311.6
grt-6       a09cc7b   global route        +0.4      0         +11.5/+10.0  0         --      7,311.7
signoff-4   a09cc7b   8 passes, ECO, GDS  +9.9      0         +13.8/+2.9   0         0       7,317.7
signoff-f1  a09cc7b+  8 passes, ECO, GDS  +3.4      0         +7.8/+5.6    0         0       7,670.6
eco1-1      a09cc7b+  ECO on the route    +10.5     0         +9.1/+0.4    --        44      7,675.4
eco1-2      a09cc7b+  ECO, full route     +2.5      0         +9.8/+2.4    0         0       7,675.4
grade-1     a09cc7b+  global route        -26.5     -46.5     +12.5/+8.2   0         --      7,746.0
grade-2     a09cc7b+  global route        -1.3      -2.4      +18.1/+8.6   0         --      7,692.2
grade-3     a09cc7b+  global route        -1.3      -2.4      +18.1/+8.6   0         --      7,692.2
grade-4     a09cc7b+  global route        +0.5      0         +22.6/+9.7   0         --      7,683.0
grade-x     a09cc7b+  global route        -0.4      --        +18.1/+2.0   0         --      7,744.3
grade-5     a09cc7b+  global route        +1.0      0         +21.1/+7.5   0         --      7,671.7
signoff-g1  a09cc7b+  4 passes, ECO, GDS  +13.7     0         +14.9/+3.7   0         0       7,671.7
grt-f2      c3d7a27+  global route        +1.3      0         +18.2/+6.2   0         --      not read
grt-e1      c3d7a27+  global route        +0.1      0         +11.0/+9.4   0         --      not read
signoff-e1  c3d7a27+  split, ECO, GDS     +4.2      0         +3.9/+2.0    0         0       7,731.6
signoff-5   a09cc7b   8 passes, ECO, GDS  +9.9      0         +13.8/+2.9   0         0       7,317.7
grt-f3      9aaa881+  global route        -7.1      not read  +18.0/+9.8   0         --      not read
grt-e2      9aaa881+  global route        -5.2      not read  +16.5/+7.0   0         --      not read
signoff-e2  c3d7a27+  5 passes, ECO, GDS  +0.2      0         +10.5/+1.4   0         0       7,767.3
signoff-f2  c3d7a27+  7 passes, ECO, GDS  +4.3      0         +8.9/+2.1    0         0       7,763.9
==========  ========  ==================  ========  ========  ===========  ========  ======  ==========

place-3 read -24.6 ps and -1,463 ps with global-route parasitics on the same database, and
place-4 reads -11.8 ps (one endpoint). The DRC figures of route-1 and signoff-1 are the
router's count after its first pass, and signoff-2's after its last. The slack of signoff-1
to signoff-4 and signoff-f1 is sign-off's, on extracted parasitics, and their hold is given
at SS and FF. signoff-f1 is the final drop, the base RTL with ``eco/final/rtl.patch``.
eco1-1 is the ECO 1 revision on signoff-f1's route, and its DRC figure is the count of
sign-off's routing check (the deck found 15 in its sampled windows). eco1-2 is the same ECO
with the ECO-placed bank routed again in full, placement frozen, in 8 passes. grt-f2, grt-e1
and signoff-e1 are the final drop and the ECO 1 revision after the mend of R55 (c3d7a27),
laid out anew from synthesis, and signoff-e1's figures are sign-off's. signoff-5 is the base
revision rebuilt from an empty build folder. grt-f3 and grt-e2 are the final drop and the
ECO 1 revision with the fanout bound of 64 and the 20% slew margin of ``flow/final_drop.mk``
in the placement's repair (relayout-2), and signoff-e2 and signoff-f2 are those layouts routed,
repaired by the timing ECO and signed off, with sign-off's figures (relayout-3). grade-1 to grade-5 are the 1,066 MHz grade, the
ECO 1 sources at 0.9375 ns, and their slack is against that period. place-1's figures leave
out setup paths from ``scan_en``, which the flow left free at the 1 ns period; the flow's
constraints now cut those, since ``scan_en`` is held at 0 in ``func`` and shifts at 10 ns.

``signoff.csv`` holds the figures of the last recorded sign-off run (``signoff run --record``).

Records:

* ``function-1.rst``: bench, coverage and mutants through ``signoff``, with the mutants that
  survive
* ``place-1.rst``: first placement of the full RTL
* ``place-3.rst``: the return queue rebuilt as a ring, and what global-route parasitics showed
* ``place-4.rst``: event pulses registered, ring entries written without ``ld_ready``
* ``cts-1.rst``: pins moved, clock tree with the macros hung back on the register tree,
  repair at both corners, and global routing
* ``route-1.rst``: detailed routing of grt-1, stopped before it converged
* ``function-2.rst``: coverage and mutants after the fill-drop change
* ``function-3.rst``: the directed case ``store_slots``, which tests the store limit from
  below, the fault that it catches, and the function checks of all three revisions with it
* ``signoff-1.rst``: the first sign-off run, on the global route of grt-2 taken through
  the router's first pass only
* ``signoff-2.rst``: the full detailed route of grt-2 and the sign-off run on it
* ``grt-3.rst``: the flow with the tag macro straps and the slew margin, through global
  routing
* ``cts-3.rst``: the port skew at the load return read level by level, the macro clock
  buffers and the delayed eviction tree (cts-3, cts-4, grt-4, cts-5, grt-5)
* ``signoff-3.rst``: the route of grt-5 in seven passes, the hold margin between global route
  and extraction, the ECO stage, and the sign-off run whose figures ``signoff.csv`` holds
* ``grt-6.rst``: the global route of cts-5 again, without buffer removal in the setup repair
* ``signoff-4.rst``: the full rebuild with the new grid, the slew swap in the ECO stage,
  and the run that signed off the base revision
* ``release-1.0.rst``: ``signoff run --release`` on both revisions
* ``signoff-f1.rst``: the final drop routed, its ECO by threshold swaps, its sign-off
  run with the random-start gate-level failures, and the DEF comparison of the two revisions
* ``ir-copies.rst``: where the drop at the tag macros lies, and three supply grids tried on
  copies of signoff-3's route
* ``grt-f1.rst``: the final drop through placement, the clock tree and global routing
* ``grt-2.rst``: cell padding, routing layer capacity and delay cells for hold, through
  placement, the clock tree and global routing (place-6, cts-2, grt-2)
* ``eco1-1.rst``: the ``CTRL[3]`` merge disable as a functional ECO on the final drop's
  route: the netlist change, why the router reworks a routed bank, the route of the
  touched nets alone, and the sign-off run
* ``eco1-2.rst``: why the touched-net route left corner spacing markers (the router's
  checker does not hold that rule against special wiring), a release of the held partners
  that was stopped, the full route of the ECO-placed bank with placement frozen, and the
  sign-off of all three revisions
* ``release-1.1.rst``: ``signoff run --release`` on all three revisions, and the time of CI
  from a fresh clone
* ``rebuild-1.rst``: stage hashes named from the checkout, and the final drop rebuilt to the
  same figures
* ``grade-1.rst``: the 1,066 MHz grade through global routing: RVT logic barred, the
  ``reg_clk`` tree delayed to ``clk``'s, SLVT tree buffers and the late port registers' own
  branches (grade-1 to grade-5, grade-x)
* ``signoff-g1.rst``: the grade's route of grade-5, its timing ECO and sign-off run, with the
  slew miss on one net and the repair stage that followed
* ``relayout-1.rst``: the final drop and the ECO 1 revision laid out again after R55, the
  slew of the chunk-select trees at FF, the slew repair stage and what its second route
  moved, and the sign-off of the ECO 1 revision (signoff-e1)
* ``relayout-3.rst``: relayout-2's layouts routed, with no slew miss after extraction, the
  timing ECO by threshold swaps alone, the final drop's ECO margin of 5 ps after sign-off
  read 1.9 ps under the ECO, and the sign-off of both revisions (signoff-e2, signoff-f2)
