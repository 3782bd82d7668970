=========================================================================
rebuild-1: stage hashes named from the checkout, and the final drop again
=========================================================================

The flow's stage hashes (``mk/flow.mk``) used to name the final drop's RTL by absolute path,
because its flow reads the patched copy through ``VERILOG_FILES``. A checkout in another
folder that reused a build folder therefore saw new hashes and rebuilt the final drop from
synthesis, and the ECO 1 revision after it. Since b65a78a the hash names every source from
the checkout.

Check
-----

The base revision names its RTL relative to the checkout already, and its synthesis hash
read the same before and after the change (``bb185b2f...``), so nothing of it reran. For
the final drop, a fresh clone at ``/tmp`` with its own empty build folder computed the
synthesis stage's hash of its own patched copy, and it equalled the hash in the project's
build folder::

    cfd3c83bd8a6a32b7727856948934bcba9a6a458b5d9a72837663cd95461038f  -   (clone)
    cfd3c83bd8a6a32b7727856948934bcba9a6a458b5d9a72837663cd95461038f  -   (project)

No flow stage ran in the clone.

Rebuild
-------

The change gave the final drop and the ECO 1 revision new hashes once, so both were rebuilt
in this session with ``make layout-final-eco1`` (8 threads), beside the 1,066 MHz grade's
runs. The final drop's detailed route took 1 h 57 min (21.3 GB peak). Its timing ECO wrote
exactly the figures of signoff-f1::

    routed   setup slow -8.9 ps  hold slow +7.8 ps  setup fast +232.4 ps  hold fast -2.2 ps
    threshold swaps to SL for setup: 13
    threshold swaps to slower twins for hold: 2
    written  setup slow +3.4 ps  hold slow +7.8 ps  setup fast +232.4 ps  hold fast +3.0 ps

So the flow repeats exactly at its pinned thread count across the change. Sign-off was not
run on the rebuilt database in this session.

The ECO 1 revision's rebuild redid its netlist change, and its full route with frozen
placement was killed by the kernel for memory (make's ``Error 137``) about 1 h 45 min in,
when the grade's slew repair route and the grade's sign-off run ran beside it on the
47 GB machine. The rebuild had been started with the lowest priority for that
case. Its route, timing ECO and finish run again with the next ``make signoff``, whose stage
hashes start them from the route.
