# Jimma-Tiler

Jimma-Tiler is the depth-ordering tiler of a tile-based deferred GPU. It takes opaque primitives on a 384-bit
valid/ready port, sorts them into per-bin lists of 64 x 64 pixel bins (up to 32 x 32 bins a batch), culls what lies
behind each bin's depth bound, and streams each bin's list front to back to one of four raster pipes. It is built in
ASAP7 at 937.5 MHz as one top, `jimma_tiler`, and four copies of one hardened slice, `tiler_slice`, with
OpenROAD-flow-scripts and the project's own floorplan, power-grid and placement scripts.

![Routed top (release 1.2, run T21): west region with the buffer macros, four slices, east column](runs/images/jimma_tiler_route.png)

Release 1.2 is one `make -k -j3 signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder at
commit e6a3002. Its two top-level release runs were then repeated on its databases at commit 93db6ec, which removes
stale pending rows and corrects one port budget in the ECO top's configuration (below). Both levels of both
revisions give `SIGNOFF PASS` in release runs of `signoff` on these databases. The project's own scripts also pass at
both revisions: scan shift, four-state reset, setup slots, targets and flat timing over both levels. Release 1.2 is
therefore signed off at both levels of both revisions, with one item open in signoff/pending. The ECO routes every
signal net again, so its clock nets do not keep the base's wires, and the clock-wire comparison fails after three
attempts to keep them (ECO route, below). Every figure in the targets table comes from release 1.2.

A second speed grade builds the same RTL at 1066.7 MHz, as `tiler_slice_1067` and `jimma_tiler_1067`, with
`make signoff-1067` in build folders of its own. Its release 2.0 (commit 6404d7f) is signed off at both levels
(Speed grade 1066.7 MHz, below). The base grade was rebuilt from a clean clone at the same commit and gave release
1.2's figures in four release runs. The base grade has no spare cells, so a fix to it after tape-out needs every mask
again. The grade now carries spare cells at both levels and takes the base's ECO as a metal-only change on them
(`tiler_slice_1067_eco`, `jimma_tiler_1067_eco`). That is release 2.1 (commit 20c242b), signed off at all four
levels of the grade (Spare cells and the metal-only ECO, below).

RTL freeze is declared at commit dd3f5e3, the last RTL change to the base revision. The ECO's RTL change is a patch
in `eco/`, which make applies to a copy.

## Targets and results

Base revision: slice run S13 and top run T21 on it. ECO revision: ECO 9 on S13 with the unchanged top T21. Timing is
at SS (setup) and at SS and FF (hold) with extracted parasitics, 5% OCV and 32 ps setup and 8 ps hold uncertainty.

| Target | Limit | Base | ECO | Run |
|---|---|---|---|---|
| Appends per cycle (workload) | >= 3.9 | 4.00, also 4.000 at three setup slots | 4.00 | bench `+test=workload`; setup-slots script |
| Readout words per cycle (workload) | >= 0.95 | 0.997 | 0.997 | bench `+test=workload` |
| Slice setup | >= 0 | +17.1 ps | +11.4 ps | sign-off |
| Slice hold, SS and FF | >= 0 | +5.0 ps | +5.1 ps | sign-off |
| Top setup | >= 0 | +16.6 ps | +16.6 ps | sign-off |
| Top hold, SS and FF | >= 0 | +5.6 ps | +5.6 ps | sign-off |
| Port register skew, `core_clk` in `func` | 53.3 ps (5% of the period) | slice 15.2 ps, top 7.6 ps | slice 15.4 ps, top 7.6 ps | sign-off |
| Slew, capacitance | Liberty and 320 ps | pass at both levels | pass at both levels | sign-off |
| Clock arrival, top port registers and slice flops (flat) | within 30 ps of the mean | `core_clk` 8.6 ps (SS), 12.6 ps (FF); `ring_clk` 14.4 ps, 8.7 ps | 8.4, 12.7, 14.4, 8.8 ps | flat-timing script |
| Flat setup, flat hold over both levels | >= 0 | +16.6 ps; +5.0 ps | +11.4 ps; +5.1 ps | flat-timing script |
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

Port register skew is the worst of the three corners. Sign-off's `port_skew_ns` figure (38.0 ps for the slice, 28.7 ps
for the top) is the largest over both modes and both clocks, where `shift` and `ring_clk` have 500 ps bars.

The block holds 132,365 placed cells (32,253 at the top and 25,028 in each slice), against the requirements' figure of
about 107,000. The top keeps the edge functions of four bins and their next values in registers so that the walker
meets the clock, which the first estimate left out (specification, Size).

## Release 1.2

`make -k -j3 signoff SIGNOFF_FLAGS=--release` ran from 21:00 to 23:47 in a fresh clone of commit e6a3002 with an
empty build folder, next to a read-only copy of the lock. It built both levels of both revisions to GDS, ran the four
sign-off runs as release runs, the project's own scripts at both revisions, their bad inputs and the hand-off views.
The slice and the ECO slice rebuilt S13 and ECO 9 with the same stage hashes and figures. The top, T21, was built
from synthesis. Its release run failed slack and electrical only on two pending rows that nothing failed under any
more, and the ECO top's failed sdc on a `scan_out` budget of 535 ps, where the constraints give the west edge's
480 ps. Commit 93db6ec fixes both files, which no stage hash reads, and both top release runs were repeated on the
same databases:

| Configuration | Verdict | Setup | Hold | Other figures |
|---|---|---|---|---|
| `tiler_slice` | SIGNOFF PASS, 30 checks | +17.1 ps | +5.0 ps | 25,028 cells, port skew 38.0 ps, IR 0.42% |
| `jimma_tiler` | SIGNOFF PASS, 31 checks | +16.6 ps | +5.6 ps | 32,253 cells, port skew 28.7 ps, IR 1.13% |
| `tiler_slice_eco` | SIGNOFF PASS, 30 checks | +11.4 ps | +5.1 ps | 265 cells added, 0 moved, 10,845 nets rerouted |
| `jimma_tiler_eco` | SIGNOFF PASS, 31 checks | +16.6 ps | +5.6 ps | T21's database with the ECO slice, 183.5 mW |

The run is recorded in runs/closure.rst (Release 1.2). Against release 1.1:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Slice outline | 94.608 x 95.31 um, 9,017 um2 | 95.04 x 97.47 um, 9,263.5 um2 |
| Slice utilisation, routed | 53.7%, ECO 54.0% | 51.8%, ECO 52.1% |
| Top outline | 534.8 x 102.1 um (5.24:1) | 536.5 x 104.2 um (5.15:1), 55,918.6 um2 |
| Nets into `u_slice0`'s scan, reset and ring inputs | 4,758 um of wire, 39 repeaters and 39 other buffers | 3,529 um, 47 repeaters and 30 other buffers |
| Flat window `core_clk` at SS, FF (margin to 30 ps) | 25.4, 26.8 ps (4.6, 3.2 ps) | 8.6, 12.6 ps (21.4, 17.4 ps) |
| Flat window `ring_clk` at SS, FF (margin) | 21.1, 23.6 ps (8.9, 6.4 ps) | 14.4, 8.7 ps (15.6, 21.3 ps) |
| Slice setup, hold | +8.0, +3.8 ps | +17.1, +5.0 ps |
| Top setup, hold | +7.6, +3.4 ps | +16.6, +5.6 ps |
| Top port skew | 40.2 ps | 28.7 ps |
| ECO slice setup, hold | +4.1, +3.8 ps | +11.4, +5.1 ps |
| ECO nets routed again, clock nets with the base's wire | 11,764; 178 of 710 | 10,845; 220 of 723 |

These scripts changed after release 1.1, and none of the changes touches the RTL:

| Change | Scripts | Record |
|---|---|---|
| Slice outline from the frozen RTL's routed cell area at 52%, 95.04 x 97.47 um, and the top around it | `flow/*/floorplan.mk` | runs/closure.rst, Slice outline at 52% (run S11) |
| Top's scan inputs, resets and ring inputs level with `u_slice0`'s pins; ring input registers start at their pins | `flow/jimma_tiler/pins.tcl`, `place_before.tcl` | Top pin plan and input branch (run T19) |
| An input branch in each clock tree, from mid-strip back to the input strip; the repair step aims at a 25 ps window | `flow/jimma_tiler/cts.tcl`, `cts.mk`, `repair.tcl` | same |
| `scan_enable` timed in `shift` with the tester's budget; synchroniser bounds on data pins only; `scan_out` at the west edge's 480 ps | `constraints/*.sdc`, `signoff/*.toml`, `tests/flat_timing` | Scan enable timed in shift; Release 1.2 |
| Repair stage reads the parasitics for each corner, keeps 20 ps of setup and 15% of slew at the top, and repairs slew and load again after hold repair with the delay cells barred | `flow/scripts/repair_routed.tcl`, `flow/jimma_tiler/repair.tcl` | Top pin plan and input branch (runs T19 and T19b); Release 1.2 |
| Bad inputs for every own check, in `tests/cases/`, with `make check-cases` and sign-off faults; the setup-slots script judges its figures | `tests/`, `signoff/*.toml` | runs/own_checks.rst |
| Clock-wire comparison of the ECO slice against the base | `tests/clock_wires`, `eco/eco.mk` | runs/eco_route.rst |

### ECO route

A route that keeps the untouched wires in the ECO was tried three times (runs/eco_route.rst). Routing only the
touched nets over ordinary kept wires stopped on pins of untouched nets (DRT-1231). Holding every untouched net as a
special net kept every clock wire, but its first sign-off run (S12) lost the held nets' min-area patches, because the
repair stage's extraction writes every wire again without them. With the patches kept (ECO 10 on S13) it routed 581
nets again and kept 719 of 723 clock nets identical, but its sign-off run failed routing, DRC and LVS on shorts and
spacing against held wires, which the detailed router does not check. The flow therefore still routes every net
again after the ECO and the repair stage, the ECO's clock nets get new wires (503 of 723 in release 1.2), and the
clock-wire check fails on it. The sign-off command's frozen check, which holds the ECO slice's ports, pins, outline
and clock tree to the base's, passes.

### Earlier releases

Release 1.1 (commit b33170e, slice S10, top T18, ECO try 4) passed the four sign-off runs and the own scripts in one
clean run, with the slice at 53.7% and flat windows 3.2 ps inside their bound (runs/closure.rst, Release 1.1).
Release 1.0 (commit 168d3ab, top run T15) passed the four sign-off runs but not flat timing, which missed setup on
`scan_in[10]` into `u_slice0` and the 30 ps clock arrival windows.

## Speed grade 1066.7 MHz

The grade builds the base revision's RTL again for a 1066.7 MHz core clock (937.5 ps), with the same bench, model,
pins, macro placement, power grid and clock structure (specification, Speed grade 1066.7 MHz). Its period and
budgets are in `constraints/budgets_1067.tcl`, its flow settings in `flow/scripts/grade_1067.mk`,
`flow/tiler_slice_1067` and `flow/jimma_tiler_1067`, and `make signoff-1067` builds it in `build/flow_1067`. SLVT is
loaded but barred everywhere except in setup repair.

Release 2.0, below, is the grade without spare cells, as built at commit 6404d7f. From this commit on the grade's
scripts add spare cells and the metal-only ECO revision (release 2.1, further below), so the figures in the next
table describe release 2.0's databases and not what `make signoff-1067` builds now.

Release 2.0 is one `make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release` from a fresh clone of commit 6404d7f with an
empty build folder, next to a read-only copy of the lock (07:30 to 11:03). It built the slice (run GS3) and the top
(run GT3) from synthesis, and both release runs gave `SIGNOFF PASS` (30 and 31 checks). The own scripts and their
seven bad inputs passed in the same run, and the hand-off views were written to `build/handoff_1067` and read back.
The target's leakage step ran before the databases existed and failed, so the make ended with an error. Commit e29acf2
orders it after them, and `make GRADE=1067 leakage` then gave the leakage figures on the same databases. The runs are
recorded in runs/grade_closure.rst.

| Target | Limit at 1066.7 MHz | Grade, release 2.0 | Base, release 1.2 | Run |
|---|---|---|---|---|
| Period | 937.5 ps | met at both levels | 1066.67 ps | sign-off |
| Slice setup, hold (SS and FF) | >= 0 | +8.5 ps, +4.5 ps | +17.1, +5.0 ps | sign-off of GS3 |
| Top setup, hold (SS and FF) | >= 0 | +16.4 ps, +2.6 ps | +16.6, +5.6 ps | sign-off of GT3 |
| Port register skew, `core_clk` in `func` | 46.9 ps, repair aim 41.9 ps | slice 14.5 ps, top 7.1 ps | 15.2, 7.6 ps | sign-off |
| Slew, capacitance | Liberty and 320 ps | pass at both levels, worst 274.3 ps at the top | pass | sign-off |
| Flat setup, hold over both levels | >= 0 | +8.5 ps; +19.4 ps (SS), +2.6 ps (FF) | +16.6; +18.9, +5.0 ps | flat-timing script |
| Flat clock windows, `core_clk` and `ring_clk`, SS and FF | 30 ps | 15.4, 17.6 ps; 17.3, 5.4 ps | 8.6, 12.6; 14.4, 8.7 ps | flat-timing script |
| Every `set_max_delay` | <= 0.9 ns | 0.9 ns | 1.0 ns | sign-off sdc check |
| SLVT share | <= 28% at each level | slice 0.2% (52 cells), top 0.9% (311) | 0% | targets script |
| Slice utilisation (routed) | 52% +/- 2 points | 52.2% | 51.8% | targets script |
| Outline | as the base grade | unchanged: 95.04 x 97.47 um, 536.5 x 104.2 um | same | targets script |
| Static IR drop | slice 1.0%, top 2.0% | 0.48%, 1.27% | 0.42%, 1.13% | sign-off |
| Power, workload at TT | none | slice 42.9 mW, top 207.4 mW | 38.0, 183.2 mW | sign-off |
| Standard-cell leakage, TT and SS | none | slice 21.1, 210.9 uW; top 24.0, 220.8 uW | slice 20.4, 206.6 uW; top 18.4, 185.6 uW | `make leakage` |
| Placed cells | none | slice 25,315, top 33,693 | 25,028, 32,253 | sign-off |
| Scan shift, four-state reset, setup slots, bad inputs | pass | pass, 7 of 7 cases fail as expected | pass | own scripts |
| DRC, LVS, routing | clean | clean at both levels | clean | sign-off |

The top's leakage counts its own standard cells, without the slices'. The base grade's routed databases, timed at
937.5 ps before the first run, missed by 112 ps at both levels (runs/grade_estimate.rst). Most of that was closed by
sizing and LVT swaps in the floorplan and global-route repair, so setup repair took SLVT on 52 slice cells and 311
top cells only, far under the 28% limit. No hard path needed an RTL change.

Two faults were found on the way. The first slice run failed clock slew at one flop that the tree builder had left
on a branch net, and the grade's clock-tree step now moves such registers below the nearest buffer. The first top
run failed slew on one net, because the repair stage did not bar the flow's barred cells (the flow's own stages
bar them in each session). Its first slew repair used an HB1xp67 delay cell as a repeater on a 39 um wire. The
grade's repair stage now bars them as soon as the database is read (`REPAIR_BARS_DONT_USE`). The base grade keeps
its released repair stage, so that its stage results stay release 1.2's. That stage runs without the bar, and
release 1.2's sign-off runs passed with it.

The shared constraints and repair scripts changed for the grade, so the base grade's stage hashes are not release
1.2's. The base was therefore rebuilt with `make -k -j3 signoff SIGNOFF_FLAGS=--release` in a second fresh clone of
commit 6404d7f (07:30 to 11:11). All four release runs gave `SIGNOFF PASS` with release 1.2's figures (slice +17.07 /
+4.96 ps, ECO slice +11.38 / +5.13 ps, top and ECO top +16.64 / +5.62 ps), and the own scripts passed as before.
The clock-wire script failed as in release 1.2 (503 of 723 clock nets), under its pending row.

CI runs the grade top's lock and design checks, `signoff run --early` on the grade's synthesised slice, which
includes its lock check, and `signoff validate` of the two ECO configurations. It leaves out the grade's placement
with its spare cells, the top's early run, the metal-only ECO and everything that needs a routed grade.

### Spare cells and the metal-only ECO (release 2.1)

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
routing check (run GE1). `make signoff-1067` builds and signs off all four levels of the grade, its own scripts on
both revisions and the ECO's bad inputs.

Release 2.1 is one `make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release` from a fresh clone of commit 20c242b with an
empty build folder, next to a read-only copy of the lock (23:27 to 03:08). It built the slice (run GS10) and the top
(GT6) from synthesis, took the ECO on the slice's spares (GE9) and formed the ECO top (GTE2), and ran the four
sign-off runs as release runs, the own scripts on both revisions with their bad inputs, the clock-wire comparison,
the hand-off views of both revisions and the leakage. All four release runs gave `SIGNOFF PASS`, and their `record`
checks matched the rows that the trial builds GS9, GE8, GT5 and GTE1 wrote to runs/signoff.csv. The three final DEF
files are byte for byte those of the trial builds, so every figure below is theirs as well (runs/spare_cells.rst,
Release 2.1).

| Figure | Target | Release 2.1 | Run |
|---|---|---|---|
| Slice setup, hold with spares | >= +15 ps (MO-3), >= 0 | +25.2 ps, +4.5 ps | GS10 sign-off: SIGNOFF PASS, 30 checks |
| Slice utilisation with, without spares | 52% +/- 2 points | 53.9%, 52.7% | GS10 targets script |
| Slice spares | | 60 clusters, 780 cells, 90.1 um2 | GS10 |
| Top spares | | 80 clusters, 1,040 cells, 120.1 um2, west region and east column | GT6 |
| Slice logic within 12 um of route of each spare function | | 77 to 80%, 99% within 28 to 31 um; the farthest cells lie in the port strips | GS10 targets script |
| SLVT share | <= 28% at each level | slice 0.7% (182 cells), top 1.0% (331 cells) | targets script |
| ECO slice setup, hold | >= 0 | +16.7 ps, +4.1 ps | GE9 sign-off: SIGNOFF PASS, 30 checks |
| ECO cells added, removed, resized, moved | 0 | 0, 0, 0, 0 at both levels | GE9, GTE2 sign-off |
| ECO spares taken | | 175 of 780 | GE9 (eco/grade_1067/metal_only.tcl report) |
| ECO nets routed again | | slice 11,347 (sign-off's count; the ECO's own report: 12,072, 280 of them touched, 161 new), top 0 | GE9, GTE2 sign-off |
| ECO changed layers | | slice M2 to M6 and V1 to V5 (every signal layer); top none | GE9 report, GTE2 frozen check |
| ECO clock wires | unchanged | 503 of 723 clock nets with new wires (pending row) | GE9, clock-wire script |
| Top setup, hold | >= 0 | +16.0 ps, +5.3 ps | GT6 sign-off: SIGNOFF PASS, 31 checks |
| Top IR drop, power (workload, TT) | 2.0% | 1.29%, 209.4 mW | GT6 sign-off |
| ECO top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, frozen keeps every layer | GTE2 |
| Own scripts and bad inputs | pass | pass: scan shift (17 chains), four-state reset, targets and flat timing on both revisions (+16.0 ps setup; +5.2 ps hold at FF, +4.8 ps on the ECO revision), setup slots on the base (4.000 appends per cycle at three slots); 7 of 7 cases and both ECO cases fail as expected | GS10, GT6, GE9, GTE2 |
| Hand-off views | written and read back | all four levels | `handoff`, `handoff-eco` |
| Standard-cell leakage, TT and SS | none | slice 23.2, 227.0 uW; top 24.8, 228.9 uW | GS10, GT6 (`leakage`) |

The make target ends with an error, because the clock-wire script fails as listed in signoff/pending. Everything
else in it passed.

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
| `make final` | Both levels through clock tree, routing and GDS (`make cts`, `make route` stop earlier) |
| `make -k -j3 signoff` | Both levels of both revisions to GDS, the four whole `signoff run`s, the project's own scripts and the hand-off views, independent parts side by side; `SIGNOFF_FLAGS=--release` makes the four runs release runs |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, workload at three setup slots, targets (utilisation, SLVT share, channels, outline, pin sides, routing layers) and flat timing over both levels, on the final results |
| `make clock-wires` | The ECO slice's clock wires against the base's; `make clock-wires-case` checks that a moved clock wire fails it (`make signoff` runs both) |
| `make flow-check` | Floorplan and scan checks on both placed databases |
| `make check-cases` | Each own check on its bad input from `tests/cases/`, passing only when the check fails with its expected line. Four cases plant their fault in a copy of the routed build (runs/own_checks.rst) |

`build/` is created by the flow; point it at a folder under `/var/cache` before a long run. Every stage is redone
when the content of its inputs changes.
