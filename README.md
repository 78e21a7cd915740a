# Jimma-Tiler

Jimma-Tiler is the depth-ordering tiler of a tile-based deferred GPU. It takes opaque primitives on a 384-bit
valid/ready port, sorts them into per-bin lists of 64 x 64 pixel bins (up to 32 x 32 bins a batch), culls what lies
behind each bin's depth bound, and streams each bin's list front to back to one of four raster pipes. It is built in
ASAP7 at 937.5 MHz as one top, `jimma_tiler`, and four copies of one hardened slice, `tiler_slice`, with
OpenROAD-flow-scripts and the project's own floorplan, power-grid and placement scripts.

![Placed slice](runs/images/tiler_slice_place.png)

The design is **not signed off**. The RTL passes its bench at both levels; both levels are synthesised and placed;
clock trees, routing, GDS and a full sign-off run have not been made yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Appends per cycle (workload) | >= 3.9 | 4.00 | bench `+test=workload`, commit 5e8d756 |
| Readout words per cycle (workload) | >= 0.95 | 0.997 | bench `+test=workload`, commit 5e8d756 |
| Slice cells | about 24,000 | see runs/ | slice placement |
| Top cells | about 11,000 | see runs/ | top synthesis |
| Setup at SS, 1066.67 ps, OCV 5%, 32 ps uncertainty | WNS >= 0 | see runs/ | placement only |
| Hold at SS and FF | >= 0 | not run | needs the clock tree |
| SLVT share | <= 28% of cells | see runs/ | placement |
| Slice utilisation (routed) | 52% | not routed | |
| Channels between slices | <= 12 um | 8 um planned | top floorplan |
| Static IR drop | slice 1.0%, top 2.0% | not run | |

Every unmet or unmeasured target stands in `signoff/pending`.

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
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and
the ASAP7 kit (`$PDK_ROOT/asap7`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants` at both levels, the slice through global placement with the flow check, and `signoff run --early` at both levels |
| `make place` | Synthesis, floorplan and placement of the slice, its timing views, then the top |
| `make flow-check` | Floorplan and scan checks on both placed databases |

`build/` is created by the flow; point it at a folder under `/var/cache` before a long run. Every stage is redone
when the content of its inputs changes.
