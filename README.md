# Jimma-Tiler

Jimma-Tiler is the depth-ordering tiler of a tile-based deferred GPU. It takes opaque primitives on a 384-bit
valid/ready port, sorts them into per-bin lists of 64 x 64 pixel bins (up to 32 x 32 bins a batch), culls what lies
behind each bin's depth bound, and streams each bin's list front to back to one of four raster pipes. It is built in
ASAP7 at 937.5 MHz as one top, `jimma_tiler`, and four copies of one hardened slice, `tiler_slice`, with
OpenROAD-flow-scripts and the project's own floorplan, power-grid and placement scripts.

![Routed top: west region with the buffer macros, four slices, east column](runs/images/jimma_tiler_route.png)

The design is **not signed off**. Slice run S10 passes every check of a whole `signoff run` except the recorded
wire length, which a `--record` run refreshes (runs/closure.rst). The top's run T12 on S10 and the functional ECO
were still running when this revision was written; signoff/pending lists what is open.

RTL freeze is declared at commit dd3f5e3, the last RTL change. From there on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Appends per cycle (workload) | >= 3.9 | 4.00, also at 3 and 4 setup slots | bench `+test=workload`, commit b85aea8; runs/function.rst |
| Readout words per cycle (workload) | >= 0.95 | 0.997 | bench `+test=workload`, commit b85aea8 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at both levels | runs S7 and T10 sign-off |
| Slice cells | about 24,000 | 25,218 routed | run S7 |
| Top cells | about 11,000 | 32,193 routed | run T10 |
| Slice setup at SS, 1066.67 ps, OCV 5%, 32 ps uncertainty | WNS >= 0 | -1.5 ps, two endpoints of one input port | run S7 sign-off |
| Slice hold at SS and FF | >= 0 | +1.5 ps | run S7 sign-off |
| Top setup, same conditions | WNS >= 0 | +15.4 ps, also flat over both levels | run T10 sign-off, flat timing |
| Top hold at SS and FF | >= 0 | +0.8 ps at FF, also flat | run T10 sign-off, flat timing |
| Slew | <= 320 ps | slice 4 pins over (335 ps); top passes | runs S7, T10 sign-off |
| Port register skew | 53 ps | slice 13.5 ps; top 42.2 ps (`core_clk`, SS) | runs S7, T10 sign-off |
| Clock arrival, top port registers and slice flops | within 30 ps of the mean at SS and FF | `core_clk` 38.7 ps (SS), 28.2 ps (FF); `ring_clk` 70.5 ps, 30.3 ps | run T10, flat timing |
| SLVT share | <= 28% of cells | 0% at both levels | runs S7, T10, targets script |
| Slice utilisation (routed) | 52% | 53.9% | run S7, targets script |
| Channels between slices | <= 12 um | 5.6 um | run T10, targets script |
| Outline | 5:1 strip | 534.8 x 102.1 um, 5.24:1 | run T10, targets script |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.44% (VDD), 0.41% (VSS); top 1.18% (VDD), 0.87% (VSS) | runs S7, T10 sign-off |
| Routing, DRC, LVS | clean | clean at both levels | runs S7, T10 sign-off |
| Scan shift, four-state reset | every chain shifts; no unknown control output | pass at both levels | runs S7, T10 |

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
| `tests/` | The flow check script and its cases |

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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice placed with the flow check, and `signoff run --early` at both levels |
| `make place` | Synthesis, floorplan and placement of the slice, then the top on the slice's final views (`SLICE_VIEW_SOURCE=3_place` for its placed ones) |
| `make final` | Both levels through clock tree, routing and GDS (`make cts`, `make route` stop earlier) |
| `make signoff` | Both levels to GDS, `signoff run` whole at each level, then the project's own scripts |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, workload at three setup slots, targets (utilisation, SLVT share, channels, outline, pin sides, routing layers) and flat timing over both levels, on the final results |
| `make flow-check` | Floorplan and scan checks on both placed databases |

`build/` is created by the flow; point it at a folder under `/var/cache` before a long run. Every stage is redone
when the content of its inputs changes.
