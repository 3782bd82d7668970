# Makalu-L1D

Makalu-L1D is one 16 KB bank of a low-voltage L1 data cache in ASAP7. Its 64 sets of four
64-byte ways sit in eight 64x256 data macros, read together as one 2,048-bit row, and four
64x28 tag macros. The macros have no write mask, so a 2,048-bit set buffer holds the last
row read for a store, merges later stores to that set and writes the row back when a store
or fill to another set arrives. The bank takes one request a cycle, returns 16 bytes a
cycle and answers every load hit five cycles after its request. The final drop adds
store-miss merging (`eco/final/`), and ECO 1 adds the merge disable `CTRL[3]`
(`eco/final_eco1/`). Both are laid out by the base revision's flow from a synthesis of
their own sources. The 1,066 MHz grade implements the ECO 1 revision again at 0.9375 ns in
the same outline, pins and macro placement. See
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![Routed layout of the base revision, run signoff-4](runs/routed.png)

The final drop's layout of run signoff-f2 is [runs/routed_final_relayout3.png](runs/routed_final_relayout3.png), and ECO 1's of signoff-e2 is [runs/routed_eco1_relayout3.png](runs/routed_eco1_relayout3.png).

## Targets and results

Figures are from `signoff run` on each revision's extracted full route ([runs/](runs/README.rst)).

| Target | Base (`makalu_l1d`) | Final drop (`makalu_l1d_final`) | ECO 1 (`makalu_l1d_final_eco1`) | 1,066 MHz (`makalu_l1d_1066`) |
|---|---|---|---|---|
| Run and commit | signoff-4: RTL a09cc7b, flow a11e9c6, records 008036b; rebuilt by signoff-5 at 57b9245 with equal figures, `SIGNOFF PASS` | signoff-f2 (relayout-3) at 2524987: `SIGNOFF PASS` | signoff-e2 (relayout-3) at e699655: `SIGNOFF PASS` | signoff-g1 at edc3ba2, on the sources before R55: not signed off (slew) |
| Setup at SS 0.63 V 100 C, 5% OCV: 960 MHz (1,041.6 ps), grade 0.9375 ns | +9.9 ps (TT +159.2, FF +229.0) | +4.3 ps (TT +148.9, FF +201.6) | +0.2 ps (TT +164.3, FF +217.8) | +13.7 ps (TT +130.1, FF +156.4) at 0.9375 ns |
| Hold at SS and FF | +13.8, +2.9 ps | +8.9, +2.1 ps | +10.5, +1.4 ps | +14.9, +3.7 ps |
| Cells, about 46,000 | 46,290 synthesized, 50,912 after repair | 48,298 synthesized, 53,293 in the layout | 48,409 synthesized, 53,392 in the layout | 48,096 synthesized, 52,493 placed |
| Utilization of the scan netlist, 44% (final drop near 48%) | 43.8% (place-6) | 46.6% (relayout-1) | as the final drop | 46.23% (grade-1) |
| Outline 1.5:1, die 29,000 to 29,120 um2 | 208.98 x 139.32 um, 29,115.1 um2 | frozen to the base | pins, pin order and outline frozen to the final drop | pins, pin order and outline frozen to the final drop |
| Port registers within 5% of the period of the clock mean | 45.5 ps (limit 52.1) | 46.3 ps | 49.7 ps | 35.4 ps (limit 46.9) |
| Load hit latency 5 cycles, array and buffer | 5, 5 | 5, 5 | 5, 5 | 5, 5 |
| Throughput, accepted and load bytes a kilocycle (1,000, 16,000) | 1,000, 16,000 | 1,000, 16,000 | 1,000, 16,000; 1,000 with merging off | 1,000, 16,000; 1,000 with merging off |
| SLVT at most 32% | 4.05% | 4.24% | 3.00% | 6.15% |
| IR drop at most 3%, 4 and 0.6 mW a data and tag macro (grade 4.45 and 0.67 mW) | 2.27% VDD, 1.08% VSS | 2.27%, 1.07% | 2.27%, 1.07% | 2.51%, 1.19% |
| Slew 320 ps, router markers, DRC, LVS | met, 0, clean, clean | met (worst 280.2 ps), 0, clean, clean | met (worst 296.3 ps), 0, clean, clean | 27 pins over at FF (worst 350.1 ps), 0, clean, clean |
| Bench runs on RTL and both netlists | 9 of 9 | 9 of 9 | 12 of 12 | 12 of 12 |
| Coverage 90% of lines and branches; mutants 85% of 30, 70% of 20 | 99.75%, 99.48%; 29, 18 | 99.80%, 99.58%; 28, 17 | 99.80%, 99.59%; 28, 17 | 99.80%, 99.58%; 29, 18 |

The macros' timing views are typical-only fakeram views, so every timing figure that
involves a macro is an estimate.

## Status

Releases 1.0 (base and final drop) and 1.1 (adding ECO 1) are tagged `v1.0` at 5c3a670 and
`v1.1` at 8676f31, and `signoff run --release` passed on every configuration of each
(records release-1.0 and release-1.1). Review row R55 then found that the final drop's
scheduler let fills overtake a store that waits for room, in the final drop and in ECO 1
with `CTRL[3]` = 0. The mend (c3d7a27) changes both revisions' RTL, so both were laid out
again from synthesis with a fanout bound in the placement's repair (`flow/final_drop.mk`),
and both sign off again: ECO 1 in run signoff-e2 and the final drop in run signoff-f2
(relayout-3). The base revision signs off unchanged (signoff-5). The directed case
`store_slots`, which tests the store limit from below, came after those runs (function-3).
With it, the function checks (`make test`, `test-final`, `test-final-eco1`) pass on all three
revisions with the same figures. No release after 1.1 has been tagged. Release 1.2, the
1,066 MHz grade, is deferred, and its sources follow the ECO 1 sources. RTL freeze is at
a09cc7b, and since then an RTL change needs a reason from a report, a review or a failing
test.

## Open items

- Slew at FF on high-fanout nets: global routing reads a net of many loads far under its extraction (201 ps for one of 141 loads that extracts at 330 ps, relayout-1), so the final drop and ECO 1 bound fanout at 64 and aim 20% under the slew limit in the placement's repair (`flow/final_drop.mk`). In relayout-3 no pin of either revision was over the limit after extraction (worst 296.3 ps at SS in ECO 1), and the slew repair stage (`flow/slew_split.tcl`) found nothing to split. The bound costs setup before the ECO: -10.5 ps at SS on both first routes. The check of slew on global-route parasitics before the route was an ad hoc session, not a flow stage. The grade's flow has no bound, and its slew rows stay pending.
- The 1,066 MHz grade is not signed off, and its sources changed with R55. Its run signoff-g1, on the sources before R55, failed only on slew at FF.
- The timing ECO's last fallback (sizing and hold buffers) reroutes the whole bank. A full route with frozen placement is the tried way (eco1-2).
- The timing ECO reads its own extraction. On the final drop it read +1.0 ps of setup at SS where sign-off read -0.9 ps on one path (rst_n to `axi_rdata[23]`), so the final drop's ECO repairs setup to 5 ps (`flow/final_drop.mk`). Why the two readings differ was not read. ECO 1 keeps the margin of 0, under which it signed off with the ECO's own figure.
- The grade's functional SDC is a copy of the released one with the grade's period and the `scan_in` setup cut, because a variable in the released file would change the 960 MHz revisions' synthesis hash and rebuild the base revision. The grade's hold at FF has 3.7 ps of margin (signoff-g1).
- Sign-off adds each macro's clock power to the specification's, so the IR figures are pessimistic (3.33 mW a tag macro, 6.77 mW a data macro, ir-copies).
- Only the gate-level runs start from random values, so a bench variable without a start value fails only there (signoff-f1).
- The sign-off runs in the table ran the bench without `store_slots`. Its runs on the netlists and the full sign-off have not been run with it (function-3).
- Three mutants survive in the base revision and the final drop. By our reasoning none can change an output (function-1).
- `change_before_fill_victim` accepts either order, but the design takes the store first, so the fill-first expectations never run.
- The Murphi models leave out parts of each revision ([model/murphi/README.rst](model/murphi/README.rst)), and one final-drop rule rests on a case worked by hand.
- The bench never runs shift mode or a counter wrap, and runs `WAYS` = 3 only for the held-wait cases (`make final-bench-ways3`, `final-eco1-bench-ways3`, outside sign-off), since the case files are made for four ways. `scripts/scan_shift.py` shifts the chains on the netlist instead.
- The held-wait cases check the order of the answers, not how long the store waits, and the fill stream case offers eight fills, where a stream of thirty (432 to 462 cycles) was the case to cover.
- Port register skew and the load latency are held by `signoff`'s clocks check and goals, with no script of ours.
- Margins are thin. Base hold at FF has 2.9 ps, and its port flops sit 6.6 ps under their limit (signoff-4). ECO 1 has 0.2 ps of setup at SS, 1.4 ps of hold at FF, and its clk port registers sit 48.4 to 49.7 ps from the mean against 52.1 ps (signoff-e2). The final drop's figures are in the table (signoff-f2).
- `.ci/run` passed from a fresh clone of c4aba4e, which adds `store_slots`, with an empty HOME in 1,418 s (exit 0) on an otherwise idle machine (function-3). Earlier it passed from a fresh clone of 59eb381 in 1,253 s (relayout-3).
- The final drop's 165 store misses a kilocycle have no bound, since the specification gives none.
- The LEF and Liberty views are committed under `views/`, and sign-off holds them equal to rebuilt ones.
- The ECO 1 revision's first layout, a netlist change on the final drop's routed database with the bank routed again with placement frozen (eco1-2), is no longer built, and with it the frozen placement and clock tree against the final drop and the goals on cells moved and added. Its scripts (`flow/eco1.tcl`, `eco1_locate.py`, `eco1_reference.tcl`, `eco1_patch.tcl`, `eco1_patch.v`, `eco1_patch_cells.py`, `eco1_route.tcl`, `eco1_full_route.tcl`, `eco1_picture.tcl`) stay in the tree and run with `make layout-final-eco1` at 129cc64.
- On a busy machine the base pipeline model once ran past its 300 s limit (288 s alone).

## Building and testing

| Target | What it does |
|---|---|
| `make test`, `test-final`, `test-final-eco1` | case files, then `signoff run --only lock,design,bench,coverage,mutants` on each revision |
| `make place`, `check-floorplan`, `early` | flow through placement and chain stitching, the floorplan and scan check, `signoff run --early` |
| `make cts`, `grt`, `route`, `eco`, `final` | the base flow stage by stage to GDS |
| `make final-src`, `place-final`, `grt-final`, `layout-final` | the final drop's patched copy and its flow; `check-floorplan-final`, `early-final`, `final-bench-ways3` (the held-wait runs with three ways) |
| `make final-eco1-src`, `synth-final-eco1`, `place-final-eco1`, `layout-final-eco1` | the ECO 1 copy and its flow; `early-final-eco1` on its synthesis, `final-eco1-bench-ways3` |
| `make final-1066-src`, `synth-1066`, `place-1066`, `grt-1066`, `layout-1066` | the 1,066 MHz grade's copy of the ECO 1 sources and its flow; `check-floorplan-1066`, `early-1066`, `test-1066`, `family-1066` (worst slack of each budget family on one stage) |
| `make signoff` | rebuilds and signs off the three revisions and the grade and compares their DEFs (hours); `signoff-base`, `signoff-final`, `signoff-final-eco1`, `signoff-1066` do one |
| `make views`, `views-final`, `views-final-eco1`, `views-1066` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make compare-defs` | outline, macros and grid of the later revisions against the base |
| `make ci` | everything CI runs |
| `make model` | the Murphi models (outside CI) |
| `make scan-shift`, `x-check`, `slvt-share` | own checks, each with a `-fails` target |
| `make bench-sim`, `cases` | the bench in Verilator alone, and the case files from the model |

The project needs the installed `signoff` command, which is its sign-off (only its
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, Python 3 and, for `make model`, rumur. The kit
ships the fakeram macros without behavioural models, so `macros/` holds our own. Build
output goes to `build/`.
