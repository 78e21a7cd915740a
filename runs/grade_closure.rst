Grade 1066.7 MHz: closure runs
===============================

The grade's runs start from the base grade's scripts with the grade's budgets (``constraints/budgets_1067.tcl``) and
SLVT free to setup repair only (``flow/scripts/grade_1067.mk``). All runs use 8 threads.

GS1: first slice
----------------

The slice went from synthesis to GDS in 48 minutes without a change to the base grade's scripts. The estimate on S13
(Grade 1066.7 MHz: the base grade's routed design at 937.5 ps) had read 396 failing endpoints and up to 8.1% of the
cells to swap, but most of the closing was done before setup repair reached SLVT. The floorplan step's repair sized
the netlist for the shorter period, and the global-route repair, which keeps SLVT barred, took the estimate from
-183.6 ps to +0.2 ps with LVT swaps and upsizing::

    0* | ... |  -183.565 |  -865.6 | -7869.6 | 220 | u_coverage.range_sum\[42\]$_DFF_P_/D
    final | 2 | 109 | 5 | 0 | 4 | +0.0% | 0.226 | 0.0 | 0.0 | 0 | u_coverage.plane_edge_sum\[77\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 109 instances: 40 up, 0 up match, 0 down, 69 VT

On the routed database the repair stage read -12.1 ps and closed it with 37 swaps to SLVT. The whole sign-off run
passed every check but two. ``record`` had no row yet, and ``clocks`` failed on one clock pin::

    slew/func/TT: 86.038 ps (at most 60), u_setup_slots.g_slot[2].setup_held[322]$_DFF_P_/CLK; 1 of 4022 pins over

That flop hung on a branch net of slot 2's gated tree, driven by a BUFx12 35 um away at (50.5, 76.1) um, beside the
six leaf buffers that the same net drives. The builder leaves such a register on the branch, where it gets the
branch's long wire. The grade's clock-tree step (``flow/tiler_slice_1067/cts.tcl``) now moves every register that
sits on a net which also drives tree buffers onto the output net of the nearest of those buffers, before the SRAM
clock pins are hung on their leaves. The base grade keeps its own step, so its stage hashes do not change for this.

GS2: slice with registers off the branch nets
---------------------------------------------

The step moved three registers. The repair stage read -6.9 ps before repair. Whole sign-off run: every check passes
but ``record``, which needed the grade's first row in runs/signoff.csv.

============================  ===========  ===========  ================
Figure                        S13 (base)   GS1          GS2
============================  ===========  ===========  ================
Period                        1066.67 ps   937.5 ps     937.5 ps
Setup, SS                     +17.1 ps     +5.4 ps      +9.4 ps
Hold, SS and FF               +5.0 ps      +4.8 ps      +4.3 ps
Port register skew            38.0 ps      32.1 ps      32.9 ps
Worst clock pin slew, TT      pass         86.0 ps      20.1 ps
Placed cells                  25,028       25,305       25,315
Cell area                     3,684 um2    3,710 um2    3,712 um2
Utilisation, routed           51.8%        52.2%        52.2%
SLVT cells                    0            46 (0.2%)    51 (0.2%)
Power (workload, TT)          38.0 mW      42.9 mW      42.9 mW
IR drop                       0.42%        0.48%        0.48%
Cell leakage, TT / SS         20.4 / 206.6 uW  -        21.1 / 210.9 uW
============================  ===========  ===========  ================

Utilisation and the outline stay in the base grade's band, so the outline is not derived again. Leakage is the
standard cells' alone, from ``make leakage`` (``tests/targets/leakage.tcl``), on S13 and GS2.
