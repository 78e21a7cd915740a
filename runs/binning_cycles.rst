Binning cycles: releases 1.3, 1.4, 2.2 and 2.3
==============================================

Node 0's ``BINNING_CYCLES`` must add, for each pass, the core cycles from the pass's first update to its last, both
counted. ``top_counters`` counted them on the chain flit register. A touched window's flit waits in the flit
control's pending register until the primitive's next touched window is sent, its last window is walked or the pass
is cut, so that ``end_primitive`` can land on the last flit sent. A flit therefore enters the chain between one cycle
and the rest of its primitive's walk after its window. The pass's first update was counted late by the gap to the
primitive's next touched window, and its last one late by the empty windows after it.

The locked top testbench holds a test for it (task ``binning_span`` in ``+test=passes``). On the RTL of commit
9cd5930 it failed in sign-off's bench check::

    fail run/test=passes: BENCH FAIL passes: BINNING_CYCLES grew by 255 over a pass whose first and last updates span 18 windows at 74408.700 ns

Commit da51b9e counts on the walker's decisions instead: a window with a touched bin that advances, registered once.
The pass still ends on the end-of-pass flit, which enters the chain before the walker can resume, because the walker
waits for every slice to report that pass done. ``UPDATES`` stays on the chain flits. With that change the bench
passed all 11 runs, with the workload's figures unchanged (8,910 cycles, 4.00 appends and 0.997 readout words per
cycle), and the top's mutants gave 29 of 30 caught, with the same survivor as before (the bin-state read enable
stuck at 1). The new qualifier inverted is caught by ``small``.

The change is in the top's RTL only. Both slices and both ECO slices keep their stage hashes, while every top level
of both grades must be built again from synthesis.

First top: T22
--------------

``make -k -j3 signoff SIGNOFF_FLAGS=--release`` and ``make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release`` ran side by
side from 11:19 in two fresh clones of da51b9e with empty build folders, each next to a read-only copy of the lock,
at 8 threads each. The sign-off runs, ECO slices and hand-off views ran at a lower priority than the two tops. The
slices were rebuilt by 12:08 with their stage hashes, and their four release runs passed with release 1.2's and
release 2.1's figures, so each ``record`` check passed against the committed rows::

    SIGNOFF PASS tiler_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiler_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tiler_slice_1067: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiler_slice_1067_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base top, T22, reached GDS at 14:04 and failed slew and hold in its release run, which was stopped at 14:20
before its DRC, mutant and fault checks had ended::

    fail slew/func/SS: 4 pins over; worst wire4843/A 0.4173 ns (at most 0.32), wire6095/Y 0.3935 ns (at most 0.32)
    fail hold/func/FF: -0.000575 ns (at least 0), u_buffer.fetch_word[213]$_DFFE_PP_/QN to u_buffer.fetch_word[102]$_DFFE_PP_/SI; 1 of 11470 endpoints miss, by 0.000575 ns in all

Both came from the repair stage on the routed database. ``wire6095`` is an ``HB1xp67`` delay cell at x = 528 um that
the stage's slew repair had taken as the repeater of a 126 um wire to ``wire4843`` at x = 440 um, and ``wire6090``
another one on a 45 um wire. The flow's own stages bar those cells in every session, and the grade's repair stage
bars them too, but the base grade's common repair stage does not. Its bar had been left off so that release 1.2's
stage results stayed as they were, which no longer matters at the top now that its RTL has changed. The hold miss is
a scan path from a flop on the west branch of ``core_clk`` (leaf 11) to one on the input branch (leaf 48). The stage
had repaired it to its 5 ps margin, and the second detailed route, which routes the clock nets again, took 5.6 ps.

Commit 7b1a3b1 bars the flow's barred cells in the top's own repair step (``flow/jimma_tiler/repair.tcl``), which is
a repeat of the bar for the grade, and has the top's hold repair keep 10 ps. The step is read by the tops of both
grades, so both makes were stopped and started again at that commit in the same clones (14:20). Every stage before
the tops' repair stages kept its hash, and the tops went on from their route stages' databases.

Second top: T23 and GT7
-----------------------

The repair stage now read, at the base and at the grade::

    T23  repair_routed: before setup -6.2 ps, hold -1.4 ps, 1 slew violations
    T23  repair_routed: 555 cells added or resized, 0 cells moved, 1100 nets with a new global route
    GT7  repair_routed: before setup -3.4 ps, hold -7.4 ps, 0 slew violations
    GT7  repair_routed: 595 cells added or resized, 5 cells moved, 1203 nets with a new global route

Hold repair left at least 10.0 ps at T23 and GT7, and setup repair +20.1 ps. After the second detailed route the
flow's final report read +11.6 ps of setup, no slew violator and one hold violator at T23, and +19.4 ps, no slew
violator and one hold violator at GT7. Both release runs failed on that one path each::

    T23  fail hold/func/FF: -0.000347 ns (at least 0), u_buffer.fetch_word[213]$_DFFE_PP_/QN to u_buffer.fetch_word[102]$_DFFE_PP_/SI; 1 of 11470 endpoints miss, by 0.000347 ns in all
    GT7  fail hold/func/FF: -0.002678 ns (at least 0), u_buffer.fetch_word[180]$_DFFE_PP_/QN to spare_11_flop_2/SI; 1 of 11629 endpoints miss, by 0.002678 ns in all

The slews are gone, so the bar worked. The larger hold margin did not, because it was never the repair that left
these paths short. At T23 the path is the same as at T22 and gained only 0.2 ps. In both tops the launching flop
hangs on a leaf of the west branch of ``core_clk`` and the capturing flop on a leaf of the input branch, the branch
that runs from mid-strip back to the input strip. The scan stitch joins them QN to SI with about 4 ps of wire, and
the QN net also drives functional logic, so the path has no delay of its own. At the repair stage both paths had
10 ps of hold or more. The second detailed route routes the clock nets again, and the two branches' arrivals moved
apart by over 10 ps, which no margin in a stage before that route can foresee.

Release runs
------------

The release runs of the resumed makes gave::

    SIGNOFF PASS tiler_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiler_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL jimma_tiler (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL jimma_tiler_eco (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tiler_slice_1067: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiler_slice_1067_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL jimma_tiler_1067 (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL jimma_tiler_1067_eco (not signed off): 29 passed; failed: slack, record; not applicable: antenna, rebuilt, faults

The slices' runs are those of the resumed makes, which ran every sign-off again. ``record`` passed at T23 and TE1, whose
figures stayed within 2% of T21's rows, and failed at GT7 and GTE3 on two of GT5's rows::

    record excepted_endpoints fail 508, recorded as 504 (within 0.02)
    record wire_length_um fail 2.5027e+05, recorded as 2.4442e+05 (within 4.89e+03)

Both tops' rows in runs/signoff.csv were then renewed from T23 and GT7 by ``--record`` runs of the figure checks
(size, placement, routing, power, slack, constrained, exceptions) on the release databases, and the ECO tops' rows
from the same databases.

===============================  ==============  ==============  ==============  ==============
Figure                           T23             TE1             GT7             GTE3
===============================  ==============  ==============  ==============  ==============
Setup, SS                        +11.6 ps        +11.6 ps        +19.4 ps        +19.4 ps
Hold, SS                         +25.0 ps        +25.0 ps        +21.7 ps        +21.7 ps
Hold, FF                         -0.35 ps        -0.35 ps        -2.7 ps         -2.7 ps
Placed cells                     32,520          32,520          35,328          35,328
Power (workload, TT)             183.3 mW        183.6 mW        209.4 mW        209.6 mW
IR drop                          1.13%           1.13%           1.29%           1.29%
Port skew, ``core_clk`` func     25.4 ps         25.4 ps         10.6 ps         10.6 ps
Global-route overflow            0               0 (T23's)       0               0 (GT7's)
Router, DRC violations           0, 0            0, 0            0, 0            0, 0
Frozen check                                     26 of 26                        26 of 26
===============================  ==============  ==============  ==============  ==============

The own scripts passed at every level but for flat timing's hold at FF, which reads the same two paths (-0.3 ps at
``u_buffer.fetch_word[102]/SI`` over T23 and S13, -2.7 ps at ``spare_11_flop_2/SI`` over GT7 and GS10). Flat timing's
clock windows passed: on ``core_clk`` 16.8 ps at SS and 17.5 ps at FF over T23, and on ``ring_clk`` 16.1 and
11.2 ps. Over GT7 they were 12.7 and 16.5 ps on ``core_clk`` and 20.5 and 6.4 ps on ``ring_clk``, and flat setup
read +11.6 ps over T23 and +19.4 ps over GT7. Scan shift passed through all 17 chains at both levels of both
revisions in both grades, and so did the four-state reset and the targets scripts. The workload at three setup slots
gave 4.000 appends per cycle, and every bad input failed as expected (7 of 7 in each grade and both ECO cases in the
grade). The hand-off views of both levels of both revisions were written and read back in both grades. The grade
top's standard-cell leakage is 31.7 uW at TT and 269.7 uW at SS, against 24.8 and 228.9 uW in GT6, because setup
repair took SLVT on 796 of its cells (2.3%) instead of 331.

Third top: T24 and GT8
----------------------

A margin in a stage before the second detailed route cannot close these paths, so commit f6d29ab mends them after it.
The top's final stage now runs ``flow/jimma_tiler/final_hold.tcl`` between the flow's final report and the GDS. It
reads the final database and its own extraction once for each corner, as the repair stage does, and takes every hold
endpoint under 5 ps at BC. The launching flop of each such path, if it is an LVT flop, takes its RVT twin where the
flop's setup at WC through its outputs keeps 15 ps. In the kit's LEFs the two twins differ only in the threshold
layers of their obstructions, so every wire stays as routed, and the stage writes the database, the DEF and the
netlist again for the GDS. The stage is in the top's final hash only, so the slices kept every stage.

Replayed on T23's and GT7's final databases before the commit, the stage read the same slacks as sign-off
(-0.35 ps and -2.7 ps) and wrote a DEF that differs from the routed one in that flop's master alone. Both makes were
then started again at f6d29ab in the same clones at 17:44, redid only the tops' final stages and every later target,
and ended at 19:00 and 19:02. The stage read::

    T24  final_hold: before setup 11.6 ps, hold -0.3 ps
    T24  final_hold: u_buffer.fetch_word\[213\]$_DFFE_PP_ to u_buffer.fetch_word[102]$_DFFE_PP_/SI at -0.3 ps: SDFHx1_ASAP7_75t_R, hold 10.7 ps, setup 64.9 to 24.4 ps at WC
    T24  final_hold: after 1 swaps (0 kept off) setup 11.6 ps, hold 6.5 ps
    GT8  final_hold: before setup 19.4 ps, hold -2.7 ps
    GT8  final_hold: u_buffer.fetch_word\[180\]$_DFFE_PP_ to spare_11_flop_2/SI at -2.7 ps: SDFHx2_ASAP7_75t_R, hold 8.9 ps, setup 62.1 to 27.3 ps at WC
    GT8  final_hold: after 1 swaps (0 kept off) setup 19.4 ps, hold 8.4 ps

The RVT flop's clock-to-output is 11 to 12 ps slower at FF and costs its own setup paths 35 to 41 ps at SS, which
both flops had to spare. The ECO tops TE2 and GTE4 are copies of T24 and GT8 with the ECO slices.

The four top release runs of those makes failed only on the pending rows of the misses, which nothing failed under
any more::

    fail pending/hold/*/FF: nothing fails under the pending row jimma_tiler:slack:hold/*/FF: remove the row

Commit a006bf5 removed those rows and the flat-timing row. The four top release runs were then run again from the
makes' own commands at that commit, on the same databases, and gave::

    SIGNOFF PASS jimma_tiler: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS jimma_tiler_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS jimma_tiler_1067: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS jimma_tiler_1067_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in all four against the rows renewed from T23 and GT7. The four tops' rows in runs/signoff.csv were
then renewed from the same databases by ``--record`` runs of the figure checks, which changed only the hold rows. The
slices' runs are those of the makes, which gave ``SIGNOFF PASS`` with the figures of release 1.3 and 2.2.

===============================  ==============  ==============  ==============  ==============
Figure                           T24             TE2             GT8             GTE4
===============================  ==============  ==============  ==============  ==============
Setup, SS                        +11.6 ps        +11.6 ps        +19.4 ps        +19.4 ps
Hold, SS                         +25.7 ps        +25.7 ps        +24.7 ps        +24.7 ps
Hold, FF                         +6.5 ps         +6.5 ps         +8.4 ps         +8.4 ps
Placed cells                     32,520          32,520          35,328          35,328
Power (workload, TT)             183.3 mW        183.6 mW        209.4 mW        209.6 mW
IR drop                          1.13%           1.13%           1.29%           1.29%
Router, DRC violations           0, 0            0, 0            0, 0            0, 0
Frozen check                                     26 of 26                        26 of 26
===============================  ==============  ==============  ==============  ==============

The own scripts of the makes passed at every level of both revisions in both grades. Flat timing reads hold at FF of
+5.0 ps over T24 and S13 and +5.1 ps over TE2 and ECO 9, both inside a slice, and +5.2 and +4.8 ps over the grade's
two revisions; setup reads +11.6, +11.4, +19.4 and +16.7 ps. The clock windows over T24 are 16.8 and 17.5 ps on
``core_clk`` and 16.1 and 11.2 ps on ``ring_clk`` (SS, FF), and over GT8 12.7, 16.5, 20.5 and 6.4 ps. Scan shift
passed through all 17 chains of both levels of both revisions in both grades, and so did the four-state reset and the
targets scripts. The workload at three setup slots gave 4.000 appends per cycle, every bad input failed as expected,
and the hand-off views of all eight levels were written and read back; the top's views read +11.6 ps of setup and +6.0
ps of hold in ``func`` at the base, and +19.4 and +8.1 ps at the grade. The clock-wire script fails at both ECO
revisions, with 503 of 723 clock nets moved, under its row in signoff/pending. These makes, with the repeated top
runs, are releases 1.4 and 2.3.

What is open
------------

The tops' hold misses are closed at the third attempt: a 5 ps margin in the repair stage (T22) and the cell bar with a
10 ps margin (T23, GT7) left them, and the threshold swap on the final layout closed them (T24, GT8). The ECO
revisions still miss the clock-wire target in both grades, under the row in signoff/pending, so release 1.4's and
release 2.3's base revisions are signed off and their ECO revisions are not.
