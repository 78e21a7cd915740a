Runs
====

Every flow run that decided something, in order. Timing is at the SS corner (WC libraries) after detailed placement,
with ideal clocks, 5% derate and 32 ps setup uncertainty, so hold figures are before any clock tree or hold repair
and are shown only for completeness. A run that reaches GDS gives the whole sign-off run's figures instead, on
extracted parasitics. Overflow is the global route's. The flow stops on any overflow (GRT-0116), so a run that
reached detailed routing had none. An ECO routes its touched nets by an incremental global route, which reports no
overflow figure. DRC is the count of violations in sign-off's routing and DRC checks, or the detailed router's own
count (router) where no sign-off ran. A dash marks a stage that was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - ``tiler_slice``
     - placed
     - -92.4
     - -394.7
     - -2.9
     - -
     - -
     - 22,492
     - 3,098
     - Slice placement
   * - S2
     - ``tiler_slice``
     - placed
     - -73.3
     - -748.1
     - -5.0
     - -
     - -
     - 22,513
     - 3,108
     - Slice placement
   * - S3
     - ``tiler_slice``
     - placed
     - -44.5
     - -138.8
     - -8.0
     - -
     - -
     - 22,511
     - 3,109
     - Slice placement
   * - S4
     - ``tiler_slice``
     - placed
     - +46.0
     - 0
     - -12.1
     - -
     - -
     - 22,275
     - 3,080
     - Slice placement
   * - T1
     - ``jimma_tiler``
     - detailed placement failed (DPL-0036)
     -
     -
     -
     - -
     - -
     -
     -
     - Top placement
   * - T2
     - ``jimma_tiler``
     - detailed placement failed (DPL-0033)
     -
     -
     -
     - -
     - -
     -
     -
     - Top placement
   * - T3
     - ``jimma_tiler``
     - placed
     - -428.0
     - -88,311
     - -13.0
     - -
     - -
     - 30,904
     - 3,805
     - Top placement
   * - T4
     - ``jimma_tiler``
     - placed
     - -312.1
     - -169,324
     - -10.5
     - -
     - -
     - 31,117
     - 3,856
     - Top placement
   * - T5
     - ``jimma_tiler``
     - placed
     - -178.6
     - -60,422
     - -6.9
     - -
     - -
     - 30,729
     - 3,844
     - Top placement
   * - S5
     - ``tiler_slice``
     - placed
     - +48.2
     - 0
     - -9.5
     - -
     - -
     - 23,988
     - 3,341
     - Slice placement
   * - T6
     - ``jimma_tiler``
     - placed
     - -34.5
     - -325
     - -5.7
     - -
     - -
     - 33,979
     - 4,440
     - Top placement
   * - S6
     - ``tiler_slice``
     - GDS, whole sign-off run (OPEN: hold, slew)
     - +3.5
     - 0
     - -5.0 (FF)
     - 0
     - 0
     - 25,157
     - 3,698
     - Slice to GDS
   * - T7
     - ``jimma_tiler``
     - placed, on the routed slice's views
     - +2.5
     - 0
     - (before the tree)
     - 78,613
     - -
     - 34,093
     - 4,413
     - Top placement
   * - S7
     - ``tiler_slice``
     - GDS, whole sign-off run (OPEN: setup, slew)
     - -1.5
     - -2.7
     - +1.5
     - 0
     - 0
     - 25,218
     - 3,704
     - Slice to GDS
   * - T8
     - ``jimma_tiler``
     - global route, no overflow (stages run by hand on S6's views)
     - +8.1 (after the tree)
     - 0
     - +4.7 (FF, after the tree)
     - 0
     - -
     -
     -
     - Top clock tree and routing
   * - T9
     - ``jimma_tiler``
     - GDS, whole sign-off run (OPEN: setup, equiv, rtl, levels)
     - -0.3
     - -0.3
     - +1.2 (FF)
     - 0
     - 0
     - 32,148
     - 4,523
     - Top clock tree and routing
   * - T10
     - ``jimma_tiler``
     - GDS from T9's placement, whole sign-off run (OPEN: equiv, rtl, levels)
     - +15.4
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - 32,193
     - 4,527
     - Top clock tree and routing
   * - S8
     - ``tiler_slice``
     - GDS through the new repair stage (flow's final report only)
     - -2.8
     -
     -
     - 0
     - not run
     -
     -
     - Closure runs
   * - S9
     - ``tiler_slice``
     - GDS, whole sign-off run (FAIL: clock slew on one ``ring_clk`` leaf)
     - +13.8
     - 0
     - +4.5
     - 0
     - 0
     - 25,259
     - 3,709
     - Closure runs
   * - S10
     - ``tiler_slice``
     - GDS, whole sign-off run, SIGNOFF PASS
     - +8.0
     - 0
     - +3.8
     - 0
     - 0
     - 25,122
     - 3,692
     - Closure runs
   * - T12
     - ``jimma_tiler``
     - GDS on S10, whole sign-off run (FAIL: port register skew 55.3 ps; setup, hold at FF)
     - -2.9
     - -2.9
     - -3.2 (FF)
     - 0
     - 0
     -
     - 4,580
     - Closure runs
   * - T14
     - ``jimma_tiler``
     - GDS on S10, whole sign-off run (OPEN: hold at FF)
     - +6.5
     - 0
     - -1.6 (FF)
     - 0
     - 0
     - 32,592
     - 4,578
     - Closure runs
   * - T15
     - ``jimma_tiler``
     - GDS on S10, whole sign-off run (PASS once the stale pending row was removed; the release run's copy gave
       SIGNOFF PASS)
     - +4.6
     - 0
     - +4.5
     - 0
     - 0
     - 32,689
     - 4,588
     - Closure runs
   * - ECO 3
     - ``tiler_slice`` second revision
     - GDS on S10, whole sign-off run, SIGNOFF PASS
     - +3.2
     - 0
     - +3.3
     - not reported
     - 0
     - 25,256
     - 3,708
     - Closure runs (ECO route)
   * - ECO 4
     - ``tiler_slice`` second revision, with the T15 top
     - GDS on S10, whole sign-off run of the slice, SIGNOFF PASS
     - +4.1
     - 0
     - +3.8
     - not reported
     - 0
     - 25,256
     - 3,708
     - Closure runs (ECO route)
   * - T16
     - ``jimma_tiler``
     - GDS on S10 from T15's route stage, flat timing only
     - -63.4 (flat)
     -
     - +3.8 (flat, FF)
     - 0
     - not run
     -
     -
     - Closure runs (flat timing)
   * - T17
     - ``jimma_tiler``
     - GDS on S10 from T15's route stage, whole sign-off run, SIGNOFF PASS
     - +8.2
     - 0
     - +3.5
     - 0
     - 0
     - 32,729
     - 4,594
     - Closure runs (flat timing)
   * - T18
     - ``jimma_tiler``
     - GDS on S10 from T15's route stage, whole sign-off run, SIGNOFF PASS, flat timing passes; rebuilt from a clean
       checkout in release 1.1 with the same figures
     - +7.6
     - 0
     - +3.4
     - 0
     - 0
     - 32,621
     - 4,584
     - Closure runs (clock arrival windows)
   * - ECO 5
     - ``tiler_slice`` second revision
     - route stage stopped by DRT-1231 in two passes, third pass stopped; touched nets over ordinary kept wires
     -
     -
     -
     - not reported
     - stopped (DRT-1231)
     -
     -
     - ECO route on held wires
   * - ECO 6
     - ``tiler_slice`` second revision
     - route stage with held nets, stopped at 92 violations after eight iterations
     -
     -
     -
     - not reported
     - 92 (router)
     -
     -
     - ECO route on held wires
   * - ECO 7
     - ``tiler_slice`` second revision
     - GDS, held route with 48 held nets routed again; clock leaves routed anew, own STA only
     - +5.7
     -
     - +2.8
     - not reported
     - 0 (router)
     -
     -
     - ECO route on held wires
   * - ECO 8
     - ``tiler_slice`` second revision
     - GDS, held route with the committed scripts, clock-wire check passes, own STA only
     - +10.1
     -
     - +3.0
     - not reported
     - 0 (router)
     -
     -
     - ECO route on held wires
   * - S10b
     - ``tiler_slice``
     - final database from S10's route with the held repair route, own STA only
     - +11.5
     -
     - +5.0
     - 0
     - not run
     -
     -
     - ECO route on held wires
   * - S11
     - ``tiler_slice``
     - GDS at 95.04 x 97.47 um, whole sign-off run: every check passes but the record, which holds S10's outline
     - +15.6
     - 0
     - +5.0
     - 0
     - 0
     - 25,033
     - 3,685
     - Closure runs (slice outline at 52%)
   * - T19
     - ``jimma_tiler``
     - GDS on S11, pins level with ``u_slice0``, input clock branches; whole sign-off run fails setup, two slews and
       the ``scan_out`` budget; flat windows pass
     - -4.5
     - -9.1
     - +4.5
     - 0
     - 0
     - 32,445
     - 4,580
     - Closure runs (top pin plan and input branch)
   * - S12
     - ``tiler_slice``
     - GDS, S11's route with the held route in the repair stage; whole sign-off run fails routing (7,712 Min_Area
       violations on M2) and the GDS wires check
     -
     -
     -
     - 0
     - routing fails
     -
     -
     - ECO route on held wires
   * - S13
     - ``tiler_slice``
     - GDS, S11's route with the repair stage reading the parasitics for each corner; whole sign-off run, SIGNOFF PASS,
       record renewed; rebuilt from a clean checkout in releases 1.2 and 1.3 with the same figures
     - +17.1
     - 0
     - +5.0
     - 0
     - 0
     - 25,028
     - 3,684
     - Closure runs (slice outline at 52%)
   * - T19b
     - ``jimma_tiler``
     - GDS on S13 from T19's route stage, repair stage at 20 ps and 15%, run by hand; whole sign-off run fails four
       slews, one load and setup by 0.1 ps; flat windows pass
     - -0.1
     - -0.1
     - +4.6
     - 0
     - 0
     -
     -
     - Closure runs (top pin plan and input branch)
   * - ECO 9
     - ``tiler_slice`` second revision
     - GDS on S13, every net routed again; whole sign-off run, SIGNOFF PASS; rebuilt from a clean checkout in
       releases 1.2 and 1.3 with the same figures
     - +11.4
     - 0
     - +5.1
     - not reported
     - 0
     - 25,165
     -
     - Closure runs (slice outline at 52%)
   * - ECO 10
     - ``tiler_slice`` second revision
     - GDS on S13 with the held route, 581 nets routed again, every patch kept; whole sign-off run fails routing, DRC
       and LVS on shorts and corner spacing against held wires, and slew (0.3267 ns)
     - +7.6
     - 0
     - +3.8
     - not reported
     - routing, DRC fail
     - 25,165
     -
     - ECO route on held wires (third attempt)
   * - T21
     - ``jimma_tiler``
     - GDS on S13 from synthesis, built in release 1.2 from a clean checkout; whole sign-off run, SIGNOFF PASS, flat
       timing passes
     - +16.6
     - 0
     - +5.6
     - 0
     - 0
     - 32,253
     - 4,557
     - Closure runs (release 1.2)
   * - GS1
     - ``tiler_slice_1067``
     - GDS at 937.5 ps from synthesis; whole sign-off run fails clock slew at one flop (86.0 ps at TT) and the
       missing record row
     - +5.4
     - 0
     - +4.8
     - 0
     - 0
     - 25,305
     - 3,710
     - Grade 1066.7 MHz: closure runs
   * - GS2
     - ``tiler_slice_1067``
     - GDS at 937.5 ps, registers moved off clock branch nets; record row written, then whole sign-off run,
       SIGNOFF PASS (not a release run)
     - +9.4
     - 0
     - +4.3
     - 0
     - 0
     - 25,315
     - 3,712
     - Grade 1066.7 MHz: closure runs
   * - GT1
     - ``jimma_tiler_1067``
     - GDS at 937.5 ps on GS2 from synthesis; whole sign-off run fails slew on one net (326.5 ps), open in pending;
       flat timing and own scripts pass
     - +19.3
     - 0
     - +2.0
     - 0
     - 0
     - 33,688
     - 4,690
     - Grade 1066.7 MHz: closure runs
   * - GT2
     - ``jimma_tiler_1067``
     - GT1's routed database repaired again with the flow's barred cells barred, then GDS; sign-off's electrical,
       slack and clocks checks pass (worst slew 269 ps), the rest not run
     - +20.8
     - 0
     - +1.8
     - 0
     - not run
     - -
     - -
     - Grade 1066.7 MHz: closure runs
   * - GS3
     - ``tiler_slice_1067``
     - Release 2.0 (commit 6404d7f): GDS from synthesis in a clean clone; release run SIGNOFF PASS
     - +8.5
     - 0
     - +4.5
     - 0
     - 0
     - 25,315
     - 3,712
     - Grade 1066.7 MHz: closure runs
   * - GT3
     - ``jimma_tiler_1067``
     - Release 2.0 (commit 6404d7f): GDS from synthesis on GS3; release run SIGNOFF PASS; own scripts pass
     - +16.4
     - 0
     - +2.6
     - 0
     - 0
     - 33,693
     - 4,681
     - Grade 1066.7 MHz: closure runs
   * - GS4
     - ``tiler_slice_1067``
     - GDS from synthesis with 55 spare clusters (commit f9f1ece), not a release; whole sign-off run fails grid and IR
       on 605 spare cells without supply nets
     - +22.1
     - 0
     - +4.5
     - 0
     - 0
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE1
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS4, held route; 0 cells added, removed, resized or moved, 261 nets routed again; sign-off
       fails routing (66 corner-spacing violations against held wires), electrical and slack
     - -924.7
     - -
     - +2.7
     - not reported
     - routing fails
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE2
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS4 with buffered shared nets, every signal net routed again (11,161); routing, electrical,
       frozen and equiv pass, slack fails from ``lane_out_ready[0]``
     - -257.9
     - -
     - +3.2
     - not reported
     - routing 0, DRC not recorded
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE3
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS4, output flops through one NOR2 and an XOR2, full route; equiv, frozen, routing pass;
       setup fails on the output flops' old D path
     - -156.2
     - -
     - +3.2
     - not reported
     - routing 0, DRC not recorded
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GS5
     - ``tiler_slice_1067``
     - Strip points moved beside the strips (66 clusters); repair stage stops on RSZ-0074, then on GRT-0116
     - -
     - -
     - -
     - stopped (GRT-0116)
     - -
     - -
     - -
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GS6
     - ``tiler_slice_1067``
     - GS4's placement with the supplies connected (commit 47ecdfa); whole sign-off run: 28 pass, faults (case
       script) and record fail
     - +22.1
     - 0
     - +4.5
     - 0
     - 0
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE4
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS6, output flops first, own hold buffer; every check passes but slack
     - -107.0
     - -
     - -
     - not reported
     - 0
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GS7
     - ``tiler_slice_1067``
     - GS6 with the word register's 100 ps reserve in the routed repair; sign-off with ``--record``: SIGNOFF PASS,
       29 checks (not a release run)
     - +22.1
     - 0
     - +4.5
     - 0
     - 0
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE6
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS7, each flop's gates from one cluster; every check but slack and electrical passes, 11
       endpoints of the word register miss
     - -108.6
     - -
     - -
     - not reported
     - 0
     - 26,213
     - 3,814
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GT4
     - ``jimma_tiler_1067``
     - Top with 80 spare clusters on release 2.0's slice views, GDS (trial, 6 threads); sign-off against GS7's views:
       LVS fails on the mixed slice, the rest run passes
     - +15.2
     - 0
     - +0.3
     - 0
     - 0
     - -
     - -
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GS8
     - ``tiler_slice_1067``
     - Quarter-pitch spares within 10 um of the word register as well as the half-pitch ring (77 clusters); GDS;
       sign-off fails only faults, since the targets script finds 54.2% utilisation, over the band
     - +24.4
     - 0
     - +4.3
     - 0
     - 0
     - 26,547
     - 3,855
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE7
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS8; every check passes but the two stale pending rows and the missing record row
     - +22.7
     - -
     - +4.2
     - not reported
     - 0
     - 26,547
     - 3,855
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GS9
     - ``tiler_slice_1067``
     - Quarter-pitch spares alone by the word register (60 clusters), 53.9% utilisation; sign-off with ``--record``:
       SIGNOFF PASS, 28 checks (not a release run)
     - +25.2
     - 0
     - +4.5
     - 0
     - 0
     - 26,391
     - 3,836
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GE8
     - ``tiler_slice_1067_eco``
     - Metal-only ECO on GS9; sign-off with ``--record``: SIGNOFF PASS, 28 checks (not a release run)
     - +16.7
     - 0
     - +4.1
     - not reported
     - 0
     - 26,391
     - 3,836
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GT5
     - ``jimma_tiler_1067``
     - Top with 80 spare clusters on GS9's views, GDS; sign-off with ``--record``: SIGNOFF PASS, 28 checks (not a
       release run)
     - +16.0
     - 0
     - +5.3
     - 0
     - 0
     - 34,705
     - 4,802
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GTE1
     - ``jimma_tiler_1067_eco``
     - GT5 with GE8's slice (``make GRADE=1067 eco-top``); sign-off with ``--record``: SIGNOFF PASS, 29 checks,
       frozen from GT5's DEF with every layer (not a release run)
     - +16.0
     - 0
     - +5.3
     - 0 (GT5's)
     - 0
     - 34,705
     - 4,802
     - Grade 1066.7 MHz: spare cells and the metal-only ECO
   * - GS10
     - ``tiler_slice_1067``
     - Release 2.1, from synthesis with 60 spare clusters; release sign-off: SIGNOFF PASS, 30
       checks; rebuilt in release 2.2 with the same figures
     - +25.2
     - 0
     - +4.5
     - 0
     - 0
     - 26,391
     - 3,836
     - Grade 1066.7 MHz: spare cells and the metal-only ECO (Release 2.1)
   * - GE9
     - ``tiler_slice_1067_eco``
     - Release 2.1, metal-only ECO on GS10; release sign-off: SIGNOFF PASS, 30 checks; rebuilt in release 2.2 with
       the same figures
     - +16.7
     - 0
     - +4.1
     - not reported
     - 0
     - 26,391
     - 3,836
     - Grade 1066.7 MHz: spare cells and the metal-only ECO (Release 2.1)
   * - GT6
     - ``jimma_tiler_1067``
     - Release 2.1, from synthesis on GS10's views; release sign-off: SIGNOFF PASS, 31 checks
     - +16.0
     - 0
     - +5.3
     - 0
     - 0
     - 34,705
     - 4,802
     - Grade 1066.7 MHz: spare cells and the metal-only ECO (Release 2.1)
   * - GTE2
     - ``jimma_tiler_1067_eco``
     - Release 2.1, GT6 with GE9's slice; release sign-off: SIGNOFF PASS, 31 checks, frozen
       from GT6's DEF with every layer
     - +16.0
     - 0
     - +5.3
     - 0 (GT6's)
     - 0
     - 34,705
     - 4,802
     - Grade 1066.7 MHz: spare cells and the metal-only ECO (Release 2.1)
   * - T22
     - ``jimma_tiler``
     - Release 1.3, GDS on S13 from synthesis with node 0's binning cycles on the walker; release sign-off fails four
       slews (HB1xp67 repeaters) and hold by 0.6 ps on one scan path
     - +7.1 (flow)
     - 0
     - -0.6
     - 0
     - not run
     - not recorded
     - not recorded
     - Binning cycles (first top)
   * - T23
     - ``jimma_tiler``
     - Release 1.3, T22's route with the repair step barring the flow's barred cells and keeping 10 ps of hold;
       release sign-off fails hold by 0.35 ps on the same path
     - +11.6
     - 0
     - -0.35
     - 0
     - 0
     - 32,520
     - 4,550
     - Binning cycles (second top)
   * - TE1
     - ``jimma_tiler_eco``
     - Release 1.3, T23 with ECO 9's slice; release sign-off fails hold as T23 does
     - +11.6
     - 0
     - -0.35
     - 0 (T23's)
     - 0, 0
     - 32,520
     - 4,550
     - Binning cycles (second top)
   * - GT7
     - ``jimma_tiler_1067``
     - Release 2.2, from synthesis on GS10's views, repair as T23's; release sign-off fails hold by 2.7 ps on one
       scan path
     - +19.4
     - 0
     - -2.7
     - 0
     - 0
     - 35,328
     - 4,828
     - Binning cycles (second top)
   * - GTE3
     - ``jimma_tiler_1067_eco``
     - Release 2.2, GT7 with GE9's slice; release sign-off fails hold as GT7 does
     - +19.4
     - 0
     - -2.7
     - 0 (GT7's)
     - 0
     - 35,328
     - 4,828
     - Binning cycles (second top)
   * - T24
     - ``jimma_tiler``
     - Release 1.4, T23's route with the final stage's threshold swap of one flop; release sign-off: SIGNOFF PASS,
       31 checks
     - +11.6
     - 0
     - +6.5
     - 0
     - 0
     - 32,520
     - 4,550
     - Binning cycles (third top)
   * - TE2
     - ``jimma_tiler_eco``
     - Release 1.4, T24 with ECO 9's slice; release sign-off: SIGNOFF PASS, 31 checks, frozen 26 of 26
     - +11.6
     - 0
     - +6.5
     - 0 (T24's)
     - 0, 0
     - 32,520
     - 4,550
     - Binning cycles (third top)
   * - GT8
     - ``jimma_tiler_1067``
     - Release 2.3, GT7's route with the final stage's threshold swap of one flop; release sign-off: SIGNOFF PASS,
       31 checks
     - +19.4
     - 0
     - +8.4
     - 0
     - 0
     - 35,328
     - 4,828
     - Binning cycles (third top)
   * - GTE4
     - ``jimma_tiler_1067_eco``
     - Release 2.3, GT8 with GE9's slice; release sign-off: SIGNOFF PASS, 31 checks, frozen 26 of 26
     - +19.4
     - 0
     - +8.4
     - 0 (GT8's)
     - 0
     - 35,328
     - 4,828
     - Binning cycles (third top)

Cells and area are the placed standard cells with taps and buffers, macros left out. S1 to S4 and T1 to T4 have four setup slots;
T5, S5 and T6 have five. S5 and T6 repair setup after the placer's own buffering. The bench and sign-off function checks are recorded in Function checks.

The placed pictures in runs/images/ are saved from the placed databases by OpenROAD's ``save_image``, as
``flow/scripts/report_place.tcl`` does, and scaled down (the slice's to 480 pixels wide, the top's to 2,400):
``tiler_slice_place.png`` from run S5 and ``jimma_tiler_place.png`` from run T6. The routed pictures are the flow's
own final picture of the whole layout, scaled with ImageMagick: ``tiler_slice_route.png`` (S13) and
``tiler_slice_eco_route.png`` (ECO 9) from release 1.2, ``jimma_tiler_route.png`` (1,600 pixels wide) from T23 in
release 1.3, and the grade's ``tiler_slice_1067_route.png`` (GS10) and ``jimma_tiler_1067_route.png`` (GT7) from
release 2.2, made the same way. T24's and GT8's final pictures, scaled the same way, are identical to T23's and GT7's
pixel for pixel, since the flow draws them before the threshold swap and the swap moves no wire.
``tiler_slice_1067_spares.png`` (GS9) and ``jimma_tiler_1067_spares.png`` (GT5) are the final grade levels with a red
ring on each spare cluster, made by ``make GRADE=1067 spare-pictures``.