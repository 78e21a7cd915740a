Grade 1066.7 MHz: closure runs
===============================

The grade's runs start from the base grade's scripts with the grade's budgets (``constraints/budgets_1067.tcl``) and
SLVT free to setup repair only (``flow/scripts/grade_1067.mk``). Up to GT1 the repair stage barred no cell before
its own steps, so SLVT was free there too (Repair stage with the flow's bars). All runs use 8 threads.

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
but ``record``, which needed the grade's first row in runs/signoff.csv. A ``--record`` run of the figure checks wrote
it, and the whole run repeated on the same database gave ``SIGNOFF PASS tiler_slice_1067: 30 passed``. That is not a
release run, which the grade has not had.

========================  ===============  =========  ===============
Figure                    S13 (base)       GS1        GS2
========================  ===============  =========  ===============
Period                    1066.67 ps       937.5 ps   937.5 ps
Setup, SS                 +17.1 ps         +5.4 ps    +9.4 ps
Hold, SS and FF           +5.0 ps          +4.8 ps    +4.3 ps
Port register skew        38.0 ps          32.1 ps    32.9 ps
Worst clock pin slew, TT  pass             86.0 ps    20.1 ps
Placed cells              25,028           25,305     25,315
Cell area                 3,684 um2        3,710 um2  3,712 um2
Utilisation, routed       51.8%            52.2%      52.2%
SLVT cells                0                46 (0.2%)  51 (0.2%)
Power (workload, TT)      38.0 mW          42.9 mW    42.9 mW
IR drop                   0.42%            0.48%      0.48%
Cell leakage, TT / SS     20.4 / 206.6 uW  -          21.1 / 210.9 uW
========================  ===============  =========  ===============

Utilisation and the outline stay in the base grade's band, so the outline is not derived again. Leakage is the
standard cells' alone, from ``make leakage`` (``tests/targets/leakage.tcl``), on S13 and GS2.

GT1: first top
--------------

The top was built from synthesis on GS2's views with the base grade's top scripts and the grade's budgets. Placement
ended at +0.3 ps and the tree stage at +3.0 ps on estimates after 123 resizes, 103 of them threshold swaps. The
global-route repair found 648 failing endpoints (the prepare stage's candidate corners worst, as the estimate on T21
had shown) and closed them to +10.2 ps. On the routed database the repair stage read -0.1 ps of setup and 2.5 ps of
hold before repair. It narrowed the ``core_clk`` port register window from 13.4 to 10.2 ps and the ``ring_clk`` one
from 13.0 to 9.6 ps, added 315 hold buffers and ended with 451 cells added or resized.

The whole sign-off run passes every check except three:

- ``record`` had no row for the grade's top yet, which a ``--record`` run of the figure checks then wrote.
- ``levels`` read the slice's first whole run, which had failed on ``record`` alone. The slice's run was repeated
  with its row in place.
- ``electrical`` fails on one net at SS::

      place5673/A    0.320000    0.326523   -0.006523 (VIOLATED)
      _31790_/A      0.320000    0.326488   -0.006488 (VIOLATED)
      wire8452/Y     0.320000    0.325810   -0.005810 (VIOLATED)

  ``wire8452`` is an HB1xp67 delay cell that drives 39 um from (19.2, 69.7) um to its two loads at x = 58 um. The
  row stood in signoff/pending until the repair stage was fixed (Repair stage with the flow's bars, below).

With the slice's run passing and the top's row written, the whole top run was repeated on the same database. It
gave ``SIGNOFF FAIL``: ``levels`` passed, ``electrical`` stood open under its pending row, and ``record`` failed on
one figure, ``power_mw: 207.38, recorded as 35.606``. The ``--record`` run had left out ``levels``, so its power held
the top's own cells without the slices. The row was written again by a ``--record`` run that includes ``levels``.

=====================  ===============  ===============
Figure                 T21 (base)       GT1
=====================  ===============  ===============
Setup, SS              +16.6 ps         +19.3 ps
Hold, SS and FF        +5.6 ps          +2.0 ps
Port register skew     28.7 ps          40.0 ps
Placed cells           32,253           33,688
Cell area              4,557 um2        4,690 um2
SLVT cells             0                331 (1.0%)
Power (workload, TT)   183.2 mW         207.4 mW
IR drop                1.13%            1.27%
Cell leakage, TT / SS  18.4 / 185.6 uW  24.2 / 221.8 uW
=====================  ===============  ===============

Own scripts on GS2 and GT1 (``make GRADE=1067 -k own-checks check-cases``): scan shift passes at both levels (17
chains, 563 and 1,562 cycles), the four-state reset at both levels, setup slots at three slots (4.000 appends and
0.997 readout words per cycle), the targets script at both levels and flat timing in both modes at SS and FF. Flat
timing read setup +9.4 ps at ``u_slice3``'s coverage sums, hold +19.3 ps at SS (a setup-slot flop in ``u_slice1``) and +2.0 ps at FF (the top's
ring input register), and clock windows of 14.6 ps (``core_clk``) and 16.5 ps (``ring_clk``) at SS, 16.9 ps and 6.3 ps at
FF. Every one of the seven bad-input cases failed as expected on the grade's databases. The hand-off views of both
levels were written to ``build/handoff_1067`` and read back (``make GRADE=1067 handoff``).

Repair stage with the flow's bars
---------------------------------

The flow's own stages call ``set_dont_use $::env(DONT_USE_CELLS)`` in each session, and reading the database does
not bar those cells again. The repair stage (``flow/scripts/repair_routed.tcl``) is a script of ours and did not, so every
cell was free in it until its own ``set_dont_use`` lines: the delay cells, the ``xp`` and ``x1p`` sizes, and the
grade's SLVT before setup repair. On GT1 its first ``repair_design`` inserted ``wire8452`` as a repeater on the 39 um
wire of ``net8451`` and chose an HB1xp67 for it. The first routed database holds no ``wire8452``, and the repaired one
holds 1,276 HB cells against the routed database's 956. By the stage's last ``repair_design`` the delay cells were
barred, so it found the slew violation and could not resize that cell. A first fix, which replaced any delay cell
over the slew aim with a BUFx2 after the last hold repair, replaced nothing when replayed on GT1's routed database:
the stage times new nets without parasitics, and on placement estimates ``wire8452`` read 198.5 ps against the
routed 326.5 ps.

The grade's repair stage now bars ``DONT_USE_CELLS`` as soon as the database is read (``REPAIR_BARS_DONT_USE`` in
``flow/scripts/grade_1067.mk``). Replayed on GT1's routed database it added and resized the same 451 cells, but
``wire8452`` is a BUFx2 and the HB count stays 956. Replayed on GS2's, it resized 45 instances against 44. The base
grade keeps its released repair stage without the bar, so that its stage results stay release 1.2's. Its release
1.2 sign-off runs passed with it.

GT2 is that replay on the top carried through the second detailed route and the final stage, on GS2's views, in a
build folder of its own. Its sign-off run of the ``electrical``, ``slack`` and ``clocks`` checks passed all three::

    slew/func/SS: 0 pins over; worst _31423_/A1 0.269 ns (at most 0.32)
    setup/func/SS: 0.020822 ns (at least 0), u_prepare.tree_sum[82]$_DFFE_PP_/QN to u_prepare.next_corner[287]$_DFFE_PP_/D
    hold/func/FF: 0.001761 ns (at least 0), ring_in_data[1] to u_ring.in_data[1]$_DFF_P_/D

The other checks were not run on GT2. The release run below built both levels again from synthesis at the commit
with the fix.

Release 2.0: GS3 and GT3
------------------------

``make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release`` ran from 07:30 to 11:03 in a fresh clone of commit 6404d7f with
an empty build folder, next to a read-only copy of the lock. It built both levels from synthesis (slice GS3, top
GT3), ran both sign-off runs as release runs, the own scripts and their bad inputs, and the hand-off views::

    SIGNOFF PASS tiler_slice_1067: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jimma_tiler_1067: 31 passed; not applicable: frozen, antenna, rebuilt

The slice's repair stage resized the same 45 instances as the replay on GS2. The top's repair stage read +1.1 ps of
setup and 2.0 ps of hold before repair and added 323 hold buffers, none of them delay cells. The worst slew at SS is
now 274.3 ps (``_31832_/A``).

The make target itself ended with an error, because its ``leakage`` step had no dependency on the final databases
and ran at the start, before they existed (``leakage tiler_slice: FAIL (database ... missing)``). Commit e29acf2
adds the dependency. ``make GRADE=1067 leakage`` was then run in the same clone on the release databases, and
rebuilt nothing else. Both release runs passed ``record`` against GS2's and GT1's rows. The grade's rows in
runs/signoff.csv were then written again from the release databases by ``--record`` runs of the figure checks, the
top's with ``levels``, so that later runs compare with release 2.0.

===============================  ==============  ==============  ==============  ==============
Figure                           GS2             GS3 (release)   GT1             GT3 (release)
===============================  ==============  ==============  ==============  ==============
Setup, SS                        +9.4 ps         +8.5 ps         +19.3 ps        +16.4 ps
Hold, SS and FF                  +4.3 ps         +4.5 ps         +2.0 ps         +2.6 ps
Port skew, ``core_clk``, func    14.1 ps         14.5 ps         6.9 ps          7.1 ps
Worst slew, SS                   pass            pass            326.5 ps        274.3 ps
Placed cells                     25,315          25,315          33,688          33,693
Cell area                        3,712 um2       3,712 um2       4,690 um2       4,681 um2
SLVT cells                       51 (0.2%)       52 (0.2%)       331 (1.0%)      311 (0.9%)
Power (workload, TT)             42.9 mW         42.9 mW         207.4 mW        207.4 mW
IR drop                          0.48%           0.48%           1.27%           1.27%
===============================  ==============  ==============  ==============  ==============

Port skew is the worst corner's, in ``func`` on ``core_clk``, whose bar is 46.9 ps. Sign-off's ``port_skew_ns``
figure, which the earlier tables of this record give (32.9 ps for GS2, 40.0 ps for GT1), is the largest over both
modes and clocks, where ``shift`` and ``ring_clk`` have 500 ps bars.

Own scripts in the same run: scan shift through all 17 chains at both levels (563 and 1,562 cycles), the four-state
reset at both levels, setup slots at three slots (4.000 appends and 0.997 readout words per cycle), the targets
script at both levels (slice utilisation 52.2%, SLVT 0.2% and 0.9%), flat timing in both modes at SS and FF, and all
seven bad-input cases failing as expected. Flat timing read setup +8.5 ps (``u_slice0``'s coverage sums), hold
+19.4 ps at SS and +2.6 ps at FF, and clock windows of 15.4 ps (``core_clk``) and 17.3 ps (``ring_clk``) at SS,
17.6 ps and 5.4 ps at FF.

The base grade was rebuilt at the same commit in a second fresh clone, side by side at lower priority, with
``make -k -j3 signoff SIGNOFF_FLAGS=--release`` (07:30 to 11:11). Its four release runs gave ``SIGNOFF PASS`` with
release 1.2's figures: slice +17.07 / +4.96 ps, ECO slice +11.38 / +5.13 ps, top and ECO top +16.64 / +5.62 ps, flat
windows 8.6 / 12.6 ps and 14.4 / 8.7 ps. Its clock-wire script failed as in release 1.2 (503 of 723 clock nets
differ), under its pending row.
