ECO route on held wires
=======================

The functional ECO and the post-route repair stage change a few hundred nets of a routed slice. This record is of a
route that kept the wire of every other signal net exactly as it was and had the route stage's detailed router route
only the changed nets. Its first sign-off run (S12) failed the routing and GDS checks, and the flow went back to
routing every net again. Before this, both destroyed every signal wire and routed the whole slice again, so every
metal mask changed and the clock tree, which the ECO must freeze, got new wires. The third attempt (at the end) found
where the held nets had lost their patches and kept them, but its sign-off run (ECO 10) failed on shorts and spacing
against held wires, which the detailed router does not check. So the ECO and the repair stage still route every net
again, and the held route's scripts remain only in the history (the merge of the third attempt).

How the route works
-------------------

In the held route, the ECO script (``eco/eco.tcl``) and, until S12, the repair stage
(``flow/scripts/repair_routed.tcl``) end as follows. The touched nets lose their wires and keep their new global route. Every other signal net is held
(``flow/scripts/held_nets.tcl``): it becomes a special net whose special wires are its own segments, vias and patch
rectangles, its wire is detached and kept in the database, and its guides go to a file. The router treats special
wires as fixed metal and never rips them up, and it makes no access points for the pins of special nets. Its
checker does not count violations against them, though (Third attempt, below). The route stage then runs in its own
settings but for at most five iterations. Where violations remain, the held signal nets that they name lose their
wires and join the routed nets (``held_free.tcl``), and the route stage runs again, at most twice, and once more at
its full length if violations are still left. Clock nets always stay held. Finally ``held_release.tcl`` gives
every held net its own wire and guides back.

A clock leaf that the ECO's new flops join keeps its wire too. For the route stage the new flops' clock pins and the
leaf's old sink nearest to them are moved to a branch net, which the router connects at that sink's pin. The
release appends the branch's wire to the leaf's wire and moves the pins back, so the leaf's wire starts with the
base's wire word for word. The ECO has five such leaves (1 to 4 new flops each).

Three faults of this OpenROAD version shaped the scripts. Each one stopped a trial:

* the route stage crashed while loading a database whose special nets still had guides (``signal 11`` in
  ``GlobalRouter::mergeSegments``), so the guides are kept in a file;
* the router's writer destroys every wire in the block that is not ``FIXED`` before it writes its own, so a held
  net's wire is detached for the route stage and attached again afterwards;
* the writer then crashed in ``dbITerm::setAccessPoint``, setting a pin's preferred access point to one that it had
  just destroyed, because held pins get no new access points. The pins of held nets now drop their preferred
  access points before the route stage.

Touched nets over ordinary kept wires (attempt a)
-------------------------------------------------

The first attempt only destroyed the touched nets' wires and left every other wire as an ordinary routed wire.
When the route stage stopped on a pin of an untouched net (DRT-1231), that net lost its wire too and the stage ran
again in its own settings. With kept wires the router runs its first three iterations incrementally, routing only
nets without wires, and from the fourth on it rips up any net near a violation. The held pins have no access
points, so it stops on the first one that it rips up::

    Completing 30% with 720 violations.
    [ERROR DRT-1231] Pin u_lanes.g_lane\[2\].u_skid.skid_data\[27\]$_DFFE_PP_/SI does not have access point

    [INFO DRT-0199]   Number of violations = 2329.
    [INFO DRT-0199]   Number of violations = 519.
    [ERROR DRT-1231] Pin u_ring.u_mirror.destination_data\[101\]$_DFFE_PP_/SI does not have access point

The first pass stopped in the first iteration after 6 minutes, the second, with ``_00859_`` routed again, in the
third iteration after 22 minutes (four threads). The third pass, with ``_00281_`` as well, counted 2,329 and then 509
violations and was stopped. Each pass names one net and costs a whole route, and 2,329 violations after the first
iteration leave room for many more, so this attempt was given up. The 2,329 violations are shorts and spacing
between the new routes and kept wires, mostly on M2 to M4.

Held nets (attempt b)
---------------------

With every untouched net held as a special net, the router routes only the touched nets and no DRT-1231 can occur
on a held pin. Without freeing any held net the violations fell and then stalled::

    [INFO DRT-0199]   Number of violations = 1502.
    [INFO DRT-0199]   Number of violations = 435.
    ...
    [INFO DRT-0199]   Number of violations = 92.

The remaining ones lay where a new route had no room beside a held wire, for example ``eco_isolation_net_1``
(15 violations) and ``net6112`` (12) against held nets such as ``_13560_``. That is why the first route now stops
after five iterations and the held nets that its violations name are routed again.

In ECO 7 the first route (five iterations) ended at 97 violations and named 47 held nets. Routed again with them in
the stage's whole 64 iterations, the route fell to one violation after nine iterations (``net608``, held, against
``eco__07119_``) and stayed between one and four until the end (27 minutes). With ``net608`` routed again as well,
the third route ended clean after ten iterations::

    [INFO DRT-0199]   Number of violations = 1416.
    [INFO DRT-0199]   Number of violations = 388.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The clock-wire check then failed on exactly the five leaves with new flops::

    clock_wires: clknet_leaf_135_core_clk_regs: 24 of 47 base shapes moved or gone, first (M2 47340 52992 47538 53010)
    ...
    clock_wires: FAIL (5 of 710 clock nets differ from the base)

The end of the incremental global route destroys the wire of every net whose pins changed, so the five leaves had
gone into the route stage without wires and were routed anew. Their wires are now detached while the global route
ends. The stalled middle route also showed that the whole route should come last: the stage now runs up to three
routes of five iterations, freeing held nets after each, and a route of its own full length only where violations
remain after them. A route that ends clean within five iterations is the one that the full settings would give,
because the router stops at zero violations.

Results of the ECO
------------------

ECO 7 reached GDS with the held route but with its five leaves routed anew. Its figures against the release's ECO
(try 4, every net routed again), both on the release 1.1 base:

.. list-table::
   :header-rows: 1

   * - ECO on S10
     - Cells added, removed, resized, moved
     - Nets routed again
     - Clock nets with the base's wire
     - Setup, hold (own STA, SS and FF)
     - Untouched setup endpoints within 1 ps of the base
     - Router violations
   * - try 4 (release 1.1)
     - 262, 128, 6, 1
     - 11,764 (sign-off's count)
     - 178 of 710
     - +13.6 ps, +2.9 ps
     - 3,802 of 12,689
     - 0
   * - ECO 7, held route
     - 264, 128, 0, 0
     - 461 (413 touched, 48 named by the router)
     - 705 of 710
     - +5.7 ps, +2.8 ps
     - 4,636 of 12,689
     - 0

The clock-wire figures are the check's own, and 25,082 signal nets kept their wires word for word. The setup figure
of ECO 7 is on ``u_coverage.edge_slot[1]`` to ``plane_edge_carry[82]``, at +9.5 ps in the base in the same session,
because try 4 had sized cells over the whole slice to 15 ps and ECO 7 no longer does. That path's wires are the
base's, yet it lost 3.8 ps::

    base:  12.04   57.88   25.07   25.07 ^ core_clk (in)
           12.45   22.82   29.46  148.06 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                                 1251.31   data arrival time          9.51   slack (MET)
    ECO 7: 12.55   60.06   25.83   25.83 ^ core_clk (in)
           13.50   24.08   30.00  150.50 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                                 1258.41   data arrival time          5.71   slack (MET)

The clock root's extracted load grew by 0.5 fF and the first register buffer's by 1 fF, and cells along the data
path got 0.1 to 3 ps slower at nearly the same load. So a kept wire does not keep its parasitics: the extraction of
the final database differs wherever neighbouring wires changed, the five rerouted leaves loaded the tree above
them, and the port budgets' reference register moved (the ECO's SDC counts from another register than the base's),
which shifts every port path. Only 37% of the untouched endpoints stayed within 1 ps (30% in try 4), and the target
of about 1 ps on untouched paths is not met. ECO 8 keeps the leaves' wires as well.


ECO 8 ran the committed scripts. The first route of five iterations ended at 104 violations and named 48 held
nets, the second at 18 and named four more, the third at 9, and the route of the stage's full length ended clean
after eight iterations (12 minutes)::

    [INFO DRT-0199]   Number of violations = 1385.
    [INFO DRT-0199]   Number of violations = 392.
    ...
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

    held_release: 25083 held nets back to their own wires with 233875 guides, 5 clock branches joined to their leaves
    nets_rerouted: 465 (413 touched, 52 named by the router), 25083 keep their wires
    clock_wires: clknet_leaf_36_core_clk_regs keeps its base metal and adds 44 shapes for u_readout.final_bound_low\[10\]$_DFFE_PP_/CLK, ...
    clock_wires: PASS (710 clock nets: 705 identical, 5 with new sinks keep their base metal and add 135 shapes)

.. list-table::
   :header-rows: 1

   * - ECO on S10
     - Cells added, removed, resized, moved
     - Nets routed again
     - Clock nets
     - Setup, hold (own STA)
     - Untouched endpoints within 1 ps (setup)
     - Worst untouched setup, hold
   * - ECO 8
     - 264, 128, 0, 0
     - 465 (413 touched, 52 named)
     - 705 identical, 5 extended, check passes
     - +10.1 ps, +3.0 ps
     - 4,637 of 12,689
     - +10.1 ps, +3.0 ps (base +8.0 ps, +3.8 ps)

The clock tree keeps its wires, and the route touches 465 nets where release 1.1 touched 11,764. Untouched paths
still move as in ECO 7, so the parasitics of kept wires are not kept, for the reasons above. Setup on untouched
paths is no worse than the base, and their worst hold lost 0.8 ps, but most endpoints moved by more than 1 ps in
either direction. A sign-off run on ECO 8 has not been made.

Repair stage on held wires (slice)
----------------------------------

The slice's repair stage was run again on the release 1.1 base (run S10's ``5_3_routed.odb``) with the held route
and with the parasitics read for each corner, as sign-off reads them (run S10b). With one read for both corners the
stage had read hold before repair at 1.4 ps, and with a read for each corner it reads 3.0 ps, so it now adds
15 hold buffers and resizes one cell, where the release's stage changed 37 cells:

.. list-table::
   :header-rows: 1

   * - Repair stage on S10
     - Cells added or resized
     - Nets routed again
     - Router violations, first iteration
     - Iterations
     - Route time
     - Setup (SS)
     - Hold (SS, FF)
   * - release 1.1, every net routed again
     - 37
     - 25,371
     - 7,447
     - 7
     - 16.9 min (8 threads)
     - +8.0 ps
     - +3.8 ps
   * - held route, parasitics for each corner
     - 16
     - 35
     - 33
     - 2
     - 2.6 min (4 threads)
     - +11.5 ps
     - +5.0 ps

Both timing rows are from the same STA session on the final database and its SPEF, with the SPEF read for each
corner (the release's row equals its sign-off figures). The route ended with no violation. The held nets' wires
are the route stage's own, as the extraction at the start of the repair stage rewrote them, so they cannot be
compared word for word with ``5_3_routed.odb``.

Figures from the scripts
------------------------

The history that the two scripts' comments held is kept here.

* The repair stage exists because the global-route estimate read a long net's slew 38% low in run S7.
* The top's repair step moves clock arrivals, and the constraints are read again after it. Read before the change,
  they sent 213 hold fixes into the top's east ports (run T12).
* The repair stage keeps 10 ps of setup margin because the second detailed route took up to 8 ps from a path that
  the stage had left at +5 ps (run S8). With every wire kept except the changed nets', that loss should shrink, but
  the margin stays until a run shows it.
* With the other nets' wires kept as ordinary wires, the router's first pass counted 281,288 to 451,751 violations
  on S7's slice, where a full pass starts near 4,000. Routed in the repair session itself, it left wire stubs a few
  nm long beside vias that the streamed GDS did not hold.
* In the ECO, a reused net whose new loads lie far from its driver gets an isolation buffer. Without it the routed
  ECO lost 86 ps on the skip path.
* New flops take the scan-enable branch of the nearest existing scan flop. On the port's own net they added
  14 pins to the slice's ``scan_enable`` input, and the top's unchanged buffer then broke the slew limit (0.455 ns
  at SS against 0.32 ns, try 3).
* With every net routed again, the first ECO on S10 lost 9.3 ps on a coverage path (+8.0 ps in the base, -1.3 ps
  at sign-off), so the ECO sized cells to 15 ps of setup over the whole slice. That repair resized six cells that
  the ECO does not touch, and it has been removed, since the held route leaves those paths' wires as they were.
  Run before the old cones were removed, it had made the later ``repair_design`` crash (``signal 11`` in
  ``dbModITerm::getParent``).

Clock-wire check
----------------

``tests/clock_wires/clock_wires.tcl`` compares every clock net of the ECO's final database with the base's. A net
with the base's pins must keep its wire word for word. A leaf that new flops joined must keep every base via and all
its base metal, since appending a branch and the final extraction's wire ordering can split or merge its segments.
On the base against itself it passes, and on a copy of the base with one leaf's wire moved one M2 track up
(``tests/cases/clock_wires/move_clock_wire.tcl``, the case that ``make clock-wires-case`` runs on the ECO's
database) it fails with exit status 1::

    clock_wires: PASS (710 clock nets: 710 identical, 0 with new sinks keep their base metal and add 0 shapes)

    moved the wire of clknet_leaf_56_u_setup_slots.g_slot\[4\].gated_clk up by 36 database units
    clock_wires: clknet_leaf_56_u_setup_slots.g_slot\[4\].gated_clk: 13 of 15 base shapes moved or gone, first (M2 39204 12996 39834 13014)
    clock_wires: FAIL (1 of 710 clock nets differ from the base)

The same case on ECO 8's final database gives the same two lines and exit status 1. Coordinates are in database
units (nm). Two of the moved leaf's segments still lie on metal of the moved wire, so
13 of 15 count as gone.

What was not run
----------------

Every figure here is from trial runs at four threads (``NUM_CORES=4``) in a separate build folder, on the release
1.1 databases, with the scripts of this record, run step by step as ``eco/eco.mk`` and the Makefile run them. The
committed flow runs at eight threads, which changes the detailed router's results. ``make eco-slice`` itself was not
run: on this branch it first rebuilds the base slice from its repair stage, because the repair stage changed. The
top's repair stage has not been run with the held route, no ``signoff run`` was made on the new databases, and
timing was read in an STA session of our own on each final database with its SPEF (both corners, the SPEF read for
each), not by sign-off. The own scripts (scan shift, four-state reset, targets, flat timing) were not run on the
new ECO.

Sign-off of the held route (run S12)
------------------------------------

S12 is the slice at its new outline (S11's route stage) with the held route in its repair stage, the first run of
the held route in the committed flow at eight threads and the first under ``signoff``. The repair stage changed 19
cells and routed 53 nets again around 25,257 held ones, and the route ended with no violation. Sign-off then failed
the routing and LVS checks::

    fail rules/Min_Area/M2: 7712 in .../routing/violations.txt: _00000_ at 21.465 56.781 um, ... and 7709 more
    fail rules/Corner_Spacing/M3: 1365 in .../routing/violations.txt: _00020_ and net2941 at 28.719 49.044 um, ...
    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 17.667 um, ...

with 440, 305 and 132 Min_Area violations on M3 to M5 and 1,846 corner-spacing violations in all. The router's own
count is zero because it checks only the nets that it routes. The final DEF of S12 holds 159 patch rectangles
where release 1.1's slice held 40,690, so the held nets lost the min-area patches of their first route somewhere
between the detach and the attach of their wires. Where exactly was not found. ECO 8 was built the same way and was
not signed off. The held route is therefore withdrawn from the repair stage and the
ECO, and the flow routes every net again, as release 1.1 did. The clock-wire check stays, and on an
ECO that routes every net again it fails, as in release 1.1 (178 of 710 clock nets identical).

Third attempt: the held route with its patches (ECO 10)
-------------------------------------------------------

We looked for the lost patches with small runs on copies of S13's databases, counting the ``RECT`` entries in the
``NETS`` section of a DEF written from each result in a session of its own. Holding the other 25,309 nets and routing
one net (``_18021_``) through the route stage's ``detail_route.tcl`` took 43 s. The counts:

.. list-table::
   :header-rows: 1

   * - Database
     - Patch rectangles
   * - S13's ``6_final.odb`` as read
     - 39,005
   * - ``_18021_``'s wire detached and attached, written, read in a new session
     - 39,005 (40 on ``_18021_``)
   * - ``_18021_`` routed again around the held nets, after ``held_release.tcl``
     - 39,000 (``net2931`` 37 as before, ``_18021_`` 35 from the router)
   * - the same after ``5_3_fillcell``, ``6_1_fill`` and the final report (``6_final.def`` and ``6_final.odb``)
     - 39,000
   * - S13's ``6_final.odb`` after ``extract_parasitics``
     - 0
   * - S13's ``5_3_routed.odb``, the repair stage's input, before and after ``extract_parasitics``
     - 39,112, then 0
   * - S12's own ``held_nets.def``, which ``hold_nets`` wrote in its repair stage and which was still in the objects
       folder
     - 0

So the detach, the route stage, the release, fill and the final stage keep every patch. They are lost in the
extraction that ``repair_routed.tcl`` runs at its start, before it holds the nets. Its RC segment step
(``[INFO RCX-0436] RC segment generation tiler_slice``) writes every wire of the block again without its ``RECT``
words, and the held route then copied those bare wires. The wire path iterator that the scripts and the clock-wire
check read never sees patches, so nothing showed it. The ECO reads the base's SPEF and never extracts, so its held
route keeps them (ECO 10 below).

The fix keeps the held route out of any session that has extracted, and makes a loss stop the flow. ``hold_nets``
counts each held wire's ``RECT`` words with odb's ``dbWireDecoder``, writes the count beside the wire's id in
``held_nets.txt`` and stops when no held wire has any. ``held_release.tcl`` counts them again after the attach and
stops on the first wire with fewer. With ``extract_parasitics`` run before ``hold_nets`` on S13 the hold now stops::

    none of the 25310 held wires has a patch rectangle, so they were written again, as extraction does, before the hold

The repair stage keeps its extraction and routes every net again. For ECO 10 the held route went back into
``eco/eco.mk`` and ``eco/eco.tcl`` as at commit ad3ef63, without the setup sizing over the whole slice that ECO 9
needed.

ECO 10 is that ECO on S13, run at four threads from ``eco/eco.mk``'s recipe with our own copies of S13's results and
ECO 9's synthesis::

    hold_nets: 25036 nets held with 38348 patch rectangles
    held_free: 36 held nets routed again: _16451_, _13513_, ... net3474, u_entries.g_bank\[2\].u_sram.read_data\[5\], net575
    held_free: 2 held nets routed again: _03204_, _07054_
    [INFO DRT-0199]   Number of violations = 1222.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    held_release: 24998 held nets back to their own wires with 222667 guides and 38173 patch rectangles, 4 clock branches joined to their leaves
    nets_rerouted: 453 (415 touched, 38 named by the router), 24998 keep their wires
    clock_wires: PASS (723 clock nets: 719 identical, 4 with new sinks keep their base metal and add 109 shapes)

The three short routes ended at 65, 7 and 5 violations, and the route at the stage's full length ended clean after
eight iterations. The final DEF holds 39,513 patch rectangles. Sign-off found no Min_Area violation and no missing
GDS wire, but it failed on shorts and spacing::

    fail rules/Short/M2: 65 in .../routing/violations.txt: _00169_ and net3356 at 46.483 52.533 um, ...
    fail rules/Corner_Spacing/M3: 85 in .../routing/violations.txt: _00020_ and net3651 at 28.611 48.431 um, ...
    fail rules/Lef58EolKeepOut/M2: 9 in .../routing/violations.txt: clknet_leaf_137_core_clk_regs and inst:u_readout.final_bound_low[0]$_DFFE_PP_ at 47.909 53.334 um, ...
    fail shorts: 13 shorts: _00511_ to _03175_ to _16799_ to _16806_, ...
    fail rule/M3.S.6: 42 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (41.39, 55.34) in tiler_slice, ...
    fail slew/func/SS: 14 pins over; worst _25685_/A2 0.3267 ns (at most 0.32), _25684_/B 0.3267 ns (at most 0.32)
    SIGNOFF FAIL tiler_slice_eco (not signed off): 25 passed; failed: routing, drc, lvs, electrical

with 22 corner-spacing violations on M2, and two end-of-line and two metal-spacing violations beside the new flops.

The router's own checker (``drt::check_drc``) finds 376 violations on ECO 10's final database and 187 on S13's. The
187 lie between base wires in both, and 185 of the other 189 name a held net. In a window around the new flops it
counts 14 shorts on six held nets as ordinary wires, and none once those six nets are held as special nets again.
So the router does not check its wires and pins against special wires of signal nets, and the route stage neither
avoids nor counts these faults. They come from two places:

* All 65 shorts lie inside the 14 new ``SDFHx1`` flops. Their pins have M2 bars (``SE`` spans 0.211 to 1.229 um of
  the cell), and legalisation put the flops under held M2 wires. For example ``u_readout.final_bound_low[5]``'s
  ``SE`` pin lies under ``_16799_``, and ``final_bound_low[0]``, ``[7]`` and ``[13]`` lie under or against clock
  wires, which cannot be routed again.
* The 85 corner-spacing violations on M3 are new wires of touched nets at corners of held wires (``net3651`` at
  ``_00020_``).

The slew misses are on ``_07197_``, a touched net to which the ECO adds 20 loads. ECO 9 routed it within the limit.

.. list-table::
   :header-rows: 1

   * - ECO on S13
     - Sign-off
     - Nets routed again (sign-off)
     - Clock nets with the base's wire
     - Setup, hold
     - Patch rectangles in ``6_final.def``
     - Untouched setup endpoints within 1 ps of the base
   * - ECO 9, every net routed again
     - SIGNOFF PASS, 29 checks
     - 10,845
     - 220 of 723
     - +11.4 ps, +5.1 ps
     - 39,806
     - 5,711 of 12,943
   * - ECO 10, held route
     - SIGNOFF FAIL: routing, drc, lvs, electrical
     - 581
     - 719 of 723, 4 extended (check passes)
     - +7.6 ps, +3.8 ps
     - 39,513
     - 7,806 of 12,943

Setup and hold are sign-off's. The endpoint counts come from our own STA session on each final database and its
SPEF, against S13 read the same way (+17.1 ps, +5.0 ps). ECO 10's worst setup path (``u_coverage.edge_slot[0]`` to
``plane_edge_carry[54]``, +17.2 ps in S13) lost 10.4 ps on ``net3474`` and the buffer that it drives
(``place3474``). ``net3474`` was one of the held nets that the router named and routed again, and its load grew
from 47.1 to 48.1 fF. ECO 9 lost 5.7 ps on the same paths.

The held wires can also be checked as ordinary wires after a route, and the held nets named there routed again. We
tried this once on a copy of ECO 10. Its 189 new violations named 124 held signal nets and 11 clock nets. The signal
nets were routed again from the last held database, with their guides, for five iterations (4 router violations
left), and the released result was checked the same way. The new violations fell from 189 to 124, the shorts from 65
to 5, but corner-spacing violations rose from 109 to 110 against other held wires, and 18 violations still named
clock nets. Checking after each route and freeing what it names therefore does not converge while the router cannot
see the held wires, and new cells must also be kept off held clock wires.

So the patches are kept now, but the held route is still not clean, and it stays out of the flow. This is the third
attempt to keep the untouched wires, and the clock-wire check remains a listed miss. ECO 10's sign-off run was made with ``-j 4``
on our own copy of S13's results. The views, the top's ECO, the own scripts (scan shift, four-state reset, targets,
flat timing) and ``make clock-wires-case`` were not run on ECO 10, and the trial check above is not part of the
flow.
