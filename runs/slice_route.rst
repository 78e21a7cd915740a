Slice to GDS
============

Run S6 takes ``tiler_slice`` from synthesis to GDS with the scan chains stitched at global placement, the own
clock-tree stage, global and detailed routing and the final report, and then through a whole ``signoff run``. Two
attempts failed on the way, and their fixes are in the flow that S6 ran.

Hold repair after the tree
--------------------------

The first tree stage stopped in hold repair::

    [INFO RSZ-0046] Found 2941 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5050 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The chains put a short path into every scan input, and with a hold margin of 15 ps nearly all 4,022 of them needed
a buffer, while the platform bars the kit's delay cells (HB1xp67 to HB4xp67) with all its xp cells. The margin is now
5 ps (flat timing reads hold inside a block 4 to 6 ps worse than the block alone), hold repair may use the delay
cells and up to 40% more buffers, and the stage inserted 2,267 hold buffers.

Detailed routing
----------------

The first detailed route stopped in its first iteration on the pins of two entry banks::

    [ERROR DRT-0255] Maze Route cannot find path of net u_entries.g_bank\[3\].u_sram.read_data\[29\] in worker of
    routeBox ( 67830 23940 ) ( 71820 27930 ).

The fakeram pins are 24 nm squares on M4, on the macro's own 48 nm grid. Flipped in y (the banks stand MX and R180
so that their read data faces the readout walker), they fell exactly half a track off the slice's M4 tracks. The
floorplan script now raises each macro until its pins lie on the tracks (the banks move up by 24 nm), and the flow
check fails on any macro pin off them. S6 then routed with no violation after seven iterations of the detailed
router (18 minutes at eight threads).

A second fault showed in the flow check on the stitched slice: six scan outputs were unconstrained in the shift
mode, because their chains ended on flops behind a clock gate, and OpenSTA passes no edge through a gate whose test
enable is held at 1. The stitcher now ends no segment on such a flop, as it already did for synchroniser first
stages.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Other figures
   * - placed
     - +64.4
     - -10.2 (ideal clocks)
     - 47.7% utilisation
   * - clock tree
     - +28.6
     - +12.7 at SS, +5.0 at FF
     - 266.9 ps mean insertion of ``core_clk`` at SS, 153.9 at FF; 2,267 hold buffers
   * - global route
     - +2.5
     -
     - no overflow
   * - sign-off (extracted)
     - +3.5
     - -5.0 at FF
     - 0 routing violations, 53.8% utilisation, 25,157 cells, 165 mm of wire

The whole ``signoff run`` (with ``--record``) gives ``SIGNOFF OPEN`` with 25 checks passed and two open::

    OPEN  electrical   11 of 13 items passed
    OPEN  slack        34 of 36 items passed
    fail hold/func/FF: -0.004961 ns (at least 0), u_append.entry_data[17]$_DFF_P_/QN to
      u_entries.g_bank[2].u_sram.u_macro/wd_in[17]; 4 of 8371 endpoints miss, by 0.01671 ns in all
    fail slew/func/SS: 5 pins over; worst _23595_/A 0.349 ns (at most 0.32)

Static drop is 0.44% on VDD and 0.41% on VSS against the slice's 1.0% share, power 38.0 mW in the workload, port
register skew 13.5 ps against 53 ps and clock slew 33 ps against 60 ps. The crossing entries (the status mirror's
synchronisers and hold register, and the tied ``slice_id``) were written from the first whole run's list and pass.
The project's own scripts pass on the routed slice: the scan shift through all 17 chains (243 stages 15 times, 242
and 135), the four-state reset simulation, and the targets (53.8% utilisation, no SLVT cell, nothing above M6).

The two misses come after routing, so they need a repair on the routed database. A first script (slew and hold
repair on extracted parasitics, then an incremental route) was tried on a copy: repair found 3 slew and 17 hold
endpoints and added 17 buffers, but the detailed router then routed every net again over the existing wires (604,437
violations at 80% of its first iteration), and the run was stopped. That script is not part of the flow.


Margins for hold and slew (run S7)
----------------------------------

S6's hold miss sat on SRAM write-data pins, whose clock pins hang one buffer below the register tree's leaves and see
the clock about 34 ps after the flops that launch into them. The post-route parasitics moved that clock a little
later again::

    u_append.entry_data[17]$_DFF_P_/QN -> u_entries.g_bank[2].u_sram.u_macro/wd_in[17]
      0.2159 data required time
     -0.2110 data arrival time
     -0.0050 slack (VIOLATED)

The repair after the tree and after global routing now treats the SRAMs' hold times as 20% longer (a flow-only
``set_timing_derate -early -cell_check 1.2`` on the macros, about 10 ps at FF), on top of the 5 ps margin for every
endpoint. The slew misses lay on scan and chain nets whose routed wires came out up to 9% slower than the
placement's estimate, so repair now aims 20% below the 320 ps limit (``SLEW_MARGIN``). S7 reran the slice from
placement with both changes.

The whole ``signoff run`` of S7 is ``SIGNOFF OPEN`` with 26 checks passed and two open::

    OPEN  electrical   11 of 13 items passed
    OPEN  slack        35 of 36 items passed
    fail setup/func/SS: -0.001513 ns (at least 0), lane_out_ready[3] to
      u_lanes.g_lane[3].u_skid.out_data[27]$_DFFE_PP_/D; 2 of 8377 endpoints miss, by 0.002749 ns in all
    fail slew/func/SS: 4 pins over; worst _23570_/A 0.3351 ns (at most 0.32)

Hold now passes at both corners (+1.5 ps worst). The four slew pins are the three loads and the driver of one net:
the flop ``u_chain.chain_out[279]`` was placed at x = 29.6 um, next to the scan flop that follows it, and drives its
output inverter at x = 92.8 um through 63 um of wire from an x1 output. The placement estimate of that net stayed
under the margin, so repair left it alone. The setup miss is on the input port ``lane_out_ready[3]``, 1.5 ps over
its 554.6 ps budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - S7
   * - Setup WNS at SS (ps)
     - +3.5
     - -1.5 (2 endpoints)
   * - Worst hold (ps)
     - -5.0 at FF (4 endpoints)
     - +1.5
   * - Slew over 320 ps
     - 5 pins, worst 349 ps
     - 4 pins on one net, worst 335 ps
   * - Hold buffers (tree stage, global route)
     - 2,267, (not recorded)
     - 2,194, 120
   * - Cell area (um2)
     - 3,698
     - 3,704
   * - Power in the workload (mW)
     - 38.0
     - 38.1

After the slice's assertions were made to wait for the first reset (commit dd3f5e3, with a byte-identical
synthesised netlist), the whole run was repeated with ``--record``. It gave the same verdict and figures, which
runs/signoff.csv now holds; IR drop is 0.44% on VDD and 0.41% on VSS against the slice's 1.0% share.

The top reads S7's views. The remaining misses need either a placement constraint that keeps each
``chain_out`` flop near its east-edge pin or a repair on the routed database, which the flow does not have yet.

.. image:: images/tiler_slice_route.png
