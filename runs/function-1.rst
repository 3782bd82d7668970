=====================================================
function-1: bench, coverage and mutants (f8b4842)
=====================================================

``signoff run signoff/makalu_l1d.toml --only lock,design,bench,coverage,mutants -j 6`` on
the RTL of af2bcc5 with the bench and case files of f8b4842. The tool's lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        13 of 13 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 167 s
    figures: bench_cycles=2304 bench_load_bytes_per_kcycle=16000 bench_accepted_per_kcycle=1000
             bench_load_latency_array=5 bench_load_latency_buffer=5

Coverage reached 99.75% of lines and 99.47% of branches. The one line not reached is the
scheduler's default state branch. Mutants: 29 of 30 caught over all modules and 18 of 20
in control logic (96.7% and 90.0%).

The run before it had let a mutant survive that inverts the pseudo-LRU update enable. The
tool draws one of the 64 copies of the set's update, here set 61, while the exact victim
checks covered only sets 50 and 51. The case ``plru_every_set`` now checks a victim in every
set, and the mutant is caught.

Three mutants survive, and by our reasoning none of them can change an output:

==========================================================  ================================================
Mutant                                                      Why no output changes
==========================================================  ================================================
reset value of pseudo-LRU bit 2 inverted                    every way is filled, and each fill touches its
                                                            way, before a victim is taken by pseudo-LRU
return queue push guard ``in_ready`` stuck at 1             load slots are reserved at the request port, so
                                                            the queue is never full when a load arrives
``read_running`` set during reset                           the row read register is captured again by every
                                                            read before anything reads it
==========================================================  ================================================

These reasons are not proved, and the tool's equivalence step did not settle them.
