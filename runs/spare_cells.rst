Grade 1066.7 MHz: spare cells and the metal-only ECO
====================================================

These runs build the 1066.7 MHz grade with spare cells at both levels and put the base revision's ECO into it on
those spares, metal only (specification, Spare cells and the metal-only ECO). All flow runs use 8 threads unless a
line says otherwise, and every figure below comes from the run that the heading names.

GS4: first slice with spares
----------------------------

The first placement script (commit f9f1ece) put 55 clusters on the slice, 715 cells and 82.6 um2, after global
placement::

    spare_cells: port register strips 0.0-11.6 89.8-95.0 um
    spare_cells: 55 clusters, 715 cells, 82.6 um2, 0 grid points without room, flop SDFHx1_ASAP7_75t_L

Grid points inside a keep-out (the macros' 2 um halos, the port strips) were left out rather than moved, so the
columns at x = 6 um and x = 90 um and the channel between the first two entry banks got no cluster. The slice
repaired setup 20 ps beyond the constraints after the tree and 25 ps on the routed database. The routed repair read
+4.2 ps before and +25.2 ps after it, with 20 cells resized and 37 hold buffers, and the whole sign-off run read
+22.1 ps of setup at SS and +4.5 ps of hold at FF. The 15 ps reserve of the design review (MO-3) held with SLVT on 66
cells (0.3%). The targets script read 53.6% utilisation with the spares and 52.5% without them.

Structure, equivalence and RTL passed with the spares and no listing: the flops hold 0 with ``scan_enable`` at 0
and feed only the next flop's scan input. Two checks failed on the spares' supplies::

    FAIL  grid         6 of 7 items passed, 20 s
            fail pins: 1210 supply pins are on no net of their kind (global_connect ties cells that were added
            late): spare_9_nand_1/VDD, spare_9_nand_1/VSS, spare_12_tie_1/VDD, spare_12_tie_1/VSS, ...
    ERROR ir           0 of 1 items passed, 744 s
            error run: the current of spare_9_nand_1, spare_12_tie_1, spare_54_buffer_1 and 602 more cannot be
            counted, since their supply pins are on no supply net

The 605 cells were every spare but the 110 flops, which are the ones left free of ``dont_touch``. The placement step
ran ``global_connect`` after setting ``dont_touch``, and ``global_connect`` passes over such cells. The script now
connects the supplies first (commit f6a590c). The same commit's keep-outs move a grid point that falls in a halo or a
port strip to the nearest free place within 6 um, so the x = 90 um column now stands just west of the word register.

GE1: held route on GS4
----------------------

The first ECO script built the change on GS4's spares and routed it with the held route of the base's ECO 10: the
256 touched nets lose their wires, and every other signal net is held as a special net. The route converged after
the held nets named by its violations were routed again twice (16, 16, then 0 violations, 12 nets freed)::

    held_free: 4 held nets routed again: net4902, lane_in_data[11], _07088_, _12565_
    held_free: 8 held nets routed again: _17424_, _06704_, _01275_, _00705_, net4662, spare_15_flop_2_scan_output, ...
    held_release: 25802 held nets back to their own wires with 232598 guides and 40169 patch rectangles

The ECO's own check read no cell added, removed, resized or moved, 128 of the grade's nets routed again and 133 new,
and 25,802 nets keeping their wires. Shapes changed on M2 to M6 and V1 to V5, and none on M1. In sign-off, frozen
(ports, pins, pin order, outline, clock tree, base layers), equiv, rtl, LVS and the bench passed. Three checks failed:

* routing, on 66 corner-spacing violations between new and held wires, which the detailed router does not check
  against special nets (as in ECO 10)::

      fail rules/Corner_Spacing/M2: 22 ... _00048_ and _04317_ at 31.314 70.371 um, ...
      fail rules/Corner_Spacing/M3: 43 ... _00052_ and _13945_ at 46.251 51.203 um, ...
      fail rules/Corner_Spacing/M5: 1 ... net5055 and spare_16_flop_1_scan_output at 45.108 59.653 um

* electrical, on 81 pins whose slew reached 0.95 ns at SS, and two xp33 outputs over their 23 fF limit. The shared
  nets of the change (``header_accept`` in both polarities to 14 AOI22 gates, the two load nets to 21 gates each) were
  driven by xp33 gates across 20 to 30 um;
* slack, at -925 ps at SS from ``lane_out_ready[0]`` to ``u_lanes.g_lane[0].u_skid.out_data[18]``, the same slow
  edges on the output register's load net.

The script now drives each such net through a spare BUFx4 near its loads, decodes the record's offer beside the phase
flops and buffers it across, takes ``word_ready`` from the copy of ``in_ready`` nearest the walker, and takes the
``skip_bound`` buffers first so that they stand nearest their flops (commit 3275829). The held route stays open to
the same kind of violation whatever the change, so the ECO now routes every signal net again over its guides, as the
base's ECO does (``ECO_ROUTE = full``).

GE2: every signal net routed again
----------------------------------

With the buffered nets, GE2 routed every signal net of GS4 again over its guides. The check read no cell changed,
11,889 of the grade's nets with new wires and 139 new nets, while 14,041 nets came out of the router word for word as
they were. Sign-off's ``nets_rerouted`` counts 11,161. Routing, electrical, frozen, equiv, rtl and LVS passed, so the
full route is the ECO's route. ``[frozen] layers = ["M1"]`` failed, because the new vias to the cells' M1 pins count
on M1 (``fail layer/M1: 6918 changes: _00000_ (VIA12 new at 20.385 54.693), ...``), so the ECO slice lists no layer:
no layer keeps all its shapes after a full route.

Slack failed on the output register of the word register::

    fail setup/func/SS: -0.25789 ns (at least 0), lane_out_ready[0] to u_lanes.g_lane[0].u_skid.out_data[13]$_DFFE_PP_/D;
      26 of 8501 endpoints miss, by 3.926 ns in all
    fail setup/shift/SS: -0.15929 ns (at least 0), slice_id[1] to u_lanes.g_lane[0].u_skid.out_data[20]$_DFFE_PP_/D

``lane_out_ready[0]`` arrives at 0.752 ns (488.5 ps of port delay after the mean clock arrival), and the new load net
took it through seven new gates and buffers (595 ps) before the flop. Timed on GS4 before the change, lane 0's
``out_data[20:0]`` flops had 62 to 107 ps of setup slack and its ``skid_data[20:0]`` flops 133 to 287 ps, so the output
register can take one new gate on each of its paths and the skid register two. The output register's flops now take
the term through one NOR2 on the base's own hold net (its signature is that of "output not free", and the script
finds it in front of the flops) and add it to D with an XOR2. While the flop loads the record, D is 0 in every state
that the walker reaches, so the XOR serves as the OR there, and the script's check compares those flops only where
the phase register is one-hot.

GS5: clusters moved out of the port strips
------------------------------------------

With the supplies connected first, commit f6a590c also moved a grid point that fell in a port strip to the nearest
free place within 6 um, instead of leaving it out. The slice then took 66 clusters (858 cells, 99.1 um2), eleven
more than GS4, most of them in a column just west of the east strip beside the lanes' registers. The eight points of
the west strip found no room::

    spare_cells: no free place near (6.00, 6.27)
    ...
    spare_cells: 66 clusters, 858 cells, 99.1 um2, 8 grid points without room, flop SDFHx1_ASAP7_75t_L

The repair stage stopped in its second slew repair on a three-pin net whose pins share one global-route cell::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_33696_/Y' and net '_14844_' at grid
    (38475, 22515): found route to 1 pins, expected 2

Routing the nets of each hold repair globally again before that slew repair did not avoid it. Running the stopped
slew repair again on placement estimates got past it, and the stage's last incremental global route then failed on
congestion (``[ERROR GRT-0116] Global routing finished with congestion``). Neither is explained by the change of
rule alone, but GS4's placement, which leaves the strips' points out, routed and repaired clean, so the slice
returned to that rule and keeps the supply fix. The top keeps moving its strip points, because its east column would
otherwise get no cluster at all. Both repair-stage workarounds were withdrawn.

GE3: the output flops on one NOR2 and an XOR2
---------------------------------------------

GE3 ran the output flops' new form on GS4 and routed every signal net again: no cell changed, 12,140 of the grade's
nets routed again and 169 new. Structure, frozen, routing, LVS, equiv and rtl passed, the XOR2 forms included, so
the equivalence check takes the phase register's one-hot states into account. Setup still failed on the output
flops, now on their old D path::

    fail setup/func/SS: -0.15622 ns (at least 0), lane_out_ready[0] to u_lanes.g_lane[0].u_skid.out_data[20]$_DFFE_PP_/D;
      22 of 8501 endpoints miss, by 1.42 ns in all

    53   59.9450    0.1974    0.1197    0.9498 ^ place4398/Y (BUFx5_ASAP7_75t_R)
     1    9.6679    0.1530    0.1369    1.0867 ^ _25341_/Y (AO21x1_ASAP7_75t_R)
     1    9.3769    0.2352    0.1381    1.2248 ^ spare_26_xor_1/Y (XOR2xp5_ASAP7_75t_L)

The 21 new NOR2 inputs on the base's hold buffer (``place4398``, now 53 loads and 197 ps of slew) slowed every output
flop's path, and the XOR2 spares lay 8 to 41 um from their flops, so the old D net and the new one each crossed that
distance. Three changes follow. The ECO takes its copy of the hold net from the net in front of the base's buffer
through a spare BUFx4 of its own, the output flops take the nearest spares first, from bit 20, which had the least
slack, and the grade's routed repair treats lane 0's word register flops for bits 20 to 0 as if their clock came
100 ps early (``flow/tiler_slice_1067/repair.tcl``), a reserve that sign-off does not see and the ECO spends.

GS6: GS4's placement with the supplies connected
------------------------------------------------

GS6 went from synthesis to GDS with the slice's strip points skipped again (commit 47ecdfa, with the
supply fix). Its placement, routing and repair repeated GS4's figures: 55 clusters, +4.2 ps before the routed repair
and +25.2 ps after it, 53.6% utilisation with the spares and 52.5% without. The whole sign-off run passed 28 checks,
grid and IR among them, with +22.1 ps of setup at SS and +4.5 ps of hold at FF. Two failed:

* faults, because the SLVT-share case could not swap a spare's master (``[ERROR ODB-0368] Attempt to change master
  of dont_touch instance spare_12_tie_1``). The case script now lifts ``dont_touch`` around its swaps;
* record, since runs/signoff.csv still holds release 2.0's row (``fail cell_area_um2: 3814.1, recorded as 3712.3
  (within 74.2)``). The spares add 83 um2 and the reserve below may move the figures again, so the row is written
  with ``--record`` from the build that release 2.1 will repeat.

GS6's clusters stood on the coarse grid, the half-pitch rows through the readout walker between the macro rows, and
the block of clusters west of the word register in the east strip. The targets script read the spares' reach on GS6 as
on GS4. For every function, about 80% of the slice's logic lies within 12 um of route of a free spare and 99% within
27 to 30 um. The farthest cells, 33 to 36 um from the nearest spare, stand at the south-east corner in the east port
strip (94, 12 um), which takes no cluster, and the strips and the macros' halos account for most of the rest.

GE4: ECO on GS6
---------------

GE4 ran the ECO with its own hold buffer and the output flops first on GS6, whose spares have their supplies. No cell
changed, 11,872 of the grade's nets were routed again and 170 were new. The whole sign-off run passed every check
but slack, grid, IR and the frozen check among them, and the ECO's own scan shift (17 chains) and four-state reset
simulation passed on its netlist. The lane_out_ready path now met setup, and the misses moved to the record's early
part::

    fail setup/func/SS: -0.10697 ns (at least 0), u_readout.phase[2]$_DFF_P_/QN to
      u_lanes.g_lane[0].u_skid.out_data[2]$_DFFE_PP_/D; 23 of 8501 endpoints miss, by 0.9816 ns in all

    1    3.3603    0.1374    0.0868    0.4428 ^ spare_15_nand_2/Y (NAND2xp33_ASAP7_75t_L)
    ...
    2    7.0541    0.2202    0.1412    0.8258 v spare_34_nor_2/Y (NOR2xp33_ASAP7_75t_L)
    1    6.1960    0.2616    0.1820    1.0078 ^ spare_53_nand_2/Y (NAND2xp33_ASAP7_75t_L)
    1    2.6052    0.1275    0.1002    1.1080 v spare_35_nor_1/Y (NOR2xp33_ASAP7_75t_L)
    1    7.2557    0.1878    0.1082    1.2162 ^ spare_34_xor_1/Y (XOR2xp5_ASAP7_75t_L)

The four gates of one flop's form came from four clusters (34, 53, 35, 34), so every net between them crossed up to
30 um behind an xp33 gate. The script now takes a flop's gates from the nearest cluster that holds them all.

GS7: the word register's reserve
--------------------------------

GS7 repeated GS6 with the reserve in the routed repair (commit 30985de, its repair stage run again on GS6's route).
Timed with the flow's own parasitics and without the reserve, lane 0's ``out_data[19:0]`` flops gained about 40 ps
(127 to 148 ps of setup slack, against 86 to 107 ps in GS6) for two more resized cells, while the rest of the slice
kept its figures (the repair's worst endpoint stayed at +25.2 ps). The skid register's flops did not move (275 to
287 ps, 133 to 190 ps for bits 20 to 18). The reserve on ``slice_id``'s bound came after GS7 and has not run.

GS7's whole sign-off run, with ``--record`` to write the grade slice's row of runs/signoff.csv from it, ended
``SIGNOFF PASS tiler_slice_1067: 29 passed`` with +22.1 ps of setup at SS, +4.5 ps of hold at FF and 43.3 mW, faults
included. It is a trial on a database built in steps across commits 47ecdfa and 30985de, not a release run.

GE6: ECO on GS7 with each flop's gates in one cluster
-----------------------------------------------------

GE6 ran the current ECO script on GS7. No cell changed, 11,717 of the grade's nets were routed again and 160 were new.
Routing, frozen, equiv, LVS and the rest passed, and the misses fell to 11 endpoints, all on lane 0's word register::

    fail setup/func/SS: -0.10857 ns (at least 0), slice_id[1] to u_lanes.g_lane[0].u_skid.skid_data[20]$_DFFE_PP_/D;
      11 of 8501 endpoints miss, by 0.3723 ns in all
    fail slew/func/SS: 2 pins over; worst u_lanes.g_lane[0].u_skid.skid_data[0]$_DFFE_PP_/D 0.3316 ns (at most 0.32)

==========================================  ===========
Endpoint (setup at SS)                      Slack (ps)
==========================================  ===========
``skid_data[20]`` (from ``slice_id[1]``)    -108.6
``skid_data[0]``                            -60.8
``out_data[0]``, ``[3]``, ``[2]``, ``[1]``  -55.4, -40.7, -35.6, -24.8
``out_data[20]``                            +3.1
untouched worst (``u_coverage.edge_x[1]``)  +42.0
==========================================  ===========

The flag's skid flop misses on ``slice_id``'s 0.9 ns bound, which GS7's reserve did not cover; the reserve now covers
it, but no slice has been built with it yet. The low bits' flops took the last clusters near the word register, 35
to 42 um away, and their slew limit was missed by 11.6 ps behind one of those OAI22 gates. The next slice needs more
spares beside the word register or a larger reserve on its low bits. Untouched paths lost nothing (MO-3).

GT4: top placement trial with spares
------------------------------------

The top went from floorplan to GDS with its 80 clusters on release 2.0's slice views (run by hand in a scratch folder,
6 threads), as a trial of the top's spares only. Its whole sign-off run against GS7's slice views read +15.2 ps of
setup at SS and +0.3 ps of hold at FF, with grid, IR, power, equiv and routing passing. LVS failed, as it must for
this pairing: the top's GDS holds release 2.0's slice and sign-off's library GS7's (``fail gds/cells: 1 cells differ
between the GDS and the database: tiler_slice is not drawn as in its library``). The top has not been built on a
spare slice, and the ECO top has not been built.

GS8: quarter pitch beside the word register
-------------------------------------------

GS8 (commit 86ed66e) added a third dense region to GS7's placement: quarter pitch (3 um) within 10 um of the word
register's box, west of the strip, on top of the half-pitch ring of 20 um. The slice took 77 clusters (1,001 cells,
115.6 um2), 22 more than GS7, and went to GDS in 40 minutes at 8 threads. Its whole sign-off run passed every check
but one, with +24.4 ps of setup at SS and +4.3 ps of hold at FF, and failed ``faults``: the clean run of the SLVT case
is the targets script, which failed on the utilisation band::

    targets tiler_slice utilisation 54.2 % (3927 um2 of cells in 7246 um2), target 52.0 +/- 2.0 %: FAIL
    targets tiler_slice utilisation without the spare cells 52.6 % (116 um2 of spares)

The band allows 101 um2 of spares over the slice's 52.6% without them. Dry runs of the placement script on GS8's
global placement counted 30 clusters for the coarse grid alone, 39 with the walker's half pitch, 66 with the word
register's quarter pitch and no ring, and 53 with quarter pitch only 8 um around it, which leaves the register 15
clusters. GS9 keeps quarter pitch alone, 10 um across and 7 um up and down: 60 clusters, 90.1 um2 in the dry run.

GE7: ECO on GS8
---------------

GE7 ran the ECO script unchanged on GS8 (``make GRADE=1067 eco-slice``, 8 threads). Each output flop's XOR2 now lies
5.6 to 18.7 um from the pins that it serves, against up to 41 um in GE6, and each skid flop's gate 4.6 to 17.6 um.
175 spares were taken, no cell changed, and 11,822 nets were routed again with 161 new. The sign-off run against GS8
passed slack and electrical for the first time: +22.7 ps of setup at SS (worst on an SRAM address from another bank's
read data, untouched by the change), +4.2 ps of hold at FF, and no slew miss. It failed only on the two pending rows,
which no longer matched a miss and are removed, and on the missing record row. Frozen (base_layers), routing, LVS,
equiv and rtl passed.

GS9: quarter pitch alone beside the word register
-------------------------------------------------

GS9 (commit a93554f) dropped GS8's half-pitch ring and kept quarter pitch within 10 um across and 7 um up and down of
the word register's box: 60 clusters (780 cells, 90.1 um2), three columns of seven beside the register. The slice
went to GDS in 40 minutes at 8 threads, with +25.2 ps at the flow's final report. Its whole sign-off run, with
``--record``, ended ``SIGNOFF PASS tiler_slice_1067: 28 passed``, with +25.2 ps of setup at SS, +4.5 ps of hold at
FF and 43.4 mW, the three faults included. The targets script, run there as the SLVT case's clean run, read::

    targets tiler_slice utilisation 53.9 % (3908 um2 of cells in 7246 um2), target 52.0 +/- 2.0 %: PASS
    targets tiler_slice utilisation without the spare cells 52.7 % (90 um2 of spares)
    targets tiler_slice SLVT 0.7 % (182 of 26391 cells), limit 28 %: PASS

The band's upper edge is 0.1 point away, so the slice has no room for more spares at this outline. Each function's
spares have 77 to 80% of the logic within 12 um of route and 99% within 28 to 31 um.

.. image:: images/tiler_slice_1067_spares.png
   :width: 600

The picture shows GS9's final layout with a red ring on each cluster: the coarse grid, the half-pitch rows through
the readout walker between the macro rows, and the block of three columns of seven at quarter pitch west of the word
register. ``images/jimma_tiler_1067_spares.png`` shows the top's 80 clusters (GT5) in the west region and the east
column. It is not a release run: the
database was built in the scratch clone from commit a93554f.

GE8: ECO on GS9
---------------

GE8 ran the ECO script on GS9 with ``make GRADE=1067 eco-slice`` (8 threads, 40 minutes). It took 175 spares, each
output flop's XOR2 5.6 to 20.0 um from the pins that it serves. No cell was added, removed, resized or moved; 12,072
nets were routed again (280 touched) and 161 are new. The whole sign-off run against GS9, with ``--record``, ended
``SIGNOFF PASS tiler_slice_1067_eco: 28 passed``: +16.7 ps of setup at SS, +4.1 ps of hold at FF, 43.4 mW. The word
register's paths have 61 ps or more. The worst path is an untouched coverage path, which lost 11.1 ps to the new
route and extraction (+27.8 ps in GS9), a little more than the 3.8 to 9.6 ps of the base's ECOs, inside the slice's
25 ps margin (MO-3).

``make GRADE=1067 clock-wires`` found 503 of 723 clock nets with new wires, as in GE6, under the existing pending row.
The ECO's bad inputs passed with ``make GRADE=1067 check-cases-eco``, after the moved-spare case was made to free the
FIRM spare before moving it: on GE8 it first stopped on ``[ERROR ODB-0359] Attempt to change the origin of FIRM
instance spare_9_nand_1``.

GT5 and GTE1: the top on GS9 and the ECO top
--------------------------------------------

GT5 built the grade top from synthesis on GS9's final views (``make GRADE=1067 top-final``, 8 threads, 1 h 38 min),
with the same 80 clusters as GT4 (1,040 cells, 120.1 um2). The flow's final report read +16.0 ps. Its whole sign-off
run, with ``--record``, ended ``SIGNOFF PASS jimma_tiler_1067: 28 passed``: +16.0 ps of setup at SS, +5.3 ps of hold
at FF, 209.4 mW and 1.29% of IR drop. LVS passed, so the GDS and the library now hold the same slice.

GTE1 is ``make GRADE=1067 eco-top`` on GT5 with GE8's slice: the top's databases, netlist, constraints and parasitics
as they are, with the ECO slice's views and GDS. Its whole sign-off run against GT5, with ``--record``, ended ``SIGNOFF
PASS jimma_tiler_1067_eco: 29 passed`` with GT5's timing (+16.0 ps, +5.3 ps) and 209.6 mW. Its ``frozen`` check,
started from GT5's DEF and keeping every layer, passed all 26 items, and sign-off counted 0 cells added, removed,
resized or moved and 0 nets routed again (MO-5).

The own scripts ran on GS9 and GT5 in the scratch clone: scan shift through the 17 chains of the slice and of the
top, the four-state reset simulation of both levels, the workload at three setup slots, the targets scripts (top:
SLVT 1.0%, 331 of 34,705 cells; channels 5.62 um) and flat timing over both levels (+16.0 ps of setup at SS, +5.2 ps
of hold at FF, clock windows within 30 ps) all passed, and all seven bad inputs failed as expected. On the ECO
revision (GE8 with GTE1, ``make GRADE=1067 own-checks-eco``) scan shift, four-state reset, targets and flat timing
passed too (+16.0 ps of setup at SS, +4.8 ps of hold at FF). ``make GRADE=1067 handoff handoff-eco`` wrote the
hand-off views of all four levels and read each back, and ``make GRADE=1067 leakage`` gave 23.2 and 227.0 uW of
standard-cell leakage at TT and SS for the slice, 24.8 and 228.9 uW for the top's own cells. None of these is a
release run: release 2.1 must build all four levels in one clean run.


Release 2.1: GS10, GE9, GT6 and GTE2
------------------------------------

``make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release`` ran from 23:27 to 03:08 in a fresh clone of commit 20c242b with
an empty build folder, next to a read-only copy of the lock, at 8 threads. It built the slice from synthesis to GDS
(GS10, by 00:23), the ECO on its spares (GE9, by 00:47) and the top on the slice's views (GT6, by 02:26), formed the
ECO top (GTE2), and ran the four sign-off runs as release runs::

    SIGNOFF PASS tiler_slice_1067: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiler_slice_1067_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jimma_tiler_1067: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS jimma_tiler_1067_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``record`` check compared the release's figures with the rows that GS9, GE8, GT5 and GTE1 wrote, and passed.
The final DEF files of GS10, GE9 and GT6 have the same checksums as those of GS9, GE8 and GT5, so the release
rebuilt the trial layouts exactly, and the pictures made from GS9 and GT5 show the release's layouts. The ECO's
report is the same as GE8's::

    spares used: 175
    nets_rerouted: 12072 of the grade's nets routed again (280 touched), 161 new, 13976 keep their wires
    shapes changed by layer: M2 88886, M3 105513, M4 29295, M5 5792, M6 1526, V1 26833, V2 135937, V3 44060, ...

===============================  ==============  ==============  ==============  ==============
Figure                           GS10            GE9             GT6             GTE2
===============================  ==============  ==============  ==============  ==============
Setup, SS                        +25.2 ps        +16.7 ps        +16.0 ps        +16.0 ps
Hold, FF                         +4.5 ps         +4.1 ps         +5.3 ps         +5.3 ps
Placed cells                     26,391          26,391          34,705          34,705
Power (workload, TT)             43.4 mW         43.4 mW         209.4 mW        209.6 mW
IR drop                          0.48%           0.48%           1.29%           1.29%
Nets routed again                                11,347                          0
Global-route overflow            0               not reported    0               0 (GT6's)
Router, DRC violations           0, 0            0, 0            0, 0            0, 0
===============================  ==============  ==============  ==============  ==============

Global routing of GS10 used 32.8% of the resources and of GT6 18.3%. GE9 routes its touched nets by an incremental
global route, which reports no overflow figure, and GTE2 keeps GT6's route. The DRC figures are sign-off's. The
markers in the rules that stock blocks also break are left out, since sign-off does not judge them.

The own scripts passed in the same run on both revisions: scan shift through all 17 chains (571 cycles at the slice,
1,602 at the top), the four-state reset at both levels, the targets scripts (slice 53.9% with the spares and 52.7%
without, SLVT 0.7% at the slice and 1.0% at the top, channels 5.62 um) and flat timing over both levels (+16.0 ps of
setup at SS, +5.2 ps of hold at FF, and +4.8 ps on the ECO revision, every clock window within 30 ps). The workload
at three setup slots gave 4.000 appends and 0.997 readout words per cycle. All seven bad inputs and both ECO bad
inputs failed as expected. The hand-off views of all four levels were written and read back, and the leakage was
23.2 and 227.0 uW at TT and SS for the slice and 24.8 and 228.9 uW for the top's own cells.

The make target ended with an error from one step only::

    clock_wires: FAIL (503 of 723 clock nets differ from the base)

That is the clock-wire comparison on the ECO slice, open under its pending row, with the same count as in GE6 and
GE8.
