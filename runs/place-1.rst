========================================
place-1: first placement of the full RTL
========================================

The RTL of f98facd (45,972 cells at synthesis, ``WAYS`` = 4) went through synthesis, the
floorplan, the scan swap, global placement, chain stitching, ``repair_design`` and detailed
placement at 8 threads. The same RTL synthesized with ``WAYS`` = 3 has 36,441 cells. Timing
was read at the slow corner with placement parasitics and ideal clocks. No
``repair_timing`` ran.

The report gave::

    worst slack max -24.6
    tns max -1422.5
    -24.6     5    301.1    156.9  scan_en   slice[5].datapath.buffer[155]$_DFF_P_/SE
    -16.2     8    407.9     74.9  ld_ready  return_queue.entry[214]$_DFFE_PP_/D

The worst paths started at ``scan_en``, which the flow leaves free so that shift paths get
hold repair, and timed at the 1 ns functional period. No mode has such a path (``scan_en`` is
0 in ``func`` and the period is 10 ns in ``shift``), so the flow's constraints now cut setup
from ``scan_en`` when it is left free. Without them the run read -16.2 ps and -574 ps over 84
endpoints, in two families:

===================================================  ==========  =====  ==========
Path                                                 Slack (ps)  Depth  Wire (ps)
===================================================  ==========  =====  ==========
``ld_ready`` pin to the return queue entries         -16.2       8      75
P1 silent-store detect to ``p2_changed``             -8.7        13     113
===================================================  ==========  =====  ==========

``ld_ready`` has 490 ps inside the bank, and the shifting return queue moved all 774 entry
flops on a pop, so the pin drove a buffer tree of about 800 loads (about 220 ps). The queue
became a head register and a ring of entries addressed by pointers (69df16e), checked
against a queue model over 20,000 random cycles. The silent-store path was left alone, since
it was within the 5% target and the next run moved it.
