# Jimma-Tiler

Jimma-Tiler is the depth-ordering tiler of a tile-based deferred GPU. It takes opaque primitives on a 384-bit
valid/ready port, sorts them into per-bin lists of 64 x 64 pixel bins (up to 32 x 32 bins a batch), culls what lies
behind each bin's depth bound, and streams each bin's list front to back to one of four raster pipes. It is built in
ASAP7 at 937.5 MHz as one top, `jimma_tiler`, and four copies of one hardened slice, `tiler_slice`, with
OpenROAD-flow-scripts and the project's own floorplan, power-grid and placement scripts.

![Routed top (release 1.4, run T24): west region with the buffer macros, four slices, east column](runs/images/jimma_tiler_route.png)

Release 1.4 is one `make -k -j3 signoff SIGNOFF_FLAGS=--release` in a clean clone with an empty build folder, begun
at commit da51b9e, resumed at commit 7b1a3b1 from the top's repair stage and at commit f6d29ab from the top's final
stage, with the two top release runs repeated at commit a006bf5 (Release 1.4, below). All four configurations give
`SIGNOFF PASS` in their release runs: the slice, the ECO slice, the top (T24) and the ECO top (TE2). The top's final
stage mends its last hold misses on the routed layout by threshold swaps that keep every wire. The base revision is
signed off. The ECO revision misses the clock-wire target: the ECO routes every signal net again, so 503 of the ECO
slice's 723 clock nets get new wires, and three attempts to keep them failed (ECO route, below). It stays open in
signoff/pending, so the ECO revision, and release 1.4 as a whole, is not signed off. Every figure in the targets
table comes from release 1.4.

A second speed grade builds the same RTL at 1066.7 MHz with spare cells at both levels, as `tiler_slice_1067` and
`jimma_tiler_1067`, and takes the base's ECO as a metal-only change on the spares (`tiler_slice_1067_eco`,
`jimma_tiler_1067_eco`). `make signoff-1067` builds it in build folders of its own. Its release 2.3 was made in the
same way beside release 1.4, and all four configurations give `SIGNOFF PASS`. Its base revision is signed off, and
its ECO revision misses the clock-wire target as the base grade's does (Speed grade 1066.7 MHz, below). The base
grade has no spare cells, so a fix to it after tape-out needs every mask again.

RTL freeze is declared at commit dd3f5e3. The top's RTL has changed once since, at commit da51b9e, where node 0's
`BINNING_CYCLES` counts the walker's windows with updates rather than the chain flits (runs/binning_cycles.rst). The
ECO's RTL change is a patch in `eco/`, which make applies to a copy.

## Targets and results

Base revision: slice run S13 and top run T24 on it. ECO revision: ECO 9 on S13 with the unchanged top T24 (TE2).
Timing is at SS (setup) and at SS and FF (hold) with extracted parasitics, 5% OCV and 32 ps setup and 8 ps hold
uncertainty.

| Target | Limit | Base | ECO | Run |
|---|---|---|---|---|
| Appends per cycle (workload) | >= 3.9 | 4.00, also 4.000 at three setup slots | 4.00 | bench `+test=workload`; setup-slots script |
| Readout words per cycle (workload) | >= 0.95 | 0.997 | 0.997 | bench `+test=workload` |
| Slice setup | >= 0 | +17.1 ps | +11.4 ps | sign-off |
| Slice hold, SS and FF | >= 0 | +5.0 ps | +5.1 ps | sign-off |
| Top setup | >= 0 | +11.6 ps | +11.6 ps | sign-off |
| Top hold, SS and FF | >= 0 | +6.5 ps (FF), +25.7 ps (SS) | +6.5 ps, +25.7 ps | sign-off |
| Port register skew, `core_clk` in `func` | 53.3 ps (5% of the period) | slice 15.2 ps, top 25.4 ps | slice 15.4 ps, top 25.4 ps | sign-off |
| Slew, capacitance | Liberty and 320 ps | pass at both levels | pass at both levels | sign-off |
| Clock arrival, top port registers and slice flops (flat) | within 30 ps of the mean | `core_clk` 16.8 ps (SS), 17.5 ps (FF); `ring_clk` 16.1 ps, 11.2 ps | 16.8, 17.5, 16.1, 11.3 ps | flat-timing script |
| Flat setup, flat hold over both levels | >= 0 | +11.6 ps; +5.0 ps (FF), in a slice | +11.4 ps; +5.1 ps (FF) | flat-timing script |
| SLVT share | <= 28% of cells | 0% at both levels | 0% | targets script |
| Slice utilisation (routed) | 52% +/- 2 points | 51.8% | 52.1% | targets script |
| Outline | slice <= 9,300 um2, top <= 56,000 um2, 5:1 strip | 9,263.5 um2 (95.04 x 97.47 um); 55,918.6 um2, 536.5 x 104.2 um (5.15:1) | unchanged | sign-off, targets script |
| Channels between slices | <= 12 um | 5.6 um | unchanged | targets script |
| Static IR drop (worst rail) | slice 1.0%, top 2.0% | 0.42%, 1.13% | 0.42%, 1.13% | sign-off |
| Routing, DRC, LVS | clean | clean at both levels | clean at both levels | sign-off |
| Antenna | no violation | not applicable: the kit has no antenna rules | not applicable | sign-off (N/A) |
| Scan shift, four-state reset | every chain shifts; no unknown control output | pass at both levels | pass at both levels | own scripts |
| ECO cells moved | <= 250 | - | 0 (265 added, 128 removed, none resized) | sign-off of `tiler_slice_eco` |
| ECO clock nets with the base's wires | all (frozen clock tree) | - | 220 of 723, open in signoff/pending | clock-wire script |

Port register skew is the worst of the three corners. Sign-off's `port_skew_ns` figure (38.0 ps for the slice, 25.4 ps
for the top) is the largest over both modes and both clocks, where `shift` and `ring_clk` have 500 ps bars.

The block holds 132,632 placed cells (32,520 at the top and 25,028 in each slice), against the requirements' figure of
about 107,000. The top keeps the edge functions of four bins and their next values in registers so that the walker
meets the clock, which the first estimate left out (specification, Size).

## Release 1.4

`make -k -j3 signoff SIGNOFF_FLAGS=--release` ran from 11:19 in a fresh clone of commit da51b9e with an empty build
folder, next to a read-only copy of the lock, beside the grade's release 2.3. The slice and the ECO slice rebuilt S13
and ECO 9 with their stage hashes and figures. Two attempts at the top, T22 and T23, missed hold at FF by under 1 ps
on one scan path, which the second detailed route moves after the repair stage. Commit 7b1a3b1 bars the flow's barred
cells in the top's repair step and keeps 10 ps of hold there, and commit f6d29ab adds the threshold swap to the top's
final stage (`flow/jimma_tiler/final_hold.tcl`): each launching flop of a hold path under 5 ps at FF on the final
extraction takes its RVT twin, whose outline, pins and obstructions are the same, where its setup keeps 15 ps. The
make was started again at each commit in the same clone, and every stage before the one that changed kept its hash. At
f6d29ab it ran from 17:44 to 19:00 and swapped one flop, `u_buffer.fetch_word[213]`, from -0.3 ps to +10.7 ps of hold.
Its two top release runs then failed only on the stale pending rows of that miss. Commit a006bf5 removed the rows, and
both runs were repeated with the make's own commands on the same databases; `--record` runs of the figure checks then
renewed the tops' hold rows in runs/signoff.csv. The release runs gave:

| Configuration | Verdict | Setup | Hold | Other figures |
|---|---|---|---|---|
| `tiler_slice` | SIGNOFF PASS, 30 checks | +17.1 ps | +5.0 ps | 25,028 cells, port skew 38.0 ps, IR 0.42% |
| `jimma_tiler` | SIGNOFF PASS, 31 checks | +11.6 ps | +6.5 ps | 32,520 cells, port skew 25.4 ps, IR 1.13%, 183.3 mW |
| `tiler_slice_eco` | SIGNOFF PASS, 30 checks | +11.4 ps | +5.1 ps | 265 cells added, 0 moved, 10,845 nets rerouted |
| `jimma_tiler_eco` | SIGNOFF PASS, 31 checks | +11.6 ps | +6.5 ps | T24's database with the ECO slice, 183.6 mW, frozen 26 of 26 |

Apart from those two runs, the make's one error came from the clock-wire script (503 of 723 clock nets moved), which
is listed in signoff/pending. The own scripts passed: flat timing at both revisions, scan shift (17 chains),
four-state reset and targets at both revisions, 4.000 appends per cycle at three setup slots, and 7 of 7 bad inputs
failing as expected. The hand-off views of both revisions were written and read back. The runs are recorded in
runs/binning_cycles.rst. The base grade's slice repairs its routed database without barring the flow's barred cells,
as release 1.2 did, so that its stage results stay those of S13, while the top's own repair step bars them.

### ECO route

A route that keeps the untouched wires in the ECO was tried three times (runs/eco_route.rst). Routing only the touched
nets over ordinary kept wires stopped on pins of untouched nets (DRT-1231). Holding every untouched net as a special
net kept every clock wire, but its first sign-off run (S12) lost the held nets' min-area patches, because the repair
stage's extraction writes every wire again without them. With the patches kept (ECO 10 on S13) it routed 581 nets
again and kept 719 of 723 clock nets identical, but its sign-off run failed routing, DRC and LVS on shorts and spacing
against held wires, which the detailed router does not check. The flow therefore still routes every net again after
the ECO and the repair stage, the ECO's clock nets get new wires (503 of 723 in releases 1.2 to 1.4), and the
clock-wire check fails on it. The sign-off command's frozen check, which holds the ECO slice's ports, pins, outline
and clock tree to the base's, passes.

### Earlier releases

Release 1.3 (commits da51b9e and 7b1a3b1; slice S13, top T23, ECO 9, ECO top TE1) was the same make before the top's
threshold swap. Its two top runs missed hold at FF by 0.35 ps on the path that T24 mends, and it was not signed off.
Release 1.2 (commit e6a3002, with its two top release runs repeated at 93db6ec; slice S13, top T21, ECO 9) gave
`SIGNOFF PASS` at all four configurations (runs/closure.rst, Release 1.2). Its base revision was signed off. Its ECO
revision, and so release 1.2 as a whole, was not, because the clock-wire target was missed as it is in release 1.4.
Its top counted `BINNING_CYCLES` on the chain flits. Release 1.1 (commit b33170e, slice S10, top T18, ECO try 4)
passed the four sign-off runs and the own scripts in one clean run, with the slice at 53.7% and flat windows 3.2 ps
inside their bound (runs/closure.rst, Release 1.1). Release 1.0 (commit 168d3ab, top run T15) passed the four sign-off
runs but not flat timing, which missed setup on `scan_in[10]` into `u_slice0` and the 30 ps clock arrival windows.

## Speed grade 1066.7 MHz

The grade builds the base revision's RTL again for a 1066.7 MHz core clock (937.5 ps), with the same bench, model,
pins, macro placement, power grid and clock structure (specification, Speed grade 1066.7 MHz). Its period and
budgets are in `constraints/budgets_1067.tcl`, its flow settings in `flow/scripts/grade_1067.mk`,
`flow/tiler_slice_1067` and `flow/jimma_tiler_1067`, and `make signoff-1067` builds it in `build/flow_1067`. SLVT is
loaded but barred everywhere except in setup repair.

Release 2.3 is one `make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release`, begun at 11:19 in a fresh clone of commit
da51b9e with an empty build folder, next to a read-only copy of the lock, and resumed at commits 7b1a3b1 (the top's
repair stage) and f6d29ab (the top's final stage) beside release 1.4. It rebuilt the slice (GS10) and the metal-only
ECO on its spares (GE9) with their stage hashes and figures, built the top (GT8) from synthesis on GS10's views and
formed the ECO top (GTE4). The top's final stage swapped one flop, `u_buffer.fetch_word[180]`, to its RVT twin, which
took its scan path from -2.7 ps to +8.9 ps of hold at FF. The four release runs, the own scripts on both revisions
with their bad inputs, the clock-wire comparison, the hand-off views of both revisions and the leakage ran in the
same make, which ended at 19:02. The two top release runs failed only on the stale pending rows of that miss and were
repeated at commit a006bf5 with the make's own commands (runs/binning_cycles.rst).

| Target | Limit at 1066.7 MHz | Release 2.3 | Run |
|---|---|---|---|
| Period | 937.5 ps | met at all four levels | sign-off |
| Slice setup, hold (SS and FF) | >= +15 ps (MO-3), >= 0 | +25.2 ps, +4.5 ps | GS10 sign-off: SIGNOFF PASS, 30 checks |
| Top setup, hold (SS and FF) | >= 0 | +19.4 ps, +8.4 ps (FF), +24.7 ps (SS) | GT8 sign-off: SIGNOFF PASS, 31 checks |
| ECO slice setup, hold | >= 0 | +16.7 ps, +4.1 ps | GE9 sign-off: SIGNOFF PASS, 30 checks |
| ECO top | `SIGNOFF PASS` | SIGNOFF PASS, 31 checks; frozen keeps every layer and passes 26 of 26 | GTE4 |
| Port register skew, `core_clk` in `func` | 46.9 ps, repair aim 41.9 ps | slice 17.8 ps, top 10.6 ps | sign-off |
| Slew, capacitance | Liberty and 320 ps | pass at all four levels | sign-off |
| Flat setup, hold over both levels | >= 0 | +19.4 ps; +8.7 ps (SS), +5.2 ps (FF), in a slice | flat-timing script |
| Flat clock windows, `core_clk` and `ring_clk`, SS and FF | 30 ps | 12.7, 16.5 ps; 20.5, 6.4 ps | flat-timing script |
| Every `set_max_delay` | <= 0.9 ns | 0.9 ns | sign-off sdc check |
| SLVT share | <= 28% at each level | slice 0.7% (182 cells), top 2.3% (796 cells) | targets script |
| Slice utilisation with, without spares | 52% +/- 2 points | 53.9%, 52.7% | GS10 targets script |
| Outline | as the base grade | unchanged: 95.04 x 97.47 um, 536.5 x 104.2 um | targets script |
| Static IR drop | slice 1.0%, top 2.0% | 0.48%, 1.29% | sign-off |
| Power, workload at TT | none | slice 43.4 mW, top 209.4 mW | sign-off |
| Standard-cell leakage, TT and SS | none | slice 23.2, 227.0 uW; top 31.7, 269.7 uW | `make GRADE=1067 leakage` |
| Placed cells | none | slice 26,391, top 35,328 | sign-off |
| Slice spares | | 60 clusters, 780 cells, 90.1 um2 | GS10 |
| Top spares | | 80 clusters, 1,040 cells, 120.1 um2, west region and east column | GT8 |
| Slice logic within 12 um of route of each spare function | | 77 to 80%, 99% within 28 to 31 um; the farthest cells lie in the port strips | GS10 targets script |
| ECO cells added, removed, resized, moved | 0 | 0, 0, 0, 0 at both levels | GE9, GTE4 sign-off |
| ECO spares taken | | 175 of 780 | GE9 (eco/grade_1067/metal_only.tcl report) |
| ECO nets routed again | | slice 11,347 (sign-off's count; the ECO's own report: 12,072, 280 of them touched, 161 new), top 0 | GE9, GTE4 sign-off |
| ECO changed layers | | slice M2 to M6 and V1 to V5 (every signal layer); top none | GE9 report, GTE4 frozen check |
| ECO clock wires | unchanged | 503 of 723 clock nets with new wires (open in signoff/pending) | GE9, clock-wire script |
| Scan shift, four-state reset, setup slots, bad inputs | pass | pass on both revisions: scan shift (17 chains), four-state reset and targets; 4.000 appends per cycle at three slots; 7 of 7 cases and both ECO cases fail as expected | own scripts |
| Hand-off views | written and read back | all four levels | `handoff`, `handoff-eco` |
| DRC, LVS, routing | clean | clean at all four levels | sign-off |

Apart from the two top runs, the make target ends with one error, from the clock-wire script, listed in
signoff/pending. Release 2.2's top, GT7, had moved two of the figures that GT5 had recorded, wire length by 2.4%
(250,274 against 244,424 um) and the excepted endpoints from 504 to 508, so runs/signoff.csv was renewed from GT7 by a
`--record` run of the figure checks, and GT8's runs passed their `record` check against those rows. The top's leakage
counts its own standard cells, without the slices', and is higher than release 2.1's (24.8 and 228.9 uW) because setup
repair took SLVT on 796 cells instead of 331. The base grade's routed databases, timed at 937.5 ps before the grade's
first run, missed by 112 ps at both levels (runs/grade_estimate.rst). Most of that was closed by sizing and LVT swaps
in the floorplan and global-route repair, so setup repair took SLVT on few cells, far under the 28% limit. No hard
path needed an RTL change.

Release 2.0 (commit 6404d7f, slice GS3 and top GT3) was the grade without spare cells, and release 2.1 (commit
20c242b, GS10, GE9, GT6 and GTE2) the grade with spares on the top's earlier RTL. Both gave `SIGNOFF PASS` at every
level (runs/grade_closure.rst, runs/spare_cells.rst). Release 2.0 and release 2.1's base revision were signed off.
Release 2.1's ECO revision, and so release 2.1 as a whole, was not, because it missed the clock-wire target as release
2.3's does. Release 2.2 (commits da51b9e and 7b1a3b1; GS10, GE9, GT7, GTE3) was the same make before the top's
threshold swap; its two top runs missed hold at FF by 2.7 ps, and it was not signed off.

CI runs the grade top's lock and design checks, `signoff run --early` on the grade's synthesised slice, which
includes its lock check, and `signoff validate` of the two ECO configurations. It leaves out the grade's placement
with its spare cells, the top's early run, the metal-only ECO and everything that needs a routed grade.

### Spare cells and the metal-only ECO

Both levels of the grade place clusters of spare cells after global placement (`flow/scripts/spare_cells.tcl`, with
each level's `place_spares.tcl`): two scan flops, two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2 and
a BUFx4 each, tied low by their own `TIELOx1`, on a 12 um grid, with half pitch by the readout walker and quarter
pitch by lane 0's word register (specification, Spare cells and the metal-only ECO). The spare flops are on the
`core_clk` register tree and in the scan chains from the start. The slice repairs setup 20 ps beyond the constraints
after the tree and 25 ps on the routed database, so that it signs off with at least 15 ps for an ECO that cannot
resize, and keeps a 100 ps reserve on the word register's flops that the change loads.

`eco/grade_1067/metal_only.tcl` makes the base's ECO (the bin's final bound in the end-of-bin record, with its flag)
on those spares: 14 spare flops for the bound's low bits, the rest from spare gates chosen by query, each new net
checked against the change's function before routing. No cell is added, removed, resized or moved. The ECO routes
every signal net of the slice again over its guides, as the base's ECO does, after the held route failed sign-off's
routing check (run GE1). `make signoff-1067` builds all four levels of the grade and runs their sign-off, its own scripts on
both revisions and the ECO's bad inputs.

The held route (GE1) failed sign-off's routing check on 66 corner-spacing violations against held wires, so the ECO
routes every signal net again. The word register's 21 bit pairs each take one cluster's gates on their D paths. At
half pitch the low bits took clusters 35 to 42 um away and missed setup by up to 108.6 ps (GE6). Quarter pitch beside
the register brought every XOR2 within 20 um (GE8). With the half-pitch ring kept as well, the slice's utilisation
went over its band (54.2%, GS8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tiler_pkg.sv` holds the shared sizes and word layouts |
| `models/` | Simulation models of the kit's SRAM macros and clock gate, used by the bench and by sign-off |
| `tb/` | Reference model and self-checking top-level bench |
| `constraints/` | SDC for each level, with the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configurations and the project's Tcl for each level |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and layout pictures |
| `tests/` | The project's own check scripts, with their test inputs and one bad input for each in `tests/cases/` |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off.
Where the command cannot serve the design, the item stays open in `signoff/pending` under a reason that starts with
`tool:`. No such item is open: the top's equivalence and RTL checks, which once counted the scan inputs of
`u_slice0`, pass since the top's chains enter `u_slice0` straight from `scan_in` (runs T12 and T14).
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and
the ASAP7 kit (`$PDK_ROOT/asap7`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice placed with the flow check, `signoff run --early` at both levels, the own checks' cases that need no built database (`make check-cases-ci`), and for the 1066.7 MHz grade the lock and design checks of the top, `signoff run --early` on its synthesised slice and `signoff validate` of its two ECO configurations (`make ci-grade`) |
| `make signoff-1067` | The 1066.7 MHz grade: both levels to GDS with their spare cells in `build/flow_1067`, the metal-only ECO revision in `build/eco_1067`, the four whole `signoff run`s, the own scripts on both revisions and their bad inputs, the hand-off views of both revisions in `build/handoff_1067` and the leakage figures |
| `make GRADE=1067 spare-pictures` | Pictures of both final levels of the grade with their spare clusters ringed |
| `make GRADE=1067 TARGET` | Any flow or own-check target above on the 1066.7 MHz grade, for example `make GRADE=1067 slice-route` or `make GRADE=1067 flat-timing` |
| `make leakage` | Standard-cell leakage of both final levels at TT and SS, a figure for the record |
| `make place` | Synthesis, floorplan and placement of the slice, then the top on the slice's final views (`SLICE_VIEW_SOURCE=3_place` for its placed ones) |
| `make final` | Both levels through clock tree, routing and GDS, the top's final stage with its hold threshold swaps (`make cts`, `make route` stop earlier) |
| `make -k -j3 signoff` | Both levels of both revisions to GDS, the four whole `signoff run`s, the project's own scripts and the hand-off views, independent parts side by side; `SIGNOFF_FLAGS=--release` makes the four runs release runs |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, workload at three setup slots, targets (utilisation, SLVT share, channels, outline, pin sides, routing layers) and flat timing over both levels, on the final results |
| `make clock-wires` | The ECO slice's clock wires against the base's; `make clock-wires-case` checks that a moved clock wire fails it (`make signoff` runs both) |
| `make flow-check` | Floorplan and scan checks on both placed databases |
| `make check-cases` | Each own check on its bad input from `tests/cases/`, passing only when the check fails with its expected line. Four cases plant their fault in a copy of the routed build (runs/own_checks.rst) |

`build/` is created by the flow; point it at a folder under `/var/cache` before a long run. Every stage is redone
when the content of its inputs changes.
