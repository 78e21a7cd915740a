Jimma-Tiler interface
=====================

This document gives everything that can be seen at the ports of ``jimma_tiler`` and ``tiler_slice``, the words that
cross them and the registers behind the register ring. It is the reference for the testbench and the reference
model. Widths and field positions are also in ``rtl/tiler_pkg.sv`` under the names used here.

Conventions
-----------

Every transfer on a valid/ready port happens at a rising edge of its clock at which both valid and ready are high.
Once valid is high it stays high, with the same data, until the transfer. Ready may change at any time. Bits called
reserved are sent as zero and ignored on input. Depths are 20-bit unsigned values in which 0 is the nearest depth
and ``0xFFFFF`` (far) the farthest.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 937.5 MHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Primitive handshake
   * - ``prim_data``
     - in
     - 384
     - ``core_clk``
     - Primitive word (below)
   * - ``prim_last``
     - in
     - 1
     - ``core_clk``
     - Last primitive of the batch, qualified by ``prim_valid``
   * - ``tile_valid``, ``tile_ready``
     - out, in
     - 4, 4
     - ``core_clk``
     - One handshake pair for each raster pipe; bit k carries slice k's stream
   * - ``tile_data``
     - out
     - 128
     - ``core_clk``
     - Stream word of raster pipe k in bits ``32k+31:32k``
   * - ``ring_clk``
     - in
     - 1
     -
     - Register-ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - Ring flits from the west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - Ring flits to the east
   * - ``scan_enable``
     - in
     - 1
     - both
     - Scan shift; held at 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - both
     - Scan chains; chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``

Every chain enters ``u_slice0`` straight from ``scan_in`` and runs through the four slices, then through the top's
own flops in the east column, back along the south corridor and through the west region to ``scan_out``, which
is on the west edge beside ``scan_in``. ``scan_out`` is driven low until the chains are stitched after placement.

Primitive word
--------------

The primitive word holds the setup, which is broadcast to the slices unchanged, and the bin bounds, which only the
top uses.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``74k+29:74k``
     - ``c`` of edge k (k = 0, 1, 2)
     - signed, 30 bits
   * - ``74k+51:74k+30``
     - ``b`` of edge k
     - signed, 22 bits
   * - ``74k+73:74k+52``
     - ``a`` of edge k
     - signed, 22 bits
   * - ``249:222``
     - ``z0``
     - signed, 28 bits, 4 fraction bits
   * - ``271:250``
     - ``dzi``
     - signed, 22 bits, 4 fraction bits
   * - ``293:272``
     - ``dzj``
     - signed, 22 bits, 4 fraction bits
   * - ``313:294``
     - ``zmin``, nearest depth of the primitive
     - unsigned, 20 bits
   * - ``333:314``
     - ``zmax``, farthest depth of the primitive
     - unsigned, 20 bits
   * - ``349:334``
     - primitive index
     - 16 bits
   * - ``354:350``, ``359:355``
     - ``xmin``, ``xmax``, bin bounds in x
     - unsigned, 5 bits
   * - ``364:360``, ``369:365``
     - ``ymin``, ``ymax``, bin bounds in y
     - unsigned, 5 bits
   * - ``383:370``
     - reserved
     -

Coordinates are in bins. Corner ``(i, j)`` of the bin grid lies at pixel ``(64 i, 64 j)``, with ``i`` and ``j`` from
0 to 32, and bin ``(x, y)`` has the corners ``(x, y)``, ``(x+1, y)``, ``(x, y+1)`` and ``(x+1, y+1)``. The setup
unit gives every coefficient in these units:

* edge function ``E_k(i, j) = a_k i + b_k j + c_k``, which is inside where ``E_k >= 0``;
* depth plane ``Z(i, j) = z0 + dzi i + dzj j``, in sixteenths of a depth step.

The arithmetic is exact. ``E_k`` needs 32 bits and ``Z`` 30 bits, signed.

Bins and slices
---------------

A batch is ``W x H`` bins (1 to 32 each), set by the ``BATCH_SIZE`` register. Bin ``(x, y)`` belongs to the batch
when ``x < W`` and ``y < H``, and to slice ``s = 2 y[0] + x[0]``. Inside its slice the bin has the local address
``{y[4:1], x[4:1]}``.

Binning
-------

Each primitive is walked over windows of 2 x 2 bins. The window origins are ``(ox, oy)`` with
``ox = xmin, xmin + 2, ...`` up to ``xmax`` and ``oy = ymin, ymin + 2, ...`` up to ``ymax``, row by row (``oy``
outer, ``ox`` inner). Because the windows start at the primitive's own minimum bin, every window holds exactly one
bin of each slice: slice ``s = {sy, sx}`` takes the bin ``x = ox + (sx XOR ox[0])``, ``y = oy + (sy XOR oy[0])``.

That bin is touched when all of the following hold:

* ``xmin <= x <= xmax`` and ``ymin <= y <= ymax``;
* ``x < W`` and ``y < H`` for the batch in binning;
* for each edge, ``E_k(i, j) >= 0`` at its trivial-reject corner ``i = x + (a_k > 0)``, ``j = y + (b_k > 0)``.

Every touched bin gets one update in its slice. Updates reach each slice in the order of the windows, and a slice
handles them in that order.

For an update of bin ``(x, y)`` the slice computes:

* full coverage: ``E_k >= 0`` at all four corners of the bin, for all three edges;
* ``lo = floor(min Z / 16)`` and ``hi = ceil(max Z / 16)`` over the four corners, so the range is rounded outwards;
* ``near = clamp(lo)`` and ``far = clamp(hi)``, where ``clamp(v) = zmin`` if ``v < zmin``, else ``zmax`` if
  ``v > zmax``, else ``v``;
* the bucket: 3 if ``near >= {T2, 4'h0}``, else 2 if ``near >= {T1, 4'h0}``, else 1 if ``near >= {T0, 4'h0}``, else 0,
  with the batch's thresholds ``T0`` to ``T2``.

The bin holds a bound, far after reset and at the start of every batch. An update whose ``near`` is greater than
the bound is culled and changes nothing. Otherwise it is appended: it takes the next entry of the pass and goes at the
head of its bucket's list, so each list runs from the newest update to the oldest. If the bin is fully covered and
``far`` is below the bound, the bound becomes ``far``. The bound carries over from one pass to the next within a
batch.

An entry holds the primitive index and the fine depth ``near[19:14]``.

Passes
------

A slice holds 1,024 entries. The top counts the updates that it sends to each slice in the current pass, culled or
not. Before a window that would bring any slice's count above 1,024, it ends the pass, waits until every slice has
read the pass out, and then sends that window in a new pass of the same batch. The cut therefore depends only on the
primitives and the batch size, never on timing. After the last primitive of a batch (``prim_last``) the pass ends
and the batch with it, also when that primitive touches no bin.

Readout
-------

At the end of each pass, each slice reads out every one of its bins in the batch, in ascending local address, and
sends on its stream:

1. a header;
2. for buckets 0 to 3, the entries of the bucket's list in list order, leaving out every entry with
   ``{fine depth, 14'h0}`` greater than the bin's bound, and leaving out all of bucket k (k >= 1) when
   ``{T(k-1), 4'h0}`` is greater than the bound;
3. an end-of-bin record.

A slice that owns no bin of the batch sends nothing. Every bin is sent in every pass, empty or not.

Stream words
------------

.. list-table::
   :header-rows: 1

   * - Word
     - ``31:30``
     - Other bits
   * - Header
     - ``01``
     - ``29:25`` bin x, ``24:20`` bin y, ``19`` first (the first pass of the batch), ``18`` last (the pass that ends
       the batch), ``17:0`` reserved
   * - Entry
     - ``10``
     - ``29:24`` reserved, ``23:22`` bucket, ``21:16`` fine depth, ``15:0`` primitive index
   * - End-of-bin, base revision
     - ``11``
     - ``29:0`` reserved
   * - End-of-bin, second revision
     - ``11``
     - ``29:21`` reserved, ``20`` bound flag (1), ``19:0`` the bin's bound

A raster pipe starts a tile at a header with first set, keeps its list across the passes of a batch, and resolves
the tile at the end-of-bin record that follows a header with last set. A bin sent in several passes is thus one tile.

The two revisions of the block differ only in the end-of-bin record (Jimma-Tiler specification, Second revision). In
the second revision the record carries the bin's bound as the readout of the pass finds it, after every update of
that pass, and its bound flag is 1. In the base revision both fields are 0. The flag lets a raster pipe tell a record
that carries a bound from the base revision's zeros, which would otherwise read as the nearest depth and reject every
fragment. For example, the record of a bin whose bound has come down to ``0x3A2C1`` is ``0xC013A2C1`` in the second
revision and ``0xC0000000`` in the base revision.

A bin sent in several passes carries in each pass's record its bound at the end of that pass. The bound only falls
within a batch, so an earlier pass's value is never nearer than the final one. A raster pipe can therefore preset its
coarse depth test from the first record of a tile, and it then rejects only fragments that lie behind a primitive
covering the whole bin. The final value is in the record that follows the header with last set.

A bin with no entries in a pass still gets its record, with the flag set. Its bound is then far (``0xFFFFF``) when
no covering primitive of the batch has reached the bin, and otherwise the lower value carried from an earlier pass.

A record that has not been transferred when ``core_rst_n`` falls is lost with the rest of the stream. Every bin is
cleared after the reset, so the records that follow carry far until covering primitives arrive.

Register ring
-------------

The ring carries 16-bit flits with a valid bit, one flit per ``ring_clk`` cycle. A frame is a run of adjacent valid
flits, and frames are separated by at least one idle cycle. Only the first two flits of a frame have a meaning. In a
longer frame the first two flits act as a frame of two, and the rest pass on unchanged. A frame of one flit is
ignored.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
   * - Header
     - ``15`` write (1) or read (0), ``14:12`` node, ``11:8`` register, ``7:0`` reserved
   * - Second flit
     - write data, or for a read a placeholder that the addressed node replaces with the register's value

The top is node 0 and slice k is node k + 1. Each node passes every flit on after one register, so a flit leaves
``ring_out`` seven ``ring_clk`` cycles after it entered ``ring_in`` (the top's input register, node 0, four slices,
the top's output register). No node ever inserts or removes a flit. A read of a register that a node does not have
returns 0. A write to a register that cannot be written, or to a node above 4, changes nothing. A read addressed to a
node above 4 comes back with its placeholder.

After its reset, a node passes flits on without decoding them until it has seen one idle cycle, so a frame cut by the
reset is dropped and the next one is decoded correctly. The first cycle after the release does not count as idle,
because the register ahead of the node may still show its reset value. A frame whose first flit enters ``ring_in``
four or more ``ring_clk`` cycles after ``ring_rst_n`` rises, after an idle cycle, is decoded. An earlier one may pass
undecoded.

Node 0 registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0, 1, 2
     - ``THRESHOLD0`` to ``THRESHOLD2``
     - read, write
     - ``0x4000``, ``0x8000``, ``0xC000``
     - Bucket thresholds ``T0`` to ``T2``, in units of 16 depth steps; they should not decrease
   * - 3
     - ``BATCH_SIZE``
     - read, write
     - ``0x03FF``
     - ``4:0`` width W - 1, ``9:5`` height H - 1, ``15:10`` reserved
   * - 4
     - ``TOP_STATUS``
     - read
     - 0
     - ``0`` busy: a write has not yet reached the core; ``15:1`` reserved
   * - 5
     - ``BATCHES``
     - read
     - 0
     - Batches read out since the core reset, modulo 2^16
   * - 6
     - ``UPDATES``
     - read
     - 0
     - Updates sent to the slices since the core reset, modulo 2^16
   * - 7
     - ``BINNING_CYCLES``
     - read
     - 0
     - Sum over passes of the core cycles from the pass's first update to its last, both counted, modulo 2^16

Slice node registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Meaning (all read only, 0 after the core reset, counts modulo 2^16)
   * - 0
     - ``ENTRIES``
     - Entries taken in the current pass (``10:0``), cleared when its readout ends
   * - 1
     - ``PASSES``
     - Passes of every batch, also those in which the slice owns no bin, the initial clear included
   * - 2
     - ``UPDATES``
     - Updates received
   * - 3
     - ``CULLED``
     - Updates culled
   * - 4
     - ``SKIPPED``
     - Entries walked in readout and left out by their fine depth; a bucket left out whole is not walked and not
       counted
   * - 5
     - ``READOUT_CYCLES``
     - Core cycles from the first bin-state read of each readout to its last word's transfer into the slice's lane 0
       skid register, both counted. With lane 0 never stalled, a readout counts one cycle for each header, entry
       walked and end-of-bin record, plus 2. A slice that owns no bin of the batch counts none.
   * - 6
     - ``WORDS``
     - Words sent on the slice's own stream, counted at the east edge of the slice

Counters are copied from the core into the ring domain continuously, so a read returns a value that is at most
20 ``ring_clk`` cycles old. ``TOP_STATUS`` is kept in the ring domain itself, and the configuration registers read back
what the ring last wrote.

Configuration
~~~~~~~~~~~~~

A write to a configuration register is held in the ring domain and passed to the core by a request and acknowledge;
``busy`` is set from the write's data flit until the core has taken it, and several writes that meet a transfer in
flight are passed together once it ends. With ``core_rst_n`` high, busy clears within 24 ``ring_clk`` cycles after
the last write's data flit enters ``ring_in``. Every transfer carries all four configuration registers as the ring holds
them, so after a ring reset alone the first write also sends the reset values of the other three. The core keeps the
values as pending. The configuration of a batch is the pending set held just before the rising edge at which the
batch's first primitive is accepted; a transfer that lands on that same edge applies to the next batch. After ``prim_last`` is accepted,
``prim_ready`` stays low until that batch's binning has started, so the next batch's configuration cannot be taken
before it.

To change the configuration, write the registers while no batch is open (before its first primitive), read
``TOP_STATUS`` until busy is 0, and only then send the first primitive. A write during a batch applies to the next
batch whose first primitive is accepted after the write has reached the core. A read that follows a write to the same
register on the ring returns the written value. Writes to the same register take effect in ring order.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Drops every primitive, batch and stream word in flight; the configuration returns to its reset values in the
       core; every slice clears all its bins (bound far, lists empty) in 128 cycles before the block takes part in a
       batch again. ``prim_ready`` and ``tile_valid`` fall with the reset, before the next rising edge.
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - Drops the flits on the ring and returns the configuration registers, as the ring reads them, to their reset
       values. The core keeps its pending and active configuration.

During its reset, a port neither offers nor accepts a transfer: ``prim_ready``, ``tile_valid`` and ``ring_out_valid``
are low and ``ring_in_valid`` is ignored. ``prim_ready``, ``tile_valid`` and ``ring_out_valid`` fall before the next
rising edge of their clock after the reset is asserted, because each is gated by a reset synchroniser beside its port.
After a core reset the first primitive is accepted once the slices have cleared their bins, at most 150 ``core_clk``
cycles after the release. After a core reset alone, write the configuration again. A transfer between the clocks that
a reset of either side cuts is repeated or dropped whole. A configuration write whose data flit enters ``ring_in``
fewer than 4 ``ring_clk`` cycles before ``core_rst_n`` falls alone, or while it is low, reaches the core after the
reset. One that busy has shown complete does not. In between, the core ends with either set, whole. At power-up both
resets are asserted together, with both clocks running. A counter read within 40 ``ring_clk`` cycles of the end of
either reset returns an undefined value, because the first copy from the core has not arrived yet.

Slice ports
-----------

``tiler_slice`` is placed four times in a row, west to east. Its ports face its neighbours: chain, resets, ring,
scan inputs and stream lanes in on the west and out on the east, status in on the east and out on the west, clocks,
``scan_enable`` and ``slice_id`` on the south.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1, 1
     - south
     - Clocks
   * - ``scan_enable``
     - in
     - 1
     - south
     - Scan shift
   * - ``slice_id``
     - in
     - 2
     - south
     - Slice number ``{sy, sx}``, tied at the top
   * - ``core_rst_in_n``, ``core_rst_out_n``
     - in, out
     - 1, 1
     - west, east
     - Synchronous core reset, one register in each slice
   * - ``ring_rst_in_n``, ``ring_rst_out_n``
     - in, out
     - 1, 1
     - west, east
     - Synchronous ring reset, one register in each slice
   * - ``chain_in``, ``chain_out``
     - in, out
     - 374, 374
     - west, east
     - Chain flit, two registers in each slice
   * - ``lane_in_valid``, ``lane_in_data``, ``lane_in_ready``
     - in, in, out
     - 3, 96, 3
     - west
     - Stream lanes 0 to 2 of the west neighbour
   * - ``lane_out_valid``, ``lane_out_data``, ``lane_out_ready``
     - out, out, in
     - 4, 128, 4
     - east
     - Lane 0 is this slice's stream; lanes 1 to 3 are the west neighbour's lanes 0 to 2
   * - ``status_in``
     - in
     - 3
     - east
     - Status lanes 0 to 2 of the east neighbour
   * - ``status_out``
     - out
     - 4
     - west
     - Lane 0 is this slice's status; lanes 1 to 3 are the east neighbour's lanes 0 to 2
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - west
     - Ring from the west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - east
     - Ring to the east
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - west, east
     - Scan chains

Each stream lane passes a slice through one skid register, at one word per cycle, and ``lane_in_ready`` comes from a
register. Each status lane passes a slice through two registers. At the top, ``u_slice3`` lane j is raster pipe
3 - j, so that ``tile_*`` bit k is slice k, and ``u_slice0`` status lane k is slice k.

Chain flit
----------

.. list-table::
   :header-rows: 1

   * - Field (``flit_t``, most significant first)
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - The flit is present
   * - ``config_flit``
     - 1
     - Configuration flit; the setup field carries the batch's configuration
   * - ``setup_write``
     - 1
     - The setup field is written into slot ``slot``
   * - ``slot``
     - 3
     - Setup slot used by the flit's updates
   * - ``window_x``, ``window_y``
     - 5, 5
     - Window origin
   * - ``mask``
     - 4
     - Bit s: slice s has an update in this window
   * - ``parity``
     - 1
     - Pass parity
   * - ``end_primitive``
     - 1
     - Last flit of a primitive
   * - ``end_pass``, ``end_batch``
     - 1, 1
     - The pass, or the pass and the batch, end after this flit
   * - ``setup``
     - 350
     - Setup, on a primitive's first flit of each pass; configuration on a configuration flit

A configuration flit holds ``T0`` to ``T2`` in setup bits ``15:0``, ``31:16`` and ``47:32``, W - 1 in ``52:48`` and
H - 1 in ``57:53``. Every batch begins with one, and its parity is that of the batch's first pass. The top sends
``end_pass`` and ``end_batch`` on a flit of their own, with an empty mask. After every end flit, the top sends nothing
more until all four status lanes show that pass's parity, so no flit reaches a slice during its readout and the next
batch's configuration flit never meets the last pass of the batch before it. A primitive cut by a pass end has its
setup sent again, in any free slot, on its first flit of the new pass. The chain never stalls, and every slice sees
the same flits in the same order, two cycles later than its west neighbour.

Status lane
-----------

A slice's status is the parity of the last pass that it has read out. It is 1 during the core reset and becomes 0 when
the initial clear ends, which counts as pass 0. The first pass of the first batch has parity 1, and parities
alternate from then on across passes and batches.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Updates of one bin in consecutive cycles
     - Handled in flit order; the second sees the first's list head and bound
   * - A setup slot reused for a new primitive
     - The top writes a slot again only with a flit sent at least ``SLOT_HOLD_CYCLES`` (3) cycles after the last flit of
       the primitive that used it, which covers the slice's last read of the slot; an assertion in the slice checks it
   * - Ring read and write to one register
     - Ring order: a read after the write returns the written value
   * - Configuration written during a batch
     - Applies to the next batch whose first primitive is accepted after the write reaches the core
   * - A write while ``busy`` is set
     - Kept; the last value of each register reaches the core
   * - ``core_rst_n`` during a primitive transfer
     - ``prim_ready`` falls with the reset, so the transfer does not happen
