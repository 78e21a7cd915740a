Jimma-Tiler integration notes
=============================

Jimma-Tiler is delivered as one hardened block, ``jimma_tiler``, which contains four copies of the hardened slice
``tiler_slice``. It sits in a 5:1 strip between two shader clusters. These notes are for the chip team that places
it; the ports and words are defined in the interface document (Jimma-Tiler interface).

Placement and pins
------------------

The block's signal pins are on its west and east edges only, so the shader clusters can abut it north and south.
The primitive input, the register-ring input, the resets, both clocks and the scan inputs are on the west edge, facing
the setup unit. The four tile streams, the ring output and the scan outputs are on the east edge, facing the raster
pipes. The block routes up to M7, with M7 running north and south; the chip grid connects to its supply pins above M7.

Clocks and resets
-----------------

``core_clk`` is the GPU front-end clock at 937.5 MHz, which the SoC locks to the LPDDR5X-7500 command clock.
``ring_clk`` is the 100 MHz register-ring clock and has no phase relation to ``core_clk``. Both enter on the west edge.
The block's tree balances its port registers to the mean arrival of each clock, so the port budgets of the
specification count from that mean.

Both resets are asserted asynchronously, active low, and released inside the block. Each must stay low for at least
16 cycles of its own clock. Either can be asserted alone. A core reset drops all batches in flight and sets the
configuration to its reset values, so the ring master must write the configuration again afterwards. The first
primitive after a core reset is accepted once every slice has cleared its bins, about 140 core cycles after the
release.

Setup unit (west)
-----------------

The setup unit sends primitives on a 384-bit valid/ready port with a 480 ps budget. It marks the last primitive of a
batch with ``prim_last``. Coefficients are in bin units, with 4 fraction bits on the depth plane; the interface
document gives the format. Every primitive must be opaque and order-independent within its batch.

Raster pipes (east)
-------------------

Each raster pipe k takes slice k's stream on ``tile_valid[k]``, ``tile_ready[k]`` and ``tile_data[32k+31:32k]``, with
a 535 ps budget. Each pipe receives only the bins of its own slice. A pipe keeps a tile open from a header with the
first bit set to the end-of-bin record that follows a header with the last bit set, so a bin split over several passes
forms one tile. A pipe that holds ``tile_ready`` low stalls its own slice's readout, and the block's next pass waits
for it.

Register ring
-------------

The ring passes from west to east through node 0 (the top) and nodes 1 to 4 (the slices). The ring master must leave
at least one idle cycle between frames. To configure a batch, write ``THRESHOLD0`` to ``THRESHOLD2`` and
``BATCH_SIZE`` while no batch is open, poll ``TOP_STATUS`` until its busy bit is 0, and only then let the setup unit
send the batch's first primitive.

Power
-----

The block's supply pins are on its top layer. The static IR drop budget is 3% per rail in total, of which 2% is the
top's grid and 1% each slice's. The drop figures rest on the estimated SRAM powers of the specification.

Test
----

``scan_enable`` at 1 selects scan shift for both clocks at 100 MHz, with 17 chains from ``scan_in`` on the west to
``scan_out`` on the east. Chains 0 to 15 are clocked by ``core_clk`` and chain 16 by ``ring_clk``. The SRAMs are
disabled while ``scan_enable`` is high, and the reset after a scan test clears the bin state.
