Jimma-Tiler integration notes
=============================

Jimma-Tiler is delivered as one hardened block, ``jimma_tiler``, which holds four placed copies of the hardened slice
``tiler_slice``. It is a 5:1 strip that sits between two shader clusters, with the setup unit on its west side and the
four raster pipes on its east side. Ports, words and registers are defined in the interface document (Jimma-Tiler
interface). Every figure below names the run that made it. The outline, pins and clocks are those of release 1.4,
slice run S13 and top run T24. In release 1.4 the slice and the top give ``SIGNOFF PASS`` at both revisions, and the
base revision is signed off. The ECO revision misses its clock-wire target, because 503 of the ECO slice's 723 clock
nets get new wires, so it is not signed off (README). The run records (Closure runs) give the history.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal routing
     - Signal pins
     - Supply pins
   * - ``jimma_tiler``
     - 536.544 x 104.22
     - M2 to M7, M7 north-south only
     - M4, west and east edges
     - ``VDD`` and ``VSS`` on M7 straps, 0.544 um wide, one pair every 10.8 um over the whole die
   * - ``tiler_slice``
     - 95.04 x 97.47
     - M2 to M6
     - M4 on the west and east edges, M5 on the south edge
     - ``VDD`` and ``VSS`` on M6 straps running east-west, 0.288 um wide, one pair every 5.4 um

No signal pin is on the north or south edge of the block, so the shader clusters can abut it there. The chip grid
connects to the top's M7 straps from M8. Each signal pin is a 0.2 x 0.024 um rectangle on M4 at the die edge. The
top's pins, as the database of run T24 gives them:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Height above the south edge (um)
   * - ``scan_in[16:0]``
     - west
     - 100.6 to 102.9
   * - ``core_rst_n``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``
     - west
     - 97.9 to 100.5
   * - ``prim_valid``, ``prim_ready``, ``prim_last``, ``prim_data[383:0]``
     - west
     - 42.0 to 97.6
   * - ``scan_out[16:0]``
     - west
     - 39.4 to 41.7
   * - ``core_clk``, ``ring_clk``, ``scan_enable``
     - west
     - 5.0, 4.1 and 3.2
   * - ``tile_valid[3:0]``, ``tile_ready[3:0]``, ``tile_data[127:0]``
     - east
     - 49.8 to 69.2
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - east
     - 100.9 to 103.2

The clocks and ``scan_enable`` enter at the west end of a 6.48 um corridor along the south edge, which carries their
trunks below the slices. The scan inputs, resets and ring inputs enter level with the ``u_slice0`` pins that they
feed, and each raster pipe's pins face the lane of ``u_slice3`` that carries its stream.

Supplies and static IR drop
---------------------------

The block may drop 3% of the supply statically on each rail. The drops of the two levels add, so the top's grid has
2.0% of that and each slice's grid 1.0%. Added up, the worst rails below come to 1.55%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst rail
     - Power in the workload
     - Run
   * - ``jimma_tiler``, own grid
     - 2.0%
     - 1.13% (7.9 mV)
     - 183.3 mW, slices included
     - sign-off of T24
   * - ``tiler_slice``
     - 1.0%
     - 0.42% (2.9 mV)
     - 38.0 mW
     - sign-off of S13

All of these are estimates, because the SRAM power is taken as 1.5 mW for each ``fakeram7_256x32``, 2.5 mW for each
``fakeregfile_128x64`` and 4 mW for each ``fakeram_256x128``. The drop is static, at TT and 0.7 V, with the activity of
the top testbench's workload. The top's figure assumes that every one of its M7 straps (51 for ``VDD``, 52 for
``VSS``) is fed, so the chip grid must reach each of them.

Clocks
------

``core_clk`` is the GPU front-end clock, which the SoC locks to the LPDDR5X-7500 command clock. ``ring_clk`` runs the
register ring and has no phase relation to ``core_clk``. Each crossing inside the block is bounded by a set_max_delay
of 1.0 ns, so the two clocks need no relation at chip level either.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Insertion, ``jimma_tiler`` (SS, TT, FF)
     - Insertion, ``tiler_slice`` (SS, TT, FF)
   * - ``core_clk``
     - 1066.67 ps (937.5 MHz)
     - 10 ns
     - 558.7, 430.4, 356.8 ps
     - 251.1, 184.6, 147.6 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 522.7, 403.2, 333.3 ps
     - 107.2, 78.3, 62.6 ps

Insertion is the mean clock arrival at the level's own registers, from its clock pin, as sign-off
measured it (slice S13, top T24). The top's figure does not count the slices' flops, which the top's tree feeds
with their own insertion taken into account. The top's port registers lie within 25.4 ps of that mean (bound
53.3 ps). Flat timing over both levels in release 1.4 finds the top's port registers and the slices' mean flop
arrivals within 16.8 ps of their common mean on ``core_clk`` at SS and 17.5 ps at FF, and within 16.1 and 11.2 ps on
``ring_clk``, against a window of 30 ps.

Port budgets
~~~~~~~~~~~~

A budget is the share of the cycle that lies outside the block, given in the SDC as the input or output delay. It
counts from the mean clock arrival at the block's registers, so the chip's tree should deliver the clock to the
block's pin earlier than to the neighbouring registers by the block's insertion. The minimum delay is 0 on every
port. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``prim_valid``, ``prim_data``, ``prim_last`` (in), ``prim_ready`` (out)
     - ``core_clk``
     - 480 ps
     - 4.0 ns
   * - ``tile_ready`` (in), ``tile_valid``, ``tile_data`` (out)
     - ``core_clk``
     - 535 ps
     - 4.0 ns
   * - ``scan_in[15:0]``, ``scan_enable`` (in), ``scan_out[15:0]`` (out)
     - ``core_clk``
     - 480 ps
     - 4.0 ns
   * - ``ring_in_*``, ``scan_in[16]`` (in), ``ring_out_*``, ``scan_out[16]`` (out)
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - 1.0 ns max delay, no hold check
     - same

In release 1.4 every port budget is met at the top, with +11.6 ps of setup slack at SS and +6.5 ps of hold slack at FF
(run T24), and flat timing over both levels reads the same setup slack. Flat timing once read the func-mode path from
``scan_in[10]`` into ``u_slice0`` 37.1 ps short (run T15), because that input reached the slice with a 530 ps edge
that the slice's views do not model. The top repeats such nets (runs T17 to T24). Note that the block's own views have
the same limit: each input's setup and hold are single values written with a BUFx4 driving the pin, so the inputs
should be driven with edges of that order.

Throughput
----------

While it bins, the block takes four bin updates per cycle (4.00 in the workload of the top testbench), and while it
reads out, each slice sends one stream word per cycle (0.997). A pass does one after the other, because the entry
banks are written only in binning and read only in readout. Over a whole pass the rate is therefore lower: a pass over
32 x 32 bins with 1,024 updates per slice takes about 1,050 cycles of binning and 1,600 of readout, about 1.5 updates
per cycle (Jimma-Tiler specification, Throughput). A raster pipe gets its words only in the readout phase, in bursts
of up to about 1,600 words a pass.

Resets
------

Both resets are active low. They are asserted asynchronously and released synchronously inside the block, and no port
offers or accepts a transfer while the logic behind it is in reset. At power-up both are asserted together with both
clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Drops every primitive, batch and stream word in flight, and returns the core's configuration to its reset
       values, so the ring master must write the configuration again. ``prim_ready`` and ``tile_valid`` fall before
       the next rising edge. Each slice then clears its bins before the first primitive is accepted
       (Jimma-Tiler interface, section Resets).
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - Drops the flits on the ring and returns the configuration registers, as the ring reads them, to their reset
       values. ``ring_out_valid`` falls before the next rising edge. The core keeps its pending and active
       configuration.

A counter read within 40 ``ring_clk`` cycles after either reset returns an undefined value.

Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_enable`` held at 1. There are 17 chains, and no chain mixes clocks,
so none needs a lockup latch. Each chain enters ``u_slice0`` straight from ``scan_in``, passes ``u_slice1`` to
``u_slice3`` in turn, then runs through the east column, back along the south corridor and through the west region
to ``scan_out``, which is on the west edge beside ``scan_in``. The SRAMs are disabled while ``scan_enable`` is high, and the reset that follows a
scan test clears the bin state again.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Stages (west region, each slice, east column)
     - Length
     - Output
   * - 0 to 10
     - ``core_clk``
     - 253 or 254, 243, 16 or 17
     - 1,242
     - as shifted in
   * - 11 to 14
     - ``core_clk``
     - 253, 243, 16
     - 1,241
     - inverted
   * - 15
     - ``core_clk``
     - 253, 242, 20
     - 1,241
     - inverted
   * - 16
     - ``ring_clk``
     - 219, 135, 17
     - 776
     - as shifted in

Every stage is an ``SDFHx1`` whose only output is QN, so each stage inverts and a chain of odd length delivers its
input inverted. The lengths come from the chain list of the top in release 1.4 (T24), and the scan shift simulation on
that routed top shifted every chain.

Hand-off views
--------------

``make handoff`` writes the views of both levels of the base revision into ``build/handoff/base/<level>/``, and
``make handoff-eco`` writes those of the ECO revision into ``build/handoff/eco/<level>/``. The base views follow the
flow's final stamps, so only what changed is written again. The ECO views are read from the folders that the physical
ECO fills (``ECO_SLICE_RESULTS`` and ``ECO_TOP_RESULTS``). At the top, every view is written with the slice's views of
the same revision. Times are in ps and capacitances in fF, as in the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - The flow's final layout. The top's contains the slice's. The SRAMs are empty cells under the macros' names,
       to be replaced by their real layout at chip assembly.
   * - ``<level>.lef``
     - Abstract of the final database (outline, pins, supply straps, obstructions on the layers in use)
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing model from write_timing_model, one OpenROAD session for each corner on the WC, TC and BC libraries
   * - ``<level>.v``
     - The final netlist
   * - ``<level>.spef``
     - Parasitics extracted by OpenRCX, for all three corners
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - The constraints of each mode as the timer reads them on the routed design

The kit's extraction rules hold exactly one, nominal RC corner, so one SPEF serves SS, TT and FF, as it does in
sign-off. Each timing model is written on that SPEF with the tree built. Its arcs count from the clock pin with no
driving cell, because a driving cell on the clock ports made write_timing_model leave every arc out of the top's
model. The models are
written with ``scan_enable`` free, so each holds the functional and the scan-shift arcs. ``VDD`` and ``VSS`` appear in
them as inputs without timing. The SRAM views are typical only and derated by 10% at SS and FF, so every arc through
an SRAM is an estimate.

We write the SDC from the timer rather than copying the source constraints, because those pick their mode from the
environment and measure the mean clock arrival with a script of the sign-off tool. The written file holds the mode's
case analysis, every port budget against a named reference register and every exception by name, and needs neither.
The reasons for the exceptions stay in the constraints of the repository. The reference register of each clock is the
one nearest the mean arrival at SS, TT and FF together, while sign-off picks one for each corner. Port paths can
therefore read a few ps differently here. With the base views of release 1.4, the slice reads +17.1 ps of setup
slack at SS and +4.6 ps of hold slack at FF in ``func``, where its sign-off read +17.1 ps and +5.0 ps, and the top
reads +11.6 ps and +6.0 ps, where its sign-off read +11.6 ps and +6.5 ps.

Note that in ``shift`` OpenSTA passes no clock edge through the kit's clock gate (``ICGx1_ASAP7_75t_R``) while its SE
pin is held at 1, so with the stock libraries every flop behind a gate goes untimed (1,750 scan inputs in the slice).
The slice's ``shift`` figures read with these views in release 1.4 (+152.7 ps of setup slack, +5.6 ps of hold slack)
therefore leave those flops out, while its sign-off, which times them, read +150.6 ps and +5.0 ps.

After writing, make reads every view back in OpenROAD and stops on a fault. The netlist is linked on the kit's LEFs
and, at the top, on the slice's hand-off LEF. The SPEF must annotate every driver that has a load. Each mode's SDC is
read at SS and FF and must pass check_setup, with the two asynchronous resets bounded by set_max_delay rather than
an input delay and, in ``shift``, with ``scan_enable`` released so that the gated flops are clocked. It also gives
the worst slacks for comparison with sign-off. The LEF and each Liberty model must carry exactly the netlist's
ports, and each model must have timing arcs. The GDS is not checked there, since it is the file that sign-off's DRC
and LVS ran on. The logs are in ``build/handoff/work/<revision>/<level>/logs/``. In release 1.2, beside the other
parts of ``make -k -j3 signoff``, the logs of the base views span about 4 minutes for the slice and 16 minutes for
the top, 13 of them for the top's LEF.

Speed grade 1066.7 MHz
----------------------

The grade has the base revision's ports, pins, outline, supplies and scan chains, so everything above holds for it
but the timing. ``make GRADE=1067 handoff`` writes its views, in the same files, into
``build/handoff_1067/base/<level>/``, and reads them back as for the base. Its SDC files hold the grade's period and
budgets (``constraints/budgets_1067.tcl``): 937.5 ps on ``core_clk`` in ``func``, 422 ps on ``prim_*``, 470 ps on
``tile_*``, 488.5 ps of port delay on the slice's ``core_clk`` ports, 0.9 ns on every crossing and reset bound, and
the shift budget with an 11-cycle setup check on the core scan inputs in ``func``. The views were written from
release 2.3's databases, GS10 and GT8 (README, Speed grade 1066.7 MHz).

Spare cells
-----------

The 1066.7 MHz grade holds spare cells at both levels, so a fix after its tape-out can go in on the metal masks
alone. The base grade has none. The clusters, their mix and their grid are in the specification (Spare cells and the
metal-only ECO). Every spare is named ``spare_<cluster>_<function>_<n>`` and every tie net ``spare_<cluster>_tie``,
so a script finds the free ones by query: a gate whose inputs all hang on its tie net, a flop whose D input does.

A later fix takes the same way as the grade's ECO revision (``eco/grade_1067/metal_only.tcl``):

1. Write the RTL change as a patch in ``eco/`` and derive the gate-level change by hand from the RTL difference:
   which register inputs change, and the logic in front of each, in terms of existing register outputs (their QN
   nets), ports and the old D nets.
2. Take for each gate the nearest free spare of its function to the pins that it joins, move its inputs from the tie
   net to the nets that it reads, and give its output a new net. Check each new net's function against the change
   over random patterns before routing, as the script does.
3. Leave every cell, fill included, where it is. A spare flop is already a sink of a ``core_clk`` leaf and a link of
   a scan chain, so only its D input moves.
4. Give a reused net whose new loads lie far from its driver a spare BUFx4 beside the driver, and keep new branches
   off the one-cycle loops (the readout's pointer chase, the bin-state forwarding loop).
5. Route, then run sign-off with ``[frozen]`` keeping ports, pins, pin order, outline, clock tree and base layers.

A cluster gives about six gates that a change can use. The half-pitch region by the readout walker and the
quarter-pitch region by lane 0's word register hold the most. The grade's own ECO took 175 of the slice's 780 spares
(run GE8), among them the XOR2 and both NOR2 of 21 of the 23 clusters within 10 um of the word register, so a later
fix there finds few free XOR2 and NOR2 nearby.

ECO revision
------------

The ECO keeps the macros, the partition pins, the top and the clock tree as they are, so its outline, pins and
supplies are those above. Its new flops join existing scan chains, so the ECO revision's chain lengths come from its
own chain list. The ECO changes the end-of-bin record of each stream. In the base revision bits 29:0 of that record
are zero. In the ECO revision bit 20 is set and bits 19:0 carry the bin's bound at the end of that pass, and the record
that follows a header with last set carries the final bound (Jimma-Tiler interface, section Stream words).

Every visible fragment of the bin lies at or nearer that bound, because the bound is either far or no nearer than the
far depth of a primitive that covers the whole bin. A raster pipe resolves a tile only at the end-of-bin record that
follows a header with the last bit set, so it holds the bound before it draws anything. It can then preset its coarse
depth test for the tile to the bound and reject every fragment behind it before the per-pixel test. The slice already
leaves out entries whose 6-bit fine depth lies behind the bound, but the entries it sends can still have fragments
behind it. Bit 20 lets a pipe tell the ECO's record from the base revision's, whose zero bound would otherwise read as
nearest.
