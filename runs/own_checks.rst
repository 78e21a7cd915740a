Own checks on bad inputs
========================

The project's own scripts (scan shift, four-state reset, setup slots, targets, flat timing and the flow check) had
only been seen to pass. Each now has a bad input in ``tests/cases/`` and a case in ``tests/cases.mk`` that runs the
script on it. A case passes only when the script fails and prints its expected line, so a script that passes on
the bad input, or stops on a crash or a missing file, fails the case (``tests/cases/expect_failure.sh``).
``make check-cases`` runs every case, and ``make check-cases-ci``, which ``make ci`` runs, takes the three that need
no built database. The SRAM models of the four-state simulation and the SRAM and clock-gate stubs of the scan shift
simulation moved to ``tests/cases/`` with them, and both scripts still pass on S10 and T18 after the move.

Cases
-----

The cases ran in one ``make check-cases`` on a copy of the release 1.1 build (slice S10, top T18), in 4 min 4 s.
The last four plant their fault in a copy of a routed or placed database or netlist under ``build/cases/``.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed by the check
   * - ``case-scan-shift``
     - Hand-written netlist of 17 two-stage chains, with the scan input of chain 5's second stage open
     - ``chain  5  FAIL: scan_out[5] is X at cycle 1, after the flush of 2 stages``
   * - ``case-four-state``
     - Hand-written ``tiler_slice`` netlist whose lane 0 valid register holds its own output and has no reset
     - ``four_state: lane_out_valid unknown at 17056 ps``
   * - ``case-setup-slots``
     - ``SLOT_HOLD_CYCLES`` of 11 instead of 3, so every slot is held for the whole chain latency (design review,
       DR-2), at three slots
     - ``setup_slots: FAIL: appends_per_cycle 3.685 at 3 setup slots, below 3.9``
   * - ``case-scan-shift-routed``
     - S10's final database with the scan input of the hundredth flop on chain 5 disconnected
     - ``chain  5  FAIL: scan_out[5] is X at cycle 242, after the flush of 243 stages``
   * - ``case-targets``
     - S10's final database with three in ten logic cells swapped to their SLVT twins
     - ``targets tiler_slice SLVT 30.0 % (7538 of 25122 cells), limit 28 %: FAIL``
   * - ``case-flow-check``
     - S10's placed database with entry bank 0 turned from R180 to MX
     - ``FAIL macro u_entries.g_bank[0].u_sram.u_macro is MX, planned R180``
   * - ``case-flat-timing``
     - T18's final netlist with slice 2's last ``core_clk`` feed buffer changed from BUFx12 (LVT) to BUFx2 (RVT)
     - ``flat_timing WC func core_clk arrival within 45.2 ps of the mean 549.3 ps, window 30.0 ps: FAIL``

``make ci`` passed in a fresh clone with an empty build folder in 19 min 39 s, of which the three cases of
``check-cases-ci`` took 78 s. That run used four threads (``NUM_CORES=4 SIGNOFF_JOBS=4``), where CI uses eight and
six. CI's own time at those settings was not measured.

Each script printed only the expected failure, apart from the lines that follow from it (the count of failed
chains, the level's verdict). In the flat-timing case, ``u_slice2``'s mean flop arrival moved from 550.2 ps to
594.5 ps at SS, while setup, hold and the ``ring_clk`` window still passed. The two hand-written netlists pass their
checks once the open scan input is connected and the lane register's D input is driven from the reset, which we
tried before committing them.

Setup slots
-----------

The setup-slots script printed the workload's figures and checked only that they were there. On the DR-2 case the
script as it stood exited 0::

    FIGURE appends_per_cycle 3.685
    FIGURE readout_per_cycle 0.997

It now holds ``appends_per_cycle`` to 3.9 and ``readout_per_cycle`` to 0.95 and fails below them. On the base RTL
at three slots it still passes, with the same figures as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Input at three setup slots
     - Appends per cycle
     - Script before
     - Script now
   * - Base RTL
     - 4.000
     - pass
     - pass
   * - Slots held for the chain latency (DR-2)
     - 3.685
     - pass
     - fail

Faults in the sign-off configurations
-------------------------------------

The cases on built databases also stand as ``[[fault]]`` entries, so that every whole sign-off run plants them in
its copy of the build with the same scripts and runs the level's make target. Each was run with
``signoff run --only faults`` on the copy of the release 1.1 build, which the command copied with the files that
the entries list as needs (the build was over 3 GB):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Fault
     - Command
     - Result
   * - ``tiler_slice``
     - ``slvt_share``
     - ``make targets-slice``
     - caught, ``limit 28 %: FAIL``
   * - ``tiler_slice``
     - ``flipped_entry_bank``
     - ``make flow-check-slice``
     - caught, ``FAIL macro u_entries.g_bank[0].u_sram.u_macro is MX, planned R180``
   * - ``tiler_slice``
     - ``open_scan_link``
     - ``make scan-shift-slice``
     - caught, ``chain  5  FAIL: scan_out[5] is X``
   * - ``jimma_tiler``
     - ``slow_slice_clock`` (release runs only)
     - ``make flat-timing-wc-func``
     - caught, ``window 30.0 ps: FAIL``

The slice's run took 75 s and the top's 183 s, and every command passed on the clean copy. A release run
cannot be limited with ``--only``, so the top's fault was run once with its ``release`` key taken out of a working
copy of the configuration. Scan shift and the flow check now have one make target for each level, so that a fault
in the slice runs only the slice's check.

Release 1.2
-----------

The clean ``make -k -j3 signoff`` of release 1.2 ran ``make check-cases`` on its own build (slice S13, top T21), and
every case passed with the lines above, the routed ones at the new outline. ``make clock-wires-case`` moved one
wire of ``clknet_macro_2`` on a copy of S13 and the comparison failed as expected::

    clock_wires: clknet_macro_2: 6 of 6 base shapes moved or gone, first (M2 47340 95076 47430 95094)
    clock_wires: FAIL (1 of 723 clock nets differ from the base)

The release runs planted the faults: ``faults 3 of 3 items passed`` for the slice and ``1 of 1`` for the top,
whose ``slow_slice_clock`` runs only in release runs.

1066.7 MHz grade
----------------

Release 2.0 (``make -k -j3 signoff-1067 SIGNOFF_FLAGS=--release`` at commit 6404d7f) ran the same scripts and
cases on the grade's slice GS3 and top GT3, with the grade's budget file. Every script passed and every case failed
as expected, with the same lines as above (the SLVT case read ``SLVT 30.1 % (7632 of 25315 cells), limit 28 %:
FAIL``, and the flat-timing case 44.2 ps against the 30 ps window). The leakage script
(``tests/targets/leakage.tcl``), which gives a figure and judges nothing, stops with ``leakage tiler_slice: FAIL
(LEAKAGE_CORNER must be WC or TC)`` when given the fast corner. In the release run it also stopped with ``database
... missing``, because the make target ran it before the databases existed (runs/grade_closure.rst, Release 2.0).
The grade's sign-off configurations carry the same faults with the grade's paths. Both release runs planted them:
the slice's three (``faults 3 of 3 items passed``) and the top's flat-timing fault (``faults 1 of 1 items
passed``).

Not done
--------

* The four-state reset and the setup slots have no sign-off fault. Their cases need no routed build.
* The ECO configurations carry no faults.
