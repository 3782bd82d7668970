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

![Routed layout of run signoff-4](runs/routed.png)

*Routed layout of the base revision, run signoff-4: data macros in two rows of facing pairs,
the four tag macros stacked in the centre band with small gaps, logic in the channels and
the band.*

## Targets and results

The project holds three revisions of the bank. The base revision is the RTL in `rtl/`. The
final drop adds store-miss merging through the patches in `eco/final/`, in the same
outline, pins, macro placement and grid. The ECO 1 revision adds `CTRL[3]`, a store-miss
merging disable, to the final drop as a functional ECO on its routed database (patches in
`eco/final_eco1/`, netlist script `flow/eco1.tcl`), with the bank routed again in full and
no cell moved. Figures from `signoff run` are on parasitics
extracted from each revision's full route: the base revision in run signoff-4 (RTL
a09cc7b, flow of a11e9c6, views and records of 008036b), the final drop in run signoff-f1
(the same RTL with `eco/final/rtl.patch`, flow of 0b6e9b3), and the ECO 1 revision in run
eco1-2 (the final drop's placement with the ECO's 41 cells, routed again in full with the
scripts of ee728d5, signed off at cfa8ae9).

| Target | Specification | Base revision | Final drop | ECO 1 | Run |
|---|---|---|---|---|---|
| Clock | 960 MHz (1,041.6 ps), setup at SS 0.63 V 100 C with 5% OCV | met, +9.9 ps at SS (+159.2 ps at TT, +229.0 ps at FF) | met, +3.4 ps at SS (+182.1 ps at TT, +232.4 ps at FF) | met, +2.5 ps at SS (+166.8 ps at TT, +245.3 ps at FF), after 70 threshold swaps | signoff-4, signoff-f1, eco1-2 |
| Hold | met at SS and FF | met, +13.8 ps at SS and +2.9 ps at FF | met, +7.8 ps at SS and +5.6 ps at FF | met, +9.8 ps at SS and +2.4 ps at FF | signoff-4, signoff-f1, eco1-2 |
| Size | about 46,000 cells, `WAYS` 3 or 4 | 46,290 cells synthesized with `WAYS` = 4 (36,441 with 3 at the first synthesis), 50,912 after the tree and repair | 48,238 cells synthesized, 52,686 after the tree and repair | 48,355 cells in the resynthesis; the final drop's layout with 41 cells added and 68 resized, none moved | signoff-4, signoff-f1, eco1-2 |
| Utilization | scan netlist's cell area 44% of the core outside the macros (final drop near 48%) | 43.8% (`scripts/check_floorplan.py`) | 46.22% | equal to the final drop (cells added in filler sites) | place-6, grt-f1, eco1-2 |
| Outline | 1.5 times wider than tall, die area 29,000 to 29,120 um2 | die 208.98 x 139.32 um (29,115.1 um2), core 205.848 x 135.00 um | equal to the base revision (frozen) | equal to the final drop (frozen with pins, pin order, placement and clock tree) | signoff-4, signoff-f1, eco1-2 |
| Port registers | within 5% of the period of the clock's mean arrival | met, at most 45.5 ps from the `clk` mean (limit 52.1 ps) | met, at most 40.1 ps | met, at most 40.0 ps | signoff-4, signoff-f1, eco1-2 |
| Load latency | at most 5 cycles, equal from array and buffer | 5 and 5 | 5 and 5 | 5 and 5 | signoff-4, signoff-f1 (workload run), eco1-2 |
| Throughput | one request a cycle, 16 bytes a cycle | 1,000 accepted and 16,000 load bytes a kilocycle | 1,000 accepted and 16,000 load bytes a kilocycle, 165 store misses a kilocycle | 1,000 accepted and 16,000 load bytes a kilocycle, 165 store misses a kilocycle; 1,000 accepted with merging off | signoff-4, signoff-f1 (workload run), eco1-2 |
| SLVT share | at most 32% of cells | 4.05% | 3.54% | 3.67% | signoff-4, signoff-f1, eco1-2 |
| Static IR drop | at most 3% per rail, 4 mW per data macro and 0.6 mW per tag macro | met, 2.27% on VDD and 1.08% on VSS, with sign-off's heavier macro power (see below) | met, 2.27% and 1.07% | met, 2.27% and 1.07% | signoff-4, signoff-f1, eco1-2 |
| Slew | Liberty's and the SDC's limit (320 ps) | met, after one threshold swap in the ECO stage | met | met | signoff-4, signoff-f1, eco1-2 |
| Routing | no router marker | none; the router converged in 8 passes | none; 8 passes | none; the ECO-placed bank routed again in full in 8 passes, 35,433 nets with changed wiring | signoff-4, signoff-f1, eco1-2 |
| DRC, LVS | no class of error beyond a stock block's; every pin on its net | clean (DRC on the deck's 59 sampled windows) | clean | clean | signoff-4, signoff-f1, eco1-2 |
| Bench | every run passes | 9 of 9 runs pass on the RTL and both netlists | 9 of 9 runs pass on the RTL and both netlists | 12 of 12 runs pass on the RTL and both netlists | signoff-4, signoff-f1, eco1-2 |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.48% of branches | 99.80% of lines, 99.57% of branches | 99.80% of lines, 99.58% of branches | signoff-4, signoff-f1, eco1-2 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | signoff-4, signoff-f1, eco1-2 |

Power on the workload run is 86.0 mW, 67.5 mW of it in the macros (signoff-4). Sign-off
charges each macro its Liberty's clock power and leakage (2.7 mW for either size) with the
requirements' 4 mW or 0.6 mW added, so each tag macro counts 3.33 mW in the IR analysis,
5.5 times the requirements' figure, and the grid is sized for that. Run records are in
[runs/](runs/README.rst). The macros' timing views are typical-only fakeram views,
so every timing figure that involves a macro is an estimate.

The final drop was routed and signed off in run signoff-f1 (same flow, RTL a09cc7b with
`eco/final/rtl.patch`, bench fixed in 5c3a670). It passes every check: setup +3.4 ps at SS, hold +5.6 ps
at FF, port flops within 40.1 ps of the `clk` mean, IR drop 2.27% and 1.07%, no router
marker, DRC and LVS clean, and the pins, pin order and outline equal to the base
revision's. Its bench passes 9 of 9 runs with every directed case of review rows R18 to
R35, with 99.80% of lines, 99.57% of branches, 29 of 30 and 18 of 20 mutants, and 165
store misses a kilocycle in its workload run. `make compare-defs` finds the two routed
DEFs equal in outline, macro placement and all 53,516 supply shapes
([runs/compare_defs.txt](runs/compare_defs.txt)).

## Status

**The base revision is signed off.** `make signoff-base SIGNOFF_ARGS=--record` gave
`SIGNOFF PASS makalu_l1d: 29 passed` in run signoff-4, with `signoff/pending` empty
and the scan shift, four-state and SLVT checks passing (commit 008036b, and again
with the flow of 0b6e9b3, which changed nothing on the base). The classes that signoff-3
left open are closed at their causes:

- Static IR drop, 5.98% to 2.27%. About 90% of the drop lay in the two M7 straps that
  crossed the tag macro stack, between the chip's VDD rows 32.4 um apart. M7 can be no
  wider than 0.64 um, so the M7 straps now stand every 1.8 um (four VDD straps over the
  stack), and the tag macro grids lost their north and south halos, which overlapped
  across the 48 nm gaps ([runs/ir-copies.rst](runs/ir-copies.rst)).
- Slew, 57 pins to none. The repairs after the tree no longer remove buffers (grt-6), and
  the ECO stage swaps the driver of any net with a pin over the limit to its SL twin, which
  cleared the one pin that extraction showed (325.5 ps).

**The final drop is signed off.** `make signoff-final SIGNOFF_ARGS=--record` gave
`SIGNOFF PASS makalu_l1d_final: 30 passed` in run signoff-f1 (commit 5c3a670), with the
frozen pins, pin order and outline equal to the base revision's and the own checks
passing. Its first sign-off run had failed four random-start gate-level runs. The cause was
16 state variables of the final drop's bench patch without a start value, which the random
start also covers. The RTL and the layout did not change.

The base revision and the final drop are signed off, by `make signoff-base` and
`make signoff-final` runs on the same flow (0b6e9b3), with no pending row of theirs. Their
benches changed since then only in the base case `change_before_fill_victim` (see below),
and both passed sign-off again with it in run eco1-2's `make signoff` and in release 1.1.

**Release 1.0 is commit 5c3a670.** `signoff run --release` gave `SIGNOFF PASS` on both
configurations there (`makalu_l1d`: 30 passed, `makalu_l1d_final`: 31 passed), with every
main figure within its recorded value ([runs/release-1.0.rst](runs/release-1.0.rst)).

**The ECO 1 revision is signed off.** `make signoff SIGNOFF_ARGS=--record` at cfa8ae9 gave
`SIGNOFF PASS makalu_l1d_final_eco1: 30 passed` in run eco1-2
([runs/eco1-2.rst](runs/eco1-2.rst)), beside `SIGNOFF PASS` on the base revision (29
passed) and the final drop (30 passed), with the own checks passing on all three and
`make compare-defs` finding the final drop's and the ECO 1 revision's DEFs equal to the
base's in outline, macros and all 53,516 supply shapes. The ECO's layout is proved
equivalent to a synthesis of the patched RTL, with the pins, pin order, outline, placement
and clock tree frozen (41 cells added, none moved), setup +2.5 ps at SS and hold +2.4 ps at
FF, no router marker and a clean DRC deck and LVS. The first ECO route (run eco1-1, see
[runs/eco1-1.rst](runs/eco1-1.rst)) routed only the touched nets, with every other net held
as special wiring, and left 44 corner spacing markers: the router's checker does not hold
that rule against special wiring, and releasing the held partners as regular nets did not
converge. The ECO-placed bank was therefore routed again in full with placement frozen, the
fallback of review row R38, in 1 h 50 min at 8 threads (`ECO1_ROUTE=full`, the default;
`ECO1_ROUTE=touched` runs eco1-1's method).

**Release 1.1 is tagged `v1.1`.** After that `make signoff` run, `signoff run --release`
gave `SIGNOFF PASS` on all three configurations at commit 65004bc (`makalu_l1d`: 30 passed,
`makalu_l1d_final`: 31 passed, `makalu_l1d_final_eco1`: 31 passed), with every main figure
within its recorded value ([runs/release-1.1.rst](runs/release-1.1.rst)). The tag adds only
this README and the run records to that commit.

![ECO 1 cells](runs/eco1_cells.png)

*The ECO 1 revision's 41 new cells (red), placed in run eco1-1 and kept in eco1-2: the register block's flops and read
terms at the north edge and in the band, the copy of `CTRL[3]` with its delay cells and the
gates of the P1 decision in the band.*

RTL freeze is declared at commit a09cc7b, the last change to `rtl/`. From here an RTL
change needs a reason from a report, a review or a failing test, stated in its commit and
its run record. No report so far calls for one in the base revision.

Other open items:

- The ECO stage repairs setup, slew and hold by threshold swaps, which need no new route
  (signoff-f1 needed 13 swaps for setup and 2 for hold, eco1-2 70 for setup and 2 for
  hold). Its last fallback, sizing and hold buffers with a new route of their nets, still
  starts the router afresh on the whole bank, and has not been needed since signoff-3. It
  was not moved onto an incremental route: every router session reruns pin access, track
  assignment and three passes over every window and its checker finds markers in the flow's
  own route (run eco1-1), and the route with the other nets held as special wiring cannot
  see corner spacing against them (run eco1-2). Where the fallback is needed, a full route
  with placement frozen, as in `flow/eco1_full_route.tcl`, is the tried way.
- Sign-off charges each tag macro 3.33 mW and each data macro 6.77 mW, the Liberty's clock
  power and leakage with the requirements' 0.6 mW and 4 mW added, so the IR figures are
  pessimistic against the requirements' power.
- The final drop's bench relied on zero-started variables until its first sign-off run
  found it. The function checks on the RTL start at zero, so only the gate-level runs of
  `signoff` show such a fault.
- The final drop's stage hashes (`mk/flow.mk`) name its RTL files by absolute path, since
  its flow is given the patched copy in `build/final/src` that way. A checkout in another
  folder that reuses a build folder therefore rebuilds the final drop from synthesis, and the
  ECO 1 revision after it. An empty build folder, or a checkout at the same path, is not
  affected. Hashing the paths relative to the checkout would rebuild both once.
- Three mutants survive in both revisions which, by our reasoning, cannot change an output:
  the reset value of one pseudo-LRU bit (every way is touched by its fill or its opening
  store before a victim is chosen), the return queue's full guard (return slots are
  reserved, so the queue is never full), and the row read register's capture in reset (the
  register is read only in the cycle after a capture that follows a macro read, so any
  other capture is overwritten first).
- The directed case `change_before_fill_victim` accepts either order of a store accepted one
  cycle before a fill's first beat, as the interface document allows. The testbench takes the
  order from the store's response, or from an eviction that comes first, and holds the bank
  to that order. With the store first the fill evicts the other way's M line with its bytes
  and X stays in M. With the fill first X is dropped without an eviction and the store
  misses. The case file gives the later loads and evictions for each order. The design takes
  the store first in this case, so the fill-first expectations do not run in the regression.
- The Murphi models leave out parts of each revision, listed in
  [model/murphi/README.rst](model/murphi/README.rst). One final-drop rule (a stale fill is
  dropped before a store to its line is decided) rests on a case worked by hand, since no
  model holds two held ways in one set.
- The bench never runs shift mode, `WAYS` = 3, or a counter wrap. The chains are shifted
  on the netlist by `scripts/scan_shift.py` instead.
- Skew and insertion delay at the port registers, and the load latency, are held by the
  `signoff` command's own clocks check and goals, so the project has no script of its own
  for them.
- Hold at FF has 2.9 ps of margin in the base revision, and its port flops 6.6 ps below
  their limit.
- CI, with the three revisions' tests, the flows of base and final drop through placement
  and the ECO 1 revision's early check side by side, ran 18.3 minutes (1,100 s) from a
  fresh clone with an empty `HOME` at the release 1.1 commit 8676f31, exit 0, on this
  15-core machine with no other job running (16.9 minutes at 4c42430; 29.8 minutes there
  with the tests one after the other).
- The final drop's store-miss figure (165 store misses a kilocycle in its workload run) has
  no bound: the plan states no throughput for a store stream.
- The LEF and Liberty views of the three revisions are committed under `views/`, written by
  `make views`, `make views-final` and `make views-final-eco1`, and sign-off holds them equal
  to the rebuilt ones (`[[rebuilt]]`).
- The ECO 1 revision has 2.5 ps of setup margin at SS and 2.4 ps of hold margin at FF on the
  sign-off extraction (run eco1-2).
- The ECO script finds the nets to gate by random simulation against a generic synthesis of
  the released RTL, and `signoff`'s equivalence check is what proves the result. A change of
  the final drop's synthesis can make the script gate other nets, which that check then
  judges.
- `make model` runs every model; at 4 threads on a busy machine the released base pipeline
  model ran past its 300 s limit once (alone, 288 s).

## Building and testing

The test command is `make test`: it checks that the case files are what the reference
model writes, then runs the lock, design, bench, coverage and mutant checks through
`signoff`. Other targets:

| Target | What it does |
|---|---|
| `make test` | case files, then `signoff run --only lock,design,bench,coverage,mutants` on the base revision |
| `make test-final` | the same for the final drop, through `signoff/makalu_l1d_final.toml` |
| `make test-final-eco1` | the same for the ECO 1 revision, through `signoff/makalu_l1d_final_eco1.toml` |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching, with the checks that stop the flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets; `check-floorplan-fails` shows it fail on a turned macro |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage: clock tree with repair at both corners, global route, detailed route, the timing ECO on extracted parasitics, fill and GDS |
| `make signoff` | rebuilds the three revisions to GDS, signs off each (`signoff run` and the own checks) and compares their DEFs with the base's (hours); `signoff-base`, `signoff-final` and `signoff-final-eco1` do one revision; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-src` | the final drop's sources: a copy of the base with `eco/final/*.patch` applied, in `build/final/src` |
| `make place-final`, `grt-final`, `layout-final` | the final drop through the same flow, as flow variant `final`; `check-floorplan-final` and `early-final` as for the base |
| `make final-lint`, `final-bench-sim`, `final-synth-area` | lint, the bench without `signoff`, and the scan netlist's area, of the final drop |
| `make final-eco1-src`, `synth-final-eco1`, `layout-final-eco1` | the ECO 1 revision's sources (the final drop's copy with `eco/final_eco1/*.patch`), the resynthesis that its layout is proved against, and the ECO on the final drop's routed database (netlist change, route of the whole bank with placement frozen, or of the touched nets with `ECO1_ROUTE=touched`, timing ECO, fill and GDS); `early-final-eco1` holds its constraints on the resynthesis |
| `make compare-defs` | compares the final drop's and the ECO 1 revision's routed DEFs with the base's (macros, grid, outline); `compare-defs-fails` shows it fail on a moved macro and a missing strap |
| `make views`, `views-final`, `views-final-eco1` | hand-off views of each revision (GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC) in `build/views/` |
| `make ci` | the three revisions' tests beside the flow of base and final drop through placement and the ECO 1 revision's early check, as CI runs them (`.ci/run` calls it) |
| `make model` | the Murphi models of the three revisions (needs rumur; outside CI) |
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
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and Murphi models, generated case files (the final drop's in `tests/cases/final/`, the ECO 1 revision's in `tests/cases/final_eco1/`) |
| `eco/final/`, `eco/final_eco1/` | the final drop's RTL and bench changes, as patches on `rtl/` and `tb/`, and the ECO 1 revision's, as patches on the final drop's copy |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, synthesis script and the floorplan, pin, grid, scan, clock, repair, ECO and check hooks, and the ECO 1 scripts (`eco1*`) |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, SLVT share, and the DEF comparison of the revisions |
| `signoff/` | sign-off configurations of the three revisions, the locked limits and the pending list |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records and pictures |
| `views/` | LEF and Liberty (SS, FF) of each revision, written by `make views`, `make views-final` and `make views-final-eco1` |
