Closure runs
============

Runs S8 to S10 and T12 to T15 take both levels from the RTL freeze (with one top-level scan change, below) to GDS and
through whole sign-off runs. They fix the misses of S7 and T10 at their causes: the slice's output registers, a repair stage on
the routed database, the top's scan order and the top's clock arrival windows.

Slice output registers (run S8)
-------------------------------

S7 missed the slew limit on one net and setup at one input port, both at the east edge::

    _23570_/A                               0.320000    0.335097   -0.015097 (VIOLATED)
    u_chain.chain_out[279]$_DFF_P_/QN       0.320000    0.328364   -0.008364 (VIOLATED)
    lane_out_ready[3] -> u_lanes.g_lane[3].u_skid.out_data[27]      -0.0015   slack (VIOLATED)

The x1 flop of ``chain_out[279]`` stood at x = 31 um and drove its output inverter at the east edge, 62 um away.
It was not alone. Counting, for each output port, the distance from its register to its pin in S7's final database
gave 181 of the 358 chain outputs and 32 of the lane outputs more than 50 um from their pins. The chain output
register's D input comes from the chain input register at the west edge, so the placer saw two equal wires on either
side of the flop and left it anywhere between. Global-route estimates then read the net's slew at 243 ps, under
repair's target of 256 ps (20% margin), while the extracted net reached 335 ps, so repair never saw it.

The slice now places the register of every output port (528 of them, scan outputs aside) in the row of its pin at the
edge before global placement (``flow/tiler_slice/place_before.tcl``) and releases them after it, so repair can still
size them. In S8 every one of them ends within 10 um of its pin except ``core_rst_out_n``'s, which is the reset
register of the whole slice. Placement timing moved from +62.9 ps to +48.4 ps (ideal clocks) for 3 um2 more cells.
After routing, S8 has no slew violation at all.

Repair on the routed database
-----------------------------

A new flow stage, ``repair`` (``flow/scripts/repair_routed.tcl``), reads the routed database, extracts it with the
same rules and via resistances as sign-off, reads the constraints after the parasitics (the port budgets measure the
mean clock arrival as they are read), and repairs slew and setup with 5% and 5 ps of margin and hold with 5 ps, with
the SRAMs' hold checks 20% longer as in the tree stage. Only new and resized cells move.

Keeping the other nets' wires did not work with this OpenROAD. On S7's routed slice, with 68 cells added or resized
and 141 nets given a new global route:

* with every net's global route kept, the detailed router re-routed all 177,000 wire pieces over the old wires and
  counted 277,578 violations at 30% of its first pass;
* with only the 141 nets keeping a global route, it still counted 281,288 at 30% and 451,751 at 60% of its first pass
  (a full route of the slice starts near 4,000);
* with no change at all and one net's wire removed, the kept wires left 105 violations that three passes did not
  reduce.

Routing every net again in the repair session itself converged, but left wire stubs of a few nm beside five vias
that the streamed GDS does not hold, and sign-off's LVS failed on them::

    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 22.794 25.839 um, ...

The stage therefore writes the repaired design, without wires and with its updated global route, as the route
stage's input, and the route stage's own detailed router routes it again in a session of its own. That costs a
second detailed route (about 17 minutes on the slice at eight threads). It is not the incremental ECO route that
was asked for: the touched nets alone cannot be routed over the kept wires with this router.

On S8's routed slice the stage found setup at -4.2 ps (seven endpoints, six of them on lane 3's output register),
hold at -3.2 ps with the SRAMs' longer hold checks, and no slew violation. It resized seven cells, added one slew
buffer and 50 hold buffers, and moved no existing cell. After the second detailed route (7,090 violations in the first
pass, none after the ninth) the flow's final report read -2.84 ps on lane 3::

    lane_out_ready[3] (in) ... _25707_/Y (OR2x2) 913.84 ... place3088/Y (BUFx2, 25 loads) 1026.00
    _25717_/Y (OA211x2, 22.0 fF) 1164.60   _25718_/Y (AOI21x1) 1233.18
    u_lanes.g_lane[3].u_skid.out_data[28]$_DFFE_PP_/D                 -2.84   slack (VIOLATED)

The ready input enters at the east edge (x = 88.9 um for the OR2), the 25 OA211 muxes that it selects stood at
x = 9.8 um beside the lane's input pins, and their outputs ran back to the output register at x = 89.9 um. The
muxes choose between the lane's input and its skid register, and the skid register had followed its D input to the
west edge. The select crossed the slice twice.

Run S9 therefore also places each lane's skid register beside its output register at the east edge (656 registers
placed before global placement in all), so the mux sits with its select and only the lane's input data crosses the
slice, once. The repair stage now keeps 10 ps of setup margin, since the second detailed route took up to 8 ps from a
path that the stage had left at +5 ps.

Run S9 (output and skid registers at their pins) met setup with +13.8 ps and hold with +4.5 ps at sign-off, with no
slew violation, but broke the clock slew limit on one ring_clk leaf::

    fail slew/func/TT: 114.14 ps (at most 60), u_ring.u_mirror.u_request_sync.q$_DFF_P_/CLK; 5 of 4022 pins over

The tree builder had put two ring output registers, now at the east edge, on one leaf net with three flops of the
ring mirror at the west edge, 94 um apart. The ring's ports have 4 ns on each side, so their registers gain nothing
from the edge. Run S10 leaves the ring's output registers to the placer (638 registers placed at the edges). Limiting
the tree's clusters to 25 um instead (``-sink_clustering_max_diameter``) left that leaf as it was and stretched the
setup slots' gated leaves to 110 um, so it was dropped after the tree stage.


Slice sign-off (run S10)
------------------------

S10 went through a whole sign-off run with ``--record``::

    SIGNOFF PASS tiler_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +8.0 ps and hold +3.8 ps, both at SS, with no slew violation. The cells cover 3,692 um2 of the 8,966 um2
core (53.7% beside the macros, by the targets script), and the figures are in ``runs/signoff.csv``.

Top sign-off (run T12)
----------------------

T12 is the top on S10, with scan restitched so that every slice scan input keeps its RTL net. The equivalence and
RTL checks, which had failed on the scan inputs of ``u_slice0``, pass, so their ``tool:`` rows are gone. Two
checks failed::

    fail port_skew/func/SS/core_clk: 0.055275 ns (at most 0.053334), u_input.input_word[328]$_DFFE_PP_/CLK at 0.5884,
         mean 0.5331; 69 of 526 port registers over
    fail setup/func/SS: -0.002899 ns, tile_ready[2] to u_east_column.g_pipe[1].u_skid.skid_valid$_SDFF_PN0_/D
    fail hold/func/FF: -0.003245 ns, prim_data[343] to u_input.input_word[343]$_DFFE_PP_/D; 22 of 11464 endpoints miss

The port budgets and this check count from the mean arrival over all 4,322 of the top's own registers, 533.1 ps at
SS. The west region's registers alone spread from 490 to 588 ps, and the latest are input registers at the die edge
(x = 2 um), whose leaf buffers take their clock from branch buffers at x = 57 um, across the first buffer macro::

    clkbuf_6_21_0_core_clk_west  BUFx12 (57.3, 75.6)  out 493.8 ps
    clkbuf_leaf_87_core_clk_west BUFx8  (2.5, 90.2)   in 537.1 ps, out 587.8 ps (11 registers)

The pad buffers of the repair stage move whole branches, so they cannot separate these leaves from the rest of the
west region. A trial on T12's extracted database sized those leaf buffers: BUFx16f, BUFx12 and BUFx10 made them 1 to
10 ps later, because their input pins load the 55 um net, while BUFx6f made them 6 to 10 ps earlier. The top's repair
step now gives each leaf of a port register more than three quarters of the bound from the mean the size that brings
its registers closest to the mean at both corners.

The hold misses at FF were on west input paths that the repair stage had left at +5 ps. The stage had read one
parasitics file for both corners, and the flow's own final report does the same. The top's step now reads it for
each corner, as sign-off does. The setup miss on ``tile_ready[2]`` came from two HB delay cells (106 and 135 ps at
SS) that the general hold repair put on the path::

    tile_ready[2] (in) 1116.54   hold6426/Y (HB4xp67) 1222.90   _50920_/Y (NOR2x1, 11 loads) 1341.45
    hold6428/Y (HB4xp67) 1477.89   u_east_column.g_pipe[1].u_skid.skid_valid/D 1520.65

The east registers arrive about 45 ps after the mean at FF, where the long east branch is wire and the cells are
fast, so their input paths need some hold delay. The top's step now repairs hold with buffers alone first, and the
general repair with the delay cells finds nothing left.

ECO route
---------

The route described here, with every net routed again, was replaced after release 1.1 by a route that keeps the
untouched wires (ECO route on held wires).

The ECO on S10 (eco/eco.tcl) first routed only its 411 touched nets over the kept wires in its own session. The
router took the other nets' wires back as its own, stopped twice on pins of untouched nets (DRT-1231) and ended with
1,210 violations that 60 passes did not reduce, most of them shorts and end-of-line spacing in the middle of the
slice. A detailed route of the unchanged S10 database, with and without its fill, gave the same picture::

    Completing 30% with 34 violations.
    [ERROR DRT-1231] Pin u_lanes.g_lane\[2\].u_skid.skid_data\[27\]$_DFFE_PP_/SI does not have access point

So the router cannot take a routed database back, and the ECO follows the repair stage instead: the script removes
the fill (the base was routed without it), places and repairs the new cells, updates the global route of the 409
touched nets and destroys every signal wire, and the route stage's router routes the design again in its own session.
That run (try 2) routed clean, moved no existing cell and added 264 cells where 128 were removed::

    cells_added: 264   cells_removed: 128   cells_moved: 0
    after: cells 27629, setup WNS -1.3 ps at WC, hold 10.6 ps at WC, hold 2.5 ps at BC, DRC 0

Sign-off passed every check of the ECO slice except setup, which missed by 1.3 ps on a coverage path far from the
change (``u_coverage.edge_slot[1]`` to ``plane_edge_carry[82]``), at +8.0 ps in the base. Routing every net again
moves such paths by several ps, so the ECO script now sizes cells to 15 ps of setup over the whole slice, on the base's
extracted parasitics, once the old cones are removed (try 3). Run before the removal, the same repair left the later
``repair_design`` on the new cells to crash (signal 11 in ``dbModITerm::getParent``), with and without its buffering
moves. Sign-off counts 11,347 nets with new wires in try 2, which is the price of the second route.

.. list-table::
   :header-rows: 1

   * - ECO on S10
     - Cells added, removed, resized
     - Moved
     - Setup (flow, SS)
     - Hold (flow, FF)
     - Router violations
   * - base S10
     - -
     - -
     - +8.0 ps
     - +3.2 ps
     - 0
   * - try 1, touched nets routed over the kept wires
     - 264, 128, 0
     - 0
     - +6.6 ps
     - +3.8 ps
     - 1,210
   * - try 2, every net routed again by the route stage
     - 264, 128, 0
     - 0
     - -1.3 ps
     - +2.5 ps
     - 0
   * - try 3, setup sized to 15 ps first
     - 262, 128, 6
     - 1
     - +12.6 ps
     - +2.9 ps
     - 0
   * - try 4, new flops on the nearest scan-enable branch
     - 262, 128, 6
     - 1
     - +13.6 ps
     - +2.9 ps
     - 0

Try 3 passed the slice's sign-off, and the ECO top, which keeps T15's database and takes the new slice's views,
failed the slew limit on the top's ``scan_enable`` feed of ``u_slice2`` and ``u_slice3``::

    fail slew/func/SS: 2 pins over; worst place4793/A 0.4552 ns (at most 0.32), place4794/Y 0.3628 ns (at most 0.32)

The script had hung the 14 new flops on the slice's ``scan_enable`` port net itself, which added their pins and wire
to the slice's input load, and the top may not change. Try 4 puts each new flop on the scan-enable branch of the
nearest existing scan flop. Its sign-off gave ``SIGNOFF PASS tiler_slice_eco`` (setup +4.1 ps, hold +3.8 ps, 11,764
nets with new wires), the top's electrical check passed, and the project's own scripts on the ECO revision read as on
the base: scan shift through all 17 chains, four-state reset and targets pass (slice utilisation 54.0%), flat timing
fails as listed in signoff/pending.

Top sign-off (runs T14 and T15)
-------------------------------

T14 took the per-corner parasitics, the buffer-only hold repair and the leaf sizing above. The stage resized 30 leaf
buffers to BUFx6f (13 in the west region, 17 in the east column) and put 38 hold buffers on the port paths. Sign-off
passed the clocks check (port registers within 48.7 ps of the mean at SS, against 53.3 ps) and setup (+6.5 ps), and
missed hold at FF on ten primitive input paths::

    fail hold/func/FF: -0.001646 ns (at least 0), prim_data[297] to u_input.input_word[297]$_DFFE_PP_/D; 10 of 11464
         endpoints miss

The flow read the same path at +7.9 ps at FF. The data path and the capture clock agreed to 0.1 ps, and the input
delay did not: the port budgets count from one register near the mean, which each session picks from its own
arrivals, and sign-off's pick arrived at 327.6 ps at FF where the flow's arrived at 337.1 ps. Registers with the same
arrival at SS differ by that much at FF. T15 therefore repairs the primitive input paths with their minimum input
delay 12 ps lower, in the buffer-only hold step, and reads the constraints again after it. That step put 135 hold
buffers in, and sign-off passed slack at every corner and mode (setup +4.6 ps, hold +4.5 ps in the release run, below).

Release run
-----------

``make -k signoff`` ran in a clean clone with an empty build folder, from commit 334a07c. It was stopped and started
again at c5a87c7, 9adf6de and 2c99694 as the top's repair step changed; the stages whose content hashes were unchanged
were kept, so the slice comes from the first start and the top's repair and final stages from 2c99694. The slice's
and the top's results equal those of S10 and T15 to the last figure, although the working build ran at six threads
and the release at eight::

    SIGNOFF PASS tiler_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL jimma_tiler (not signed off): 28 passed; failed: slack, record
        fail pending/*: nothing fails under the pending row jimma_tiler:slack: remove the row
        fail wire_length_um: 2.3721e+05, recorded as 2.2096e+05 (within 4.42e+03)

Both top failures were records of earlier runs: the pending row was removed at 4ad0c3e, and the sign-off run of the
same database with ``--record`` then gave ``SIGNOFF PASS jimma_tiler: 29 passed``. The make stopped there, because
the own scripts and the ECO run only after both sign-off runs pass. They ran in the working build on the identical
S10 and T15 results: scan shift, four-state reset, setup slots and targets pass, and flat timing fails as listed in
signoff/pending. ``signoff run --release`` was not run.

ECO top
-------

The ECO top keeps T15's database, netlist, constraints and parasitics, and takes try 4's slice views and GDS. Its
whole sign-off run passed frozen (26 items), equivalence, RTL, slack (setup +4.6 ps, hold +4.5 ps), clocks, DRC and
LVS, and failed four checks::

    fail pending/*: nothing fails under the pending row jimma_tiler_eco:electrical: remove the row
    error run: macro.report: there is no file build/signoff/tiler_slice_eco/report.json   (power, ir, levels)

The row had been written for try 3 and was removed once try 4's electrical check passed. The three errors came from
starting the ECO slice's run at the same time, which empties its folder first. A run of ``--only
power,ir,levels,electrical`` after the slice's run passed all four (power 183.6 mW). No single whole run of the ECO top
has passed.

Flat timing (runs T16 and T17)
------------------------------

Flat timing on T15 and S10 missed setup by 66.0 ps in ``func`` on the scan path from ``scan_in[10]`` into
``u_slice0``, where the top's sign-off read +128.6 ps at the slice pin. Two causes added up.

First, the script read the constraints before the parasitics, so the register that the port budgets count from was
picked on unannotated clock arrivals, and among the slices' 15,572 flops as well as the top's own. It picked
``u_slice0/u_setup_slots.g_slot[3].setup_held[115]``, 595.1 ps late at SS, where the top's sign-off counts from
``u_walker.corner[355]`` among the top's registers. The script now reads the SPEF before and again after the
constraints, as sign-off does, and keeps the slices' flops out of that pick. On the same T15 and S10 results the
``scan_in[10]`` path then misses by 37.1 ps and the ``tile_ready`` paths pass (+4.6 ps; -24.3 ps before). Given an
SDC that does not source the budget helper, the script stops with ``FAIL (... did not source the port budget
helper)``.

Second, ``scan_in[10]`` reaches the slice over 187 um of wire from a BUFx3 at the die edge (the port is at
y = 40.8 um, the slice's scan pins at y = 92 to 94 um, across the three buffer macros). Its slew at the slice pin is
530 ps at SS, and the slice's own hold buffer behind the pin (``hold3943``, HB4xp67) then takes 306 ps. The slice's
timing views give each input one setup and one hold value, written with a BUFx4 driving the pin::

    pin("scan_in[10]") ... timing_type : setup_rising; rise_constraint(scalar) { values("-50.02487"); }

so the top's sign-off cannot see the slow edge. Over the 16 core scan inputs, flat timing read 36 to 69 ps less slack
than sign-off on inputs up to 200 ps, about the OCV that flat timing applies inside the slice, and 80, 134 and 166 ps
less on ``scan_in[8]``, ``[9]`` and ``[10]`` (238, 429 and 530 ps). The top's repair step now gives each top net into
a slice input slower than 120 ps at SS a chain of repeaters, the last one beside the pin:

.. list-table::
   :header-rows: 1

   * - Run
     - Repeaters
     - Flat setup WNS
     - Flat hold WNS
     - ``core_clk`` window SS, FF
     - ``ring_clk`` window SS, FF
   * - T15
     - none
     - -37.1 ps, ``scan_in[10]``
     - +12.9 ps, +3.8 ps
     - 29.9, 30.1 ps
     - 36.8, 28.5 ps
   * - T16
     - 66 R-vt BUFx4, one every 50 um at most
     - -63.4 ps, ``scan_in[8]``
     - +12.9 ps, +3.8 ps
     - 29.5, 29.8 ps
     - 37.1, 28.7 ps
   * - T17
     - 40 LVT BUFx6f, one every 100 um at most
     - +8.0 ps
     - +12.9 ps, +3.5 ps
     - 31.1, 31.2 ps
     - 37.2, 28.8 ps

All three figures are from the corrected script. In T16 each BUFx4 stage took 62 to 70 ps, so four of them on
``scan_in[8]``, which a BUFx10 already drove, cost more than the sharper edge saved, and three other scan inputs missed
as well. The 26 inputs over the limit are 17 scan inputs of ``u_slice0``, its ring inputs and ``lane_out_ready[0]``
of ``u_slice3``. The functional chain inputs stay at or below 101 ps.

The clock windows move by a picosecond or two from one routing of the top to the next, and ``core_clk`` now lies on
the 30 ps edge at both corners. ``ring_clk`` at SS is held back by the ring's own registers at the west edge
(``u_ring.in_valid`` and the ring node, 476 ps) against the east ring registers at 524 ps. These windows stay in
signoff/pending after the three attempts recorded above, until the fourth, run T18 (below).

T17's whole sign-off run, in a separate folder on the working build, passed::

    SIGNOFF PASS jimma_tiler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.008244 hold_slack_ns=0.003489 port_skew_ns=0.0504 placed_cells=32729 ir_drop_pct=1.17

T17 came after the release run had started from T15's repair step, so release 1.0 holds T15 (below).

Release 1.0
-----------

``make -k -j3 signoff SIGNOFF_FLAGS=--release`` runs both revisions in a fresh clone with an empty build folder,
with the top, the ECO slice and the sign-off runs side by side. The first start, at b11e055, lost the ECO slice at
its detailed route::

    cp: cannot stat '.../eco/tiler_slice/results/asap7/tiler_slice/base/5_3_fillcell.odb': No such file or directory
    [ERROR ORD-0007] .../eco/tiler_slice/results/asap7/tiler_slice/base/5_2_route.odb does not exist.

The stage calls the flow's detailed route, fill and copy targets in one make, and under ``-j3`` that make ran them at
once. The flow's make now always gets ``-j1`` (168d3ab), and the run started again from an empty build folder at
23:01. The slice's final database was written at 23:55, the ECO slice's at 00:22, the top's and the ECO top's at
01:09, and the last sign-off run ended at 01:46, with the stage hashes of S10, T15 and ECO try 4::

    SIGNOFF PASS tiler_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiler_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jimma_tiler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       16 of 17 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL jimma_tiler_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

All four were release runs. The ECO top's record had been written by a run whose power check could not run (ECO top,
above), so it lacked the power figure (183.62 mW in this run). A ``--record`` run of the ECO top on the release
database wrote it (below). The own scripts gave the same results as on S10, T15 and ECO try 4: scan shift (17
chains), four-state reset, setup slots and targets pass at both revisions, and flat timing fails as in
signoff/pending (setup -37.1 ps at the base, -41.4 ps at the ECO, on ``scan_in[10]``, and the clock windows). The
hand-off views of both revisions were written and checked.

The ``--record`` run of the ECO top on the release database gave ``SIGNOFF PASS jimma_tiler_eco: 30 passed`` and
added only ``jimma_tiler_eco,power_mw,183.617`` to runs/signoff.csv. A second release run of the ECO top then gave
``SIGNOFF PASS jimma_tiler_eco: 31 passed; not applicable: antenna, rebuilt, faults`` (setup +4.6 ps, hold +4.5 ps),
so each of the four configurations has passed a release run on the databases of this run.

Clock arrival windows (run T18)
-------------------------------

Flat timing holds the top's port registers and each slice's mean flop arrival within 30 ps of their common mean. On
T17 it read::

    flat_timing WC func core_clk arrival at 518 top port registers: mean 552.4 ps, 521.3 to 583.3 ps
    flat_timing WC func core_clk arrival within 31.1 ps of the mean 552.4 ps, window 30.0 ps: FAIL
    flat_timing WC func ring_clk arrival at 35 top port registers: mean 514.4 ps, 476.5 to 524.1 ps
    flat_timing WC func ring_clk arrival within 37.2 ps of the mean 513.7 ps, window 30.0 ps: FAIL

The 518 port registers outweigh the four slice means, so on ``core_clk`` the window is half the port registers'
spread. Walking the tree up from each port register's leaf on T17's final database showed where it comes from. The
latest registers (583 ps) sit at the die edge on leaves fed by ``clkbuf_6_21_0_core_clk_west`` from x = 57 um, across
the first buffer macro, and the leaf inputs there arrive at 543 ps against 526 ps for leaves of a sibling branch
buffer and 496 ps in the east column, whose registers are the earliest (521 ps). On ``ring_clk`` one register
set the window: ``u_ring.in_valid`` stands at x = 107 um beside the ring logic that it feeds, 105 um east of the other
ring input registers, on a leaf of its own that the branch reaches 35 ps sooner.

The third attempt (T14) had sized only leaf buffers, against the port-skew bound of 53 ps rather than the 30 ps
window, and read the arrivals after the group pads had gone in. A trial on T17's database showed that this reading is
off: a buffer put into a net leaves that net's extracted parasitics partly unannotated, and one pad put in and taken
out again moved a neighbouring leaf by 2 ps (``Found 1 partially unannotated drivers``). In T17 the repair stage read
a ``core_clk`` window of 40.4 ps where flat timing later read 31.1 ps.

T18 therefore changes the repair stage's clock steps. The group pads are chosen as before but put in last. Before
them, a new step resizes, one at a time, the tree buffers above the port registers at either end of the window (and
the pads of a slice feed there), counting the pad changes in, and keeps each change that narrows the worse corner's
window by 0.5 ps or more while the port registers stay within 45 ps of the mean of all the top's registers and no
register gets a slower clock edge than the slowest before. It replaces T14's leaf sizing. In T18's repair stage::

    repair: core_clk port register window 32.9 ps, port skew 55.4 ps before, clock pin slew limit 44.4 ps
    repair: core_clk clkbuf_6_21_0_core_clk_west as BUFx12f_ASAP7_75t_L, window 29.4 ps, port skew 47.7 ps
    repair: core_clk clkbuf_3_2_0_core_clk_west as BUFx12f_ASAP7_75t_L, window 25.3 ps, port skew 40.9 ps
    repair: core_clk clkbuf_2_1_0_core_clk_west as BUFx6f_ASAP7_75t_L, window 24.0 ps, port skew 36.9 ps
    repair: core_clk clkbuf_leaf_87_core_clk_west as BUFx3_ASAP7_75t_L, window 23.4 ps, port skew 35.9 ps
    repair: ring_clk port register window 26.4 ps, port skew 37.1 ps before, clock pin slew limit 25.5 ps
    repair: ring_clk clkbuf_leaf_22_ring_clk_west as BUFx6f_ASAP7_75t_L, window 24.1 ps, port skew 38.0 ps
    repair: ring_clk clkbuf_leaf_0_ring_clk_west as BUFx6f_ASAP7_75t_L, window 22.1 ps, port skew 26.5 ps
    repair: ring_clk clkbuf_1_1__f_ring_clk_west as BUFx5_ASAP7_75t_L, window 21.4 ps, port skew 25.7 ps
    repair: ring_clk clkbuf_0_ring_clk_west as BUFx12f_ASAP7_75t_L, window 19.6 ps, port skew 19.4 ps

The step took eight rounds of about four minutes, since every trial times the whole top again. The stronger branch
buffers over the first macro bring the die-edge leaves earlier, and the smaller ring branch buffer makes
``u_ring.in_valid`` later. After routing, flat timing on T18 and S10:

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` window SS, FF
     - ``ring_clk`` window SS, FF
     - Port registers, SS
     - Flat setup WNS
     - Flat hold WNS SS, FF
   * - T17
     - 31.1, 31.2 ps
     - 37.2, 28.8 ps
     - 521.3 to 583.3 ps
     - +8.0 ps
     - +12.9, +3.5 ps
   * - T18
     - 25.4, 26.8 ps
     - 21.1, 23.6 ps
     - 526.4 to 574.7 ps
     - +7.6 ps
     - +12.9, +3.4 ps

All four corner and mode runs of the flat-timing script pass on T18. The routed windows are 1.5 to 4 ps wider than
the repair stage expected (23.4 and 19.6 ps), and the narrowest margin is 3.2 ps, on ``core_clk`` at FF. T18's whole sign-off run, in a separate folder on the
working build, passed::

    SIGNOFF PASS jimma_tiler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.007605 hold_slack_ns=0.003441 port_skew_ns=0.0402 placed_cells=32621 clock_slew_ps=35.7

The top's port registers now lie within 40.2 ps of the mean of its registers (50.4 ps in T17).

Release 1.1
-----------

``make -k -j3 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit b33170e with an empty build folder,
next to a read-only copy of the lock, from 04:00 to 06:47. The slice's final database was written at 04:50, the ECO
slice's at 05:21, the top's at 06:13 and the ECO top's at 06:15. The stage hashes equal those of S10, ECO try 4 and
T18, and the repair stage printed the same eight buffer changes as T18's. All four sign-off runs were release runs::

    SIGNOFF PASS tiler_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiler_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jimma_tiler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS jimma_tiler_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own scripts passed at both revisions: scan shift through all 17 chains, four-state reset (no unknown sample on
the control outputs), targets, and flat timing in ``func`` and ``shift`` at SS and FF. The workload at three setup
slots, which runs on the base RTL only, gave 4.000 appends a cycle. Flat timing read:

.. list-table::
   :header-rows: 1

   * - Revision
     - Flat setup WNS
     - Flat hold WNS SS, FF
     - ``core_clk`` window SS, FF
     - ``ring_clk`` window SS, FF
   * - Base
     - +7.6 ps
     - +12.9, +3.4 ps
     - 25.4, 26.8 ps
     - 21.1, 23.6 ps
   * - ECO
     - +7.6 ps
     - +13.0, +3.4 ps
     - 25.4, 26.8 ps
     - 21.2, 23.6 ps

The hand-off views of both levels of both revisions were written and checked. The record check of every run passed
against runs/signoff.csv as written for release 1.0, so the file was left as it was. With this run every level of
both revisions gives SIGNOFF PASS in one clean ``make signoff`` and the own scripts pass, and signoff/pending is empty.


Slice outline at 52% (run S11)
------------------------------

Release 1.1's slice, 94.608 x 95.31 um, had been sized from the first synthesis's cell area and routed at 53.7%, so
the second revision came to 54.0%, 0.3 points below the band's upper edge. S11 builds the outline that the routed
cell area of S10 gives at 52%, 95.04 x 97.47 um (specification, Outline and utilisation), and the top grows around it
to 536.544 x 104.22 um. The slice is otherwise built by the same scripts, but with ``scan_enable`` timed in ``shift``
(next section). The targets script reads::

    targets tiler_slice utilisation 51.8 % (3757 um2 of cells in 7246 um2), target 52.0 +/- 2.0 %: PASS
    targets jimma_tiler outline 536.54 x 104.22 um, aspect ratio 5.148, target 5:1 to one figure: PASS

The whole sign-off run of S11 passed every check but the record, which still holds S10's outline::

    fail core_area_um2: 9212.2, recorded as 8966 (within 179)
    fail die_area_um2: 9263.5, recorded as 9017.1 (within 180)
    fail timed_endpoints: 21879, recorded as 17844 (within 357)

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilisation
     - Cells
     - Setup, hold
     - Port skew
     - IR drop
     - Wire
   * - S10 (release 1.1)
     - 94.608 x 95.31
     - 53.7%
     - 25,122
     - +8.0, +3.8 ps
     - 22.8 ps
     - 0.44%
     - 174.6 mm
   * - S11
     - 95.04 x 97.47
     - 51.8%
     - 25,033
     - +15.6, +5.0 ps
     - 38.7 ps
     - 0.42%
     - 171.8 mm

Port skew grew by 16 ps within the 53.3 ps bound. The slice's insertion delay fell from 257.8 to 251.3 ps at SS.

S13 is S11's route stage with the repair stage reading the parasitics for each corner, as sign-off does. Its whole
sign-off run gave ``SIGNOFF PASS tiler_slice`` (29 checks) with setup +17.1 ps and hold +5.0 ps, and renewed the
slice's rows of runs/signoff.csv. Scan shift (17 chains) and the four-state reset simulation pass on it. The ECO on
S13 (ECO 9, every net routed again) gave ``SIGNOFF PASS tiler_slice_eco`` (29 checks) with setup +11.4 ps and hold
+5.1 ps, 265 cells added, 128 removed, none moved and 10,845 nets routed again, and the ECO slice routes at 52.1%.

Scan enable timed in shift
--------------------------

Both sign-off modes held ``scan_enable`` by case analysis, so its tree over the whole strip, SRAM enables and clock
gate test enables included, was timed only by the flow, at 10 ns and without hold. In ``shift`` it is now free with
the tester's 4.0 ns budget. A sign-off timing run of S10 and T18 with only the constraints changed
(``signoff run --only timing``) found two faults::

    fail setup/shift/SS: -6.0244 ns (at least 0), scan_enable to u_ring.u_mirror.u_acknowledge_sync.first_stage$_DFF_P_/SE
    fail hold/shift/FF: -0.012292 ns (at least 0), scan_enable to u_prepare.next_corner[132]$_DFFE_PP_/SE; 8 of 16014 endpoints miss

The first is the crossing bound. Its set_max_delay of 1.0 ns named the synchronisers' first stages as cells, so it
bound their scan-enable and scan inputs as well, and the hold false path beside it hid their hold checks. Both now
name the data pins only. The second is real. The flow had dropped the hold check on ``scan_enable``, and eight
scan-enable pins of the top's prepare stage saw the enable up to 12 ps too early at FF. The flow now keeps that check
with the port's minimum delay of 0 and repairs it with the rest. S11 and T19 pass setup and hold in ``shift`` with
``scan_enable`` free, and S11 times 21,879 endpoints where S10 timed 17,844.

Top pin plan and input branch (run T19)
---------------------------------------

In release 1.1 the top's ``scan_in``, resets and ring inputs entered its west edge at y = 40 to 45 um, under the
primitive bus, while ``u_slice0`` takes the same nets at y = 92 to 94 um. T19 places them level with the slice's
pins and the primitive bus below them. The repair step's slew rule (repeaters on top nets into slice inputs slower
than 120 ps at SS) then chose the repeaters again. Over the 36 nets into ``u_slice0``'s scan, reset and ring inputs,
measured from the final databases with a short OpenDB script:

.. list-table::
   :header-rows: 1

   * - Run
     - Wire
     - Scan input nets
     - Repeaters
     - Other buffers
   * - T18
     - 4,758 um
     - 186 to 257 um
     - 39
     - 39
   * - T19
     - 3,469 um
     - 128 to 138 um
     - 49
     - 30

The scan nets are a third shorter, but their edges at the slice pins still reached 123 to 296 ps at SS before repair,
so each kept its two repeaters. The step also repeated the ring data nets, which the ring node drives from INVx1
cells over about 45 um (120 to 149 ps). Fewer repeaters would need stronger drivers in the ring node, which is frozen
RTL.

The die-edge input registers took their clock from a branch buffer at x = 57 um across the first buffer macro, and
``u_ring.in_valid`` sat 105 um east of the other ring input registers on a leaf of its own. Each clock now has an
input branch, which runs back from mid-strip along the corridor to the input strip west of the first buffer macro,
and the ring input registers start at their pins before global placement. The tree stage put 822 ``core_clk`` and
19 ``ring_clk`` sinks on the input branches. The repair step's window (port registers and slice means) read 29.9 and
36.7 ps before its pad changes and 12.9 and 12.8 ps after them and one buffer resize, where T17's step expected
40.4 ps. Flat timing on T19:

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` window SS, FF
     - ``ring_clk`` window SS, FF
     - Flat setup, hold
   * - T18
     - 25.4, 26.8 ps
     - 21.1, 23.6 ps
     - +7.6, +3.4 ps
   * - T19
     - 10.1, 15.8 ps
     - 14.1, 12.4 ps
     - -4.5, +4.5 ps
   * - T19b
     - 11.8, 13.5 ps
     - 11.0, 13.9 ps
     - -0.1, +4.6 ps

The narrowest margin to the 30 ps bound is now 14.2 ps (``core_clk`` at FF), against 3.2 ps. Port skew at sign-off
fell from 40.2 to 21.5 ps. The tree is longer, because the input branch is the latest group and the others are padded
to it: sign-off reads ``core_clk`` insertion at 561.3 ps at SS (534.5 ps in T18) and ``ring_clk`` at 530.0 ps
(489.3 ps).

T19's whole sign-off run failed three checks of its own, beside the record, which holds T15's outline, and the
levels check, which reads S11's run::

    fail slew/func/SS: 2 pins over; worst place4531/A 0.3516 ns (at most 0.32), wire6264/Y 0.3467 ns (at most 0.32)
    fail setup/func/SS: -0.004539 ns (at least 0), u_buffer.fetch_word[115]$_DFFE_PP_/QN to u_prepare.tree_sum[46]$_DFFE_PP_/D; 3 of 11472 endpoints miss
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0.48] ns against the mean clock arrival at SS (min at most 0, max at least 0.535)

The repair stage had left setup at +10 ps and slews 5% inside the limit, and the second detailed route, which routes
every net again, took 14.5 ps and 16% back. The held route of the repair stage would have kept the repaired wires,
but it lost the held nets' patch rectangles (ECO route on held wires), so the top's repair stage now keeps 20 ps of
setup and 15% of slew instead. The third failure came from the project's own sign-off configuration, which still
gave ``scan_out`` the east edge's 535 ps in ``func``. It now gives the west edge's 480 ps, as the constraints do.

T19b repeats T19's repair stage and second route on T19's routed database, with the top repairing to 20 ps of setup
and 15% of slew and the repair stage reading the parasitics for each corner, on S13's views. It was run by hand,
because the flow would have routed the top again from synthesis. Its sign-off failed again::

    fail slew/func/SS: 4 pins over; worst wire4755/A 0.4925 ns (at most 0.32), wire6250/Y 0.4653 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst wire6250/Y 23.89 fF (at most 23.04)
    fail setup/func/SS: -8.7e-05 ns (at least 0), u_buffer.fetch_word[114]$_DFFE_PP_/QN to u_prepare.tree_sum[43]$_DFFE_PP_/D

``wire6250`` is an HB1xp67 delay cell that drives 126 um of the east column's scan return along the corridor, and in
T19 the failing slew sat behind another, ``wire6264``, which drove 72 um from ``u_buffer.fetch_word[115]``, on the net
of the setup path that missed. Repair_design had put both in as buffers, and the repair stage's last step, hold
repair with the delay cells allowed, left them as delay cells with no slew repair after it. The wider margins
therefore could not help. The repair stage now repairs slew and load once more after hold repair, with the delay
cells barred, and then hold with buffers alone. That change was first run in release 1.2 (below). Scan shift (17 chains), the four-state
reset simulation and the targets script pass on T19b, and flat timing passes everything but the 0.1 ps setup miss.


Release 1.2
-----------

``make -k -j3 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit e6a3002 with an empty build folder,
next to a read-only copy of the lock, from 21:00 to 23:47. The slice's final database was written at 21:43, the ECO
slice's at 22:05, and the top's and the ECO top's at 23:15. The slice and the ECO slice have the stage hashes of S13
and ECO 9 and gave their figures exactly. The top, T21, is the first top built from synthesis with S13's views, the
pins level with ``u_slice0``, the input branches and the repair stage that repairs slew after hold repair. Its repair
stage read::

    repair_routed: before setup -11.8 ps, hold -4.2 ps, 0 slew violations
    repair: core_clk window 35.4 ps before
    repair: core_clk port register window 9.0 ps (aim 25.0 ps) and port skew 5.9 ps expected after 2 changes
    repair: ring_clk window 42.2 ps before
    repair: ring_clk port register window 8.9 ps (aim 25.0 ps) and port skew 36.5 ps expected after 3 changes
    repair: 35 slice inputs over 120.0 ps, 52 repeaters
    repair_routed: 320 cells added or resized, 6 cells moved, 645 nets with a new global route

Setup repair left +23.0 ps, and after the second detailed route the flow's final report read +16.6 ps and no slew
violator. The sign-off runs gave::

    SIGNOFF PASS tiler_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiler_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL jimma_tiler (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL jimma_tiler_eco (not signed off): 30 passed; failed: sdc; not applicable: antenna, rebuilt, faults

Neither failure was in the design. The top's two checks failed only on their own pending rows, which T19b had left::

    fail pending/*: nothing fails under the pending row jimma_tiler:electrical: remove the row
    fail pending/*: nothing fails under the pending row jimma_tiler:slack: remove the row

The ECO top's configuration still gave ``scan_out`` the east edge's 535 ps in ``func``, which the base configuration
had dropped in favour of the west edge's 480 ps, as the constraints give it::

    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0.48] ns against the mean clock arrival at SS (min at most 0, max at least 0.535)

Commit 93db6ec removes the three pending rows that the release closes (the top's slews, load and setup, and flat
timing) and gives the ECO top's ``scan_out`` 480 ps. Neither file is an input of any stage hash, so both top release
runs were repeated in the same clone at 93db6ec on the release's databases, as release 1.0 did for its ECO top::

    SIGNOFF PASS jimma_tiler: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS jimma_tiler_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both are release runs, with setup +16.6 ps at SS, hold +5.6 ps at FF and port skew 28.7 ps, and the top's run also
planted its ``slow_slice_clock`` fault, which flat timing caught.

The own scripts passed at both revisions: scan shift through all 17 chains, four-state reset, targets, and flat
timing in ``func`` and ``shift`` at SS and FF. The workload at three setup slots gave 4.000 appends a cycle. The
clock-wire comparison failed as listed (503 of 723 clock nets moved), and every own check failed on its bad input
as it should. The hand-off views of both levels of both revisions were written and checked. Flat timing read:

.. list-table::
   :header-rows: 1

   * - Revision
     - Flat setup WNS
     - Flat hold WNS SS, FF
     - ``core_clk`` window SS, FF
     - ``ring_clk`` window SS, FF
   * - Base
     - +16.6 ps
     - +18.9, +5.0 ps
     - 8.6, 12.6 ps
     - 14.4, 8.7 ps
   * - ECO
     - +11.4 ps
     - +18.8, +5.1 ps
     - 8.4, 12.7 ps
     - 14.4, 8.8 ps

The narrowest window margin is 15.6 ps (``ring_clk`` at SS), against 3.2 ps in release 1.1. The worst flat hold
paths are inside the slices, on scan inputs of the setup slots, and equal the slice's own sign-off figures. Over the
36 nets into ``u_slice0``'s scan, reset and ring inputs, measured on the final databases with a short OpenDB script
that walks back from each pin through the buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - Wire
     - Scan input nets
     - Repeaters
     - Other buffers
   * - T18 (release 1.1)
     - 4,758 um
     - 186 to 257 um
     - 39
     - 39
   * - T21 (release 1.2)
     - 3,529 um
     - 129 to 143 um
     - 47
     - 30

The top's hold is +5.6 ps at FF (+3.4 ps in T18) and its port skew 28.7 ps (40.2 ps). runs/signoff.csv held T19b's
figures for both tops (setup -0.09 ps), which the record check's tolerance still let pass. Two ``--record`` runs of
the figure checks on the release databases (bench, size, placement, routing, power, slack, constrained, exceptions)
renewed both tops' rows from T21, and the slices' rows, written from S13 and ECO 9, already equal the release's.
