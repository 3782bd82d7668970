============================================================
function-2: coverage and mutants after the fill-drop change
============================================================

``signoff run signoff/makalu_l1d.toml --only coverage,mutants,size,crossings -j 6`` on the
RTL of a09cc7b, with the four directed cases that it added. ``make test`` passed on the
same commit (lock, design and bench, 9 of 9 bench runs). The tool's lines::

    ERROR crossings    0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/flow/results/asap7/makalu_l1d/base/6_final.odb
    PASS  size         2 of 2 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 211 s
    figures: synth_cells=46290

Coverage stays at 99.75% of lines and 99.48% of branches, and the mutants at 29 of 30 over
all modules and 18 of 20 in control logic. The same three mutants survive as in
function-1, with the same reasons, still not proved. ``crossings`` reads the routed
database, which did not exist yet, so this run judged nothing there. The synthesized
netlist has 46,290 cells, 42,432 of them logic, and 9,116 registers.
