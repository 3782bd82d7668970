# Makalu-L1D

Makalu-L1D is one 16 KB bank of a low-voltage L1 data cache, built in ASAP7 for 960 MHz.
It holds 64 sets of four 64-byte ways in eight 64x256 data macros, read together as one
2,048-bit row, and four 64x28 tag macros. The macros have no write mask, so a 2,048-bit set
buffer keeps the last row read for a store, merges later stores to that set, and writes the
row back only when a store or fill to another set arrives. Loads to the buffered set are
served from the buffer. The bank takes one load, or one store to the buffered set, every
cycle and returns 16 bytes a cycle, with every load hit five cycles after its request.
The specification is [doc/plan.rst](doc/plan.rst) and the pins and registers are in
[doc/interface.rst](doc/interface.rst).

![Layout after global routing, run grt-1](runs/global_route.png)

*Layout of run grt-1 after the clock tree and global routing: data macros in two rows of
facing pairs, tag macros in the centre band, logic in the channels and the band.*

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 960 MHz (1,041.6 ps), setup at SS 0.63 V 100 C with 5% OCV | WNS +2.7 ps, TNS 0 after the clock tree with global-route parasitics (+68.5 ps placed) | grt-1, place-5 |
| Hold | met at SS and FF | +15.9 ps at SS and +9.5 ps at FF with global-route parasitics | grt-1 |
| Size | about 46,000 cells, `WAYS` 3 or 4 | 45,972 cells at the first synthesis with `WAYS` = 4 (36,441 with 3), 46,422 now, 53,205 after the tree and hold repair; `WAYS` = 4 | place-1, place-4, grt-1 |
| Utilization | scan netlist's cell area 44% of the core outside the macros | 43.9% | place-4 |
| Outline | 1.5 times wider than tall | die 208.98 x 139.32 um, core 205.848 x 135.00 um | place-4 |
| Load latency | at most 5 cycles, equal from array and buffer | 5 and 5 | function-1 (workload run) |
| Throughput | one request a cycle, 16 bytes a cycle | 1,000 accepted and 16,000 load bytes a kilocycle | function-1 (workload run) |
| SLVT share | at most 32% of cells | 3.92% | grt-1 |
| Static IR drop | at most 3% per rail | not run yet | |
| Bench | every run passes | 9 of 9 runs pass | function-1 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | function-1 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | function-1 |

Run records are in [runs/](runs/README.rst). The macros' timing views are typical-only
fakeram views, so every timing figure that involves a macro is an estimate.

## Status

The RTL, the testbench and the flow through global routing are complete, and CI runs the
bench, coverage and mutants, the flow through placement, the floorplan check and the early
sign-off run. Detailed routing, the GDS and the full sign-off run are the next work, so
**the design is not signed off**. Open items:

- Detailed routing did not converge (20,317 violations after its first pass, mostly M2
  and M3 pin access in the channels, run route-1) and was stopped, so there is no GDS yet.
  `signoff run` has judged only the function group and the early checks, so no sign-off
  miss is listed in `signoff/pending` yet, and the IR drop, DRC and LVS are not known.
- RTL freeze is not declared, because the full sign-off reports that would call for the
  last RTL changes have not run.
- The `clk` tree is long (mean arrival 360 ps at SS, against 118 ps for `reg_clk`), which
  costs the crossing paths between the two clocks about 240 ps, and hold repair added 4,733
  buffers, most on scan-in pins. The return-queue and `ld_data` registers arrive up to
  93 ps after the `clk` mean, which may break the sign-off port-skew limit.
- Skew and insertion delay at the port registers, and the load latency, are held by the
  `signoff` command's own clocks check and goals, so the project has no script of its own
  for them.
- Three mutants survive which, by our reasoning, cannot change an output: the reset value of one
  pseudo-LRU bit (every way is touched by its fill before a victim is chosen), the return
  queue's full guard (return slots are reserved, so the queue is never full), and the row
  read register's capture in the reset cycle (the register is always captured again before
  it is read).
- The Murphi pipeline model checks deadlock by rumur's stuttering check only, and it
  leaves out the enables, pseudo-LRU, the skid register and the queues
  ([model/murphi/README.rst](model/murphi/README.rst)).
- The bench never runs shift mode, `WAYS` = 3, or a counter wrap. The chains are shifted
  on the netlist by `scripts/scan_shift.py` instead.
- The flow through placement takes about 21 minutes, so CI ran 31 minutes in a fresh
  clone with an empty `HOME`, longer than its 20-minute aim.

## Building and testing

The test command is `make test`: it checks that the case files are what the reference
model writes, then runs the lock, design and bench checks through `signoff`. Other targets:

| Target | What it does |
|---|---|
| `make test` | case files, then `signoff run --only lock,design,bench` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching, with the checks that stop the flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets; `check-floorplan-fails` shows it fail on a turned macro |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `grt`, `route`, `final` | the flow stage by stage: clock tree with repair at both corners, global route, detailed route, fill and GDS |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/makalu_l1d.toml` and the own checks (hours) |
| `make views` | hand-off views (GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC) |
| `make ci` | everything CI runs (`.ci/run` calls it) |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make scan-shift`, `x-check`, `slvt-share` | own checks on a database or netlist; each has a `-fails` target |
| `make bench-sim`, `make cases` | the bench in Verilator without `signoff`, and the case files from the model |

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, Python 3 and, for `make model`, rumur. Build output goes to `build/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the bank, one module per file |
| `macros/` | behavioural models of the two fakeram macros, which the kit ships without one |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and Murphi models, generated case files |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, synthesis script and the floorplan, pin, grid, scan and check hooks |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, SLVT share |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records and pictures |
