=====================================================================================
relayout-2: a fanout bound in the placement's repair, final drop and ECO 1 revision
=====================================================================================

Run at 9aaa881 plus ``flow/final_drop.mk`` and ``flow/place_fanout.tcl``, side by side at
8 threads, from synthesis to global route. Nothing after global route was run.

Cause read first
----------------

On relayout-1's ECO 1 database, global-route parasitics (the flow's layer adjustments,
``estimate_parasitics -global_routing``) against the first route's extraction, worst pin
slew a net, nets of 20 loads or more:

- ``net8280``, 141 loads on ``BUFx10``: 199.3 ps estimated, 330.2 ps extracted.
- ``net7718``, 85 loads: 238.8 against 286.1 ps. ``net8262``, 90 loads: 218.8 against 259.2 ps.
- Nets of up to 64 loads: at most 41% under (``net8117``, 62 loads, 164.5 against 232.2 ps),
  and none over 288 ps extracted.

Change
------

For the final drop and the ECO 1 revision only, the placement's design repair bounds
fanout at 64 (``set_max_fanout`` in the resize step's session, not in any constraint file)
and aims 20% under the slew limit instead of 10%. The base revision's settings and hashes
do not change.

Results
-------

=========================  =================  =================
Figure                     final drop         ECO 1
=========================  =================  =================
fanout nets repaired       57 (106 buffers)   53 (117 buffers)
setup at SS, placement     -124.9 ps          -97.6 ps
setup at SS, clock tree    +0.3 ps            -1.6 ps
setup at SS, global route  -7.1 ps            -5.2 ps
hold SS / FF, global route +18.0 / +9.8 ps    +16.5 / +7.0 ps
overflow                   0                  0
=========================  =================  =================

The placement's fanout repair built a deep tree under ``access_pipeline.select_chunk[0]``:
eight buffers, some as weak as ``BUFx2`` with 32 loads (165.6 ps of slew at SS), and 598 ps
of arrival at the last buffer on the worst path (to ``ld_data[106]``). The clock-tree
repair recovered most of it. Global route reads 6 to 8 ps worse than relayout-1 (+1.3 and
+0.1 ps).

Not run: the slew estimate at global route with the bound, the detailed routes, the slew
stage, the timing ECO and sign-off. Whether the bound removes the slew misses at FF is not
known yet.
