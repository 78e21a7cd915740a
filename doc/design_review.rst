Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the
plan. Findings DR-1 to DR-9 come from that review and were fixed in the plan. DR-10 to DR-14 are cases from a second
reading of the plan. The plan then changed (windows from each primitive's own corner, the pass cut decided by the
top, headers with first and last bits, ring framing), and DR-15 to DR-23 come from the review of the changed plan.
SG-1 to SG-6 come from the review of the 1066.7 MHz speed grade's budgets (specification, Speed grade 1066.7 MHz).
Their covering runs are the grade's release 2.0 runs, slice GS3 and top GT3 (runs/grade_closure.rst). MO-1 to MO-5
come from the review of the grade's spare cells and metal-only ECO (specification, Spare cells and the metal-only
ECO). The trial runs GS4 to GS9 and GE1 to GE8 found the fixes. The covering runs are release 2.3's slice GS10, ECO
slice GE9, top GT8 and ECO top GTE4 (runs/binning_cycles.rst). GS10 and GE9 were first built in release 2.1, where
they rebuilt GS9 and GE8 exactly (runs/spare_cells.rst).

A test named as ``NAME`` alone is a run of the top-level bench (``+test=NAME``, in design.json). Every such run passes
in the whole sign-off runs of release 1.4 (slice S13, top T24), on the RTL and in the gate-level simulations of the
synthesised and final netlists. Other covering runs are named in the table, and every one of them is part of
release 1.4 unless the table names another release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The batch's end could only send end-of-pass, so a full-screen primitive at depth 0x08000 left every bound there
       and the next batch's primitives at 0x20000 were culled
     - high
     - End-of-batch mark in the flit; the bound returns to far only there; configuration reaches the slices in a
       configuration flit at each batch start
     - ``config`` (an occluder batch, then a batch behind it with other thresholds)
   * - DR-2
     - Slots freed after the whole chain latency held a two-quad primitive for 10 cycles and gave 3.2 appends per cycle
     - high
     - A slot is written again three cycles after the primitive's last flit, the depth of the slot reads in one slice
     - ``small`` (one-window primitives back to back) with the slice's slot assertion; ``workload`` gives 4.0 appends
       per cycle at five setup slots (sign-off of S13 and T24) and at three and four
       (``tests/setup_slots/setup_slots.sh``, Function checks)
   * - DR-3
     - A core reset mid-pass left stale list heads, so the readout looped and the block hung
     - high
     - Every slice clears its 256 bin words after reset; SRAMs off while ``scan_enable`` is high; a chase stops after
       the pass's entry count
     - ``core_reset`` (reset mid-binning and mid-readout, next batch exact), ``handshake_reset`` (both resets from an
       unknown state); the four-state reset simulation (``tests/four_state``) on the final netlists of S13 and T24,
       with no unknown control output in 400 core and 60 ring cycles after reset at either level
   * - DR-4
     - A ring write landing while the core loads the configuration gave a torn set
     - high
     - Four-phase request and acknowledge with a held word and a busy bit; the core keeps it pending until a batch
       starts
     - ``ring``, ``handshake_reset``; the sign-off crossing check passes with the held words as ``qualified``
       crossings behind their synchronised requests: the configuration and counter words at the top and the status
       mirror in the slice (sign-off of T24 and S13). The check is structural, so the word's stability rests on the
       bench runs
   * - DR-5
     - A read response inserted on the ring collided with a passing write flit
     - high
     - No node inserts a flit; the addressed node overwrites a placeholder from a ring-side copy
     - ``ring`` (back-to-back reads and writes to every node, node numbers above 4, unmapped registers)
   * - DR-6
     - A west-fed clock spine put the east port registers 258 ps from the mean arrival
     - high
     - Clocks run unloaded to mid-strip and branch east and west
     - Top sign-off clocks check passes at SS, TT and FF (port registers within 25.4 ps of the mean against
       53.3 ps, run T24); flat timing's 30 ps window over port registers and slice flops passes at SS and FF
       (``core_clk`` 16.8 and 17.5 ps, ``ring_clk`` 16.1 and 11.2 ps, run T24), with an input branch in each tree
       since run T19
   * - DR-7
     - A 100 x 100 um slice gave 30 to 43% utilisation
     - medium
     - Slice outline derived from the measured cell area at 52% (specification, Floorplan), at most 9,300 um2
     - Targets script on the routed slice, 51.8% against 52% +/- 2 points (run S13); ``die_area_um2`` 9,263.5 um2
       against the goal of 9,300 um2 (whole sign-off run of S13)
   * - DR-8
     - In a 1 x 1 batch a triangle in bin (0,0) also passed the edge tests of bin (1,0), outside the batch
     - high
     - The touch mask is limited to the primitive's bin bounds and to the batch
     - ``small`` (1 x 1 batch), ``random`` (odd sizes and bounds)
   * - DR-9
     - ``prim_ready`` from a synchronously reset flop stayed high at the first edge after ``core_rst_n`` fell
     - medium
     - ``prim_ready`` is gated by the asynchronously asserted reset synchroniser
     - ``core_reset`` (reset at several offsets within a cycle with ``prim_valid`` high)
   * - DR-10
     - A configuration written for batch C after batch B's last primitive was applied to B, still in the buffer
     - high
     - The configuration is latched when a batch's first primitive is accepted; after ``prim_last``, ``prim_ready``
       stays low until that batch's configuration flit is sent
     - ``config`` (batch A in readout, B in the buffer, a size written for C)
   * - DR-11
     - A batch whose last primitive touched no bin never sent its end marks, and the block hung
     - high
     - The end marks travel on a flit of their own, sent after ``prim_last`` whatever the primitive touched
     - ``passes`` (last primitive outside the batch, rejected by an edge, and a batch of one such primitive)
   * - DR-12
     - Even-aligned windows took six cycles for a primitive over bins x = 1 to 4, y = 1 to 2
     - high
     - Windows start at the primitive's own minimum bin, and each slice derives its bin from the window origin
     - ``workload`` (unaligned bounds included)
   * - DR-13
     - A bin sent in several passes looked complete to the raster pipe after its first part
     - medium
     - Header bits first and last; the raster pipe resolves at the part with last set
     - ``passes``
   * - DR-14
     - After a ring reset between a write's header and its data, every later frame was decoded out of step
     - high
     - Frames are separated by idle cycles, and a node decodes nothing after reset until it has seen one
     - ``ring_reset``
   * - DR-15
     - The pass cut from a slice's low-entries flag depended on chain and walker timing, so no model could predict
       the stream
     - high
     - The top cuts a pass from its own per-slice update counts at 1,024
     - ``passes``, ``random``
   * - DR-16
     - The east column took its reset through the slices, up to five cycles late, so tile words could be transferred
       during reset
     - medium
     - The east column has its own reset synchronisers, fed from the reset pins
     - ``core_reset``, ``ring_reset`` (no valid output in reset)
   * - DR-17
     - The register ahead of node 0 showed its reset value in the first cycle after release, which the node took as an
       idle cycle, so it decoded the tail of a cut frame
     - medium
     - The first cycle after release does not count as idle
     - ``ring_reset`` (a frame across the release)
   * - DR-18
     - Without a wait after end-of-batch, the next configuration flit could meet a slice still reading out
     - medium
     - The top sends nothing after an end flit until every slice reports that pass; a slice assertion checks that no
       flit arrives in readout
     - ``config``, ``random`` with the slice assertion
   * - DR-19
     - The throughput figures are rates within the binning and readout phases, and the whole-pass rate is about 1.5
       updates per cycle
     - medium
     - The specification states both, and that the phases do not overlap
     - No fix in the design; ``workload`` measures the phase rates
   * - DR-20
     - Loops that end at an SRAM address pin have 745 ps, not 790, and the SRAM inputs need 50 ps of hold
     - low
     - Budget restated; hold buffers allowed for in the utilisation
     - Sign-off timing of the routed slice (run S13): worst hold +5.0 ps over SS and FF, SRAM pins included, and
       worst setup +17.1 ps at SS
   * - DR-21
     - A mirrored busy bit could read 0 while a queued write had not reached the core
     - low
     - ``TOP_STATUS`` busy is computed in the ring domain
     - ``ring`` (busy polled after each write)
   * - DR-22
     - The slot of a primitive cut by a pass end was left undefined
     - low
     - The cut primitive sends its setup again, in any free slot, in the new pass
     - ``passes`` with the slice's slot assertion
   * - DR-23
     - What reaches the core after a ring reset and one write, and on a transfer landing at a batch's first
       primitive, was undefined
     - low
     - Every transfer carries all four registers; a batch takes the value held before its first primitive's edge
     - ``ring_reset``, ``handshake_reset``
   * - SG-1
     - A path from ``u_slice1`` to ``u_slice2`` with the first clock 30 ps late and the second 30 ps early took
       2 x 425 + 10 + 60 = 920 ps of the 905.5 ps left by the grade's period
     - high
     - Slice share S = 417 ps, 488.5 ps for the other side, 904 ps in all
     - The grade's slice sign-off (GS3) with 488.5 ps of port delay on every ``core_clk`` port in its constraints and
       configuration: setup +8.5 ps; flat timing over both levels of the grade (GT3): setup +8.5 ps, hold +2.6 ps
       at FF, clock windows within 17.6 ps of 30 ps
   * - SG-2
     - Utilisation left as a reported figure let the grade sit at 57% in the base outline
     - medium
     - 52% +/- 2 points held on the routed slice, the outline derived again from the grade's own cell area if it leaves
       the band
     - Targets script on the grade's routed slice (GS3): 52.2%, so the base outline stands
   * - SG-3
     - A repair cap of 45 ps left 1.9 ps under the 46.9 ps port register skew bar, and the base's skew grew 4.3 ps
       after repair
     - medium
     - The top's repair aims at 41.9 ps (``port_skew_aim``), 5 ps under the bar
     - Port register skew on ``core_clk`` in ``func`` in the grade's sign-off runs: slice 14.5 ps (GS3), top 7.1 ps
       (GT3)
   * - SG-4
     - Sign-off's planned size stood at the base's first top estimate, which the top already exceeds
     - low
     - Planned sizes of 48,000 (slice) and 60,000 (top) in the grade's limits; the targets script compares with the
       corrected plan (24,000 and 30,000 synthesised cells)
     - Size check of the grade's sign-off runs (GS3: 19,579 of 48,000 planned) and the targets script (GS3: 20,701
       synthesised cells, -13.7%)
   * - SG-5
     - Core scan inputs held to the west edge's 422 ps lost about 71 ps to a 187 um top wire with its hold buffers,
       and failed setup on ports that carry nothing in ``func``
     - medium
     - Core scan inputs and ``scan_enable`` take the shift budget in ``func``, with the setup check moved 11 cycles;
       the chains end on top registers in the west region, so ``scan_out`` keeps 422 ps
     - The grade's top sign-off in ``func`` (GT3): slack, sdc and exceptions pass, with sign-off's ``multicycles``
       figure at 21 and ``scan_in`` at 4.0 ns; flat timing (GT3); the equivalence check with ``scan_enable`` at 0 (GS3, GT3) proves
       that no register captures a scan input in ``func``
   * - SG-6
     - Crossing and reset bounds of 1.0 ns exceed the 937.5 ps period, so a word could still be changing when loaded
     - high
     - Every ``set_max_delay`` at 0.9 ns from the grade's budget file, in the flat-timing script too
     - The grade's sign-off sdc check at both levels against ``max_delay_ns = 0.9`` (GS3 and GT3: longest 0.9 ns)
   * - MO-1
     - Routing only the touched nets repeats a route that stopped on DRT-1231 on this slice, and from its fourth
       iteration the router rips up untouched nets near any violation
     - high
     - The held route of ECO 10 first; every signal net routed again over its guides when sign-off's routing fails,
       with every cell held in place by ``base_layers``
     - GE1 (held route on GS4): 261 nets routed again, 25,802 kept, but 66 corner-spacing violations against held
       wires in sign-off's routing check; GE2 to GE4 and release 2.3's GE9 (full route): routing, frozen with
       ``base_layers`` and equiv pass, 0 cells added, removed, resized or moved, 11,347 nets routed again (GE9)
   * - MO-2
     - ``[frozen] layers`` listing the layers that the change needs fails every new route and leaves the layers that
       must not change unchecked
     - high
     - ``layers`` names only layers that must stay unchanged: at the slice none after the full route, at the top every
       layer
     - GE2: ``layers = ["M1"]`` failed on 6,918 new vias to M1 pins, so the slice lists none; the ECO top's
       configuration keeps M1 to M9 and V1 to V8, and its frozen check passes in GTE4
   * - MO-3
     - Release 2.0's slice signed off at +8.5 ps, and the base's ECOs lost up to 9.6 ps on untouched paths from the
       new extraction, which a metal-only change cannot size back
     - high
     - The grade's slice repairs setup 20 ps beyond the constraints after the tree and 25 ps on the routed database,
       threshold swaps first
     - GS4's and GS6's sign-off: +22.1 ps at SS with SLVT on 66 cells (0.3%), GS9's +25.2 ps with SLVT on 182 cells
       (0.7%), GS10's (releases 2.1 to 2.3) the same. The word register's own flops need a reserve of their own (GS7,
       runs/spare_cells.rst). GE8's and GE9's sign-off: +16.7 ps at SS, on an untouched coverage path that lost
       11.1 ps to the new route
   * - MO-4
     - A 12 um grid leaves cells 8.5 um straight and 12 um of route from a cluster, not 6 um, and the record's bits
       19:14 load ``skip_bound`` on the one-cycle pointer chase, where the base ECO lost 86 ps to a long branch
     - medium
     - Reach stated as 12 um of route with its delay at SS (42 ps behind an xp33 gate); half pitch by the readout
       walker; each ``skip_bound`` flop drives a spare BUFx4 taken first and nearest, and only its pin joins the
       chase's net. The word register's 21 bit pairs each take a cluster's gates on their D paths, and at half pitch
       the low bits' clusters lay 35 to 42 um away (GE6), so that region has quarter pitch (GS9)
     - Targets script on GS9 and GS10: 77 to 80% of the slice's logic within 12 um of route of each function, the
       farthest cells in the port strips; the ECO's report gives each gate's distance (GE8 and GE9: every XOR2
       within 20 um), and GE9's sign-off meets setup on the pointer chase and the word register
   * - MO-5
     - The ECO top's ``[frozen]`` check started from its own 6_final.odb, which is the final layout itself, so the
       check could not run
     - low
     - Start from the grade top's DEF, keeping every layer
     - ``signoff/jimma_tiler_1067_eco.toml``; GTE1's (trial), GTE2's (release 2.1), GTE3's (release 2.2) and
       GTE4's (release 2.3) sign-off: frozen passes all 26 items, 0 cells changed and 0 nets routed again
