Jimma-Tiler specification
=========================

Jimma-Tiler sorts the opaque primitives of a batch into per-bin lists, ordered coarsely by depth, and streams each
bin's list to one of four raster pipes. Bins are 64 x 64 pixels and a batch covers up to 32 x 32 of them. The bins are
interleaved 2 x 2 over four identical slices, so every slice owns up to 256 bins and every 2 x 2 window of bins holds
one bin of each slice. The top buffers primitives, walks each one over its bin bounds one window per cycle, and sends
the setup with each window's touch mask down a chain that passes through the slices. Each slice culls or appends its
bin's update, and at the end of a pass reads its bins out front to back.

Ports, words, registers and the exact arithmetic are given in the interface document (Jimma-Tiler interface). This
document explains how the block does it and derives its sizes and margins. Figures marked as estimates are replaced by
measured ones from the runs named in runs/.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``jimma_tiler``
   * - Slice partition, hardened once and placed four times
     - ``tiler_slice``, instances ``u_slice0`` to ``u_slice3`` from west to east
   * - Core clock
     - ``core_clk``, 1066.67 ps (937.5 MHz) in ``func``, 10 ns in ``shift``
   * - Register-ring clock
     - ``ring_clk``, 10 ns in both modes, asynchronous to ``core_clk``
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, asynchronous assertion, active low
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_enable`` at 1)
   * - Sizing parameter
     - ``SETUP_SLOTS`` in ``tiler_pkg``, 5 (3 to 5 allowed)

Operation
---------

Top
~~~

1. Input register. A primitive is taken when ``prim_valid`` and ``prim_ready`` are high. ``prim_ready`` comes from a
   register and drops while the buffer has fewer free entries than the transfers that can still arrive. It is also
   ANDed with the output of the core reset synchroniser, which is cleared asynchronously, so it falls as soon as
   ``core_rst_n`` does and no transfer is taken at the first edge of a reset. The input register takes the port's
   data at every edge where ``prim_ready`` is high, since it then holds nothing that is still needed.
2. Primitive buffer. 256 entries of 384 bits in three ``fakeram_256x128`` macros. The macros are single port, so each
   cycle is either a write or a read, and a bypass register lets a primitive pass when the buffer is empty and the
   walker is idle. The sustained rate is one primitive every two cycles. Behind the fetch register, two prepare
   registers evaluate the edge functions at the four bins of the primitive's first window (a carry-save tree, then
   the adders that resolve it), so the walker loads a new primitive's values straight from a register. The second
   prepare register is refilled only when it is empty. That costs no rate, because the walker spends at least two
   cycles on every primitive when the buffer is the limit. A read is scheduled only while fewer than three
   primitives are in the read data, the fetch register and the prepare registers.
3. Bin walker. The walker steps over 2 x 2 windows of bins starting at the primitive's minimum bin, row by row, one
   window per cycle. Starting at the primitive's own corner rather than at an even bin matters: a primitive over bins
   x = 1 to 4 and y = 1 to 2 takes two windows, where even-aligned windows would take six. The three edge functions
   are stepped incrementally, and each of the four bins is tested at its trivial-reject corner. The touch mask is
   then limited to the primitive's bin bounds and to the batch, because a window at an odd bound holds bins outside
   them that can still pass the edge tests. The walker decides its own step. A window that touches a bin waits while
   one of the touched slices has used its 1,024 updates of the pass or while no setup slot is ready, and the flit
   control gives both from its registers.
4. Chain flit register. One flit per cycle carries the window, its touch mask, the slot number, the pass parity and
   the end marks. The setup rides on the primitive's first flit of each pass and is written into a setup slot in every
   slice. Every batch begins with a configuration flit that carries the thresholds and the batch size, so all four
   slices switch configuration on the same flit.
5. Slot tracking. The chain never stalls and keeps flit order, so all slices see the same flit sequence at a fixed
   offset. A slot can be written again by a flit sent three cycles after the last flit of the primitive that used it,
   because the coverage unit reads the slot in the three cycles after the flit arrives, whatever the chain latency.
6. Pass control. The top counts the updates that it sends to each slice in the pass. Before a window that would take
   any slice past 1,024 updates it sends an end-of-pass flit, waits until every slice reports that pass read out, and
   resends that window in a new pass, with the primitive's setup in any free slot. After ``prim_last`` it sends
   end-of-pass and end-of-batch on one flit, also when the last primitive touched nothing. After every end flit the
   top sends nothing until every slice has reported that pass read out, so the next batch's configuration flit never
   reaches a slice that is still reading out the batch before it.
7. East column. The four streams leave through skid registers, and the ring through a register. The column has its
   own reset synchronisers, fed from the reset pins along the south corridor, so that ``tile_valid`` and
   ``ring_out_valid`` fall with their resets. The resets that pass through the slices arrive up to five cycles later.

Slice
~~~~~

1. Chain. The flit is registered at the west edge and again at the east edge, so each slice adds two cycles. The
   resets, the ring and the scan chains take the same west-to-east path.
2. Setup slots. ``SETUP_SLOTS`` x 350 flops, each slot behind its own clock gate and written by the flit that carries
   the setup.
3. Coverage unit, three stages. It reads the edge functions from the slot in its first stage, the depth plane in the
   second and the depth range and index in the third, so the setup is never copied down the pipeline. It finds full
   coverage and the conservative depth range of the slice's bin in the window, and picks the bucket.
4. Append pipeline. It reads the bin word, culls an update whose near depth lies behind the bound, takes the next
   entry, prepends it to its bucket's list and, for a covering update, lowers the bound to the update's far depth.
   An update of the same bin in the next cycle gets the new word by forwarding, because the SRAM read of that update
   sees the old word. The loop of bound compare, bucket select, head and bound merge and forwarding select closes in
   one cycle.
5. Bin state. 256 words of 64 bits in two ``fakeregfile_128x64`` macros (1R1W): four 10-bit list heads, four
   bucket-empty flags and the 20-bit bound.
6. Entries. 1,024 words of 32 bits (index 16, next pointer 10, fine depth 6) in four ``fakeram7_256x32``. Entry p is
   in bank ``p[1:0]`` at address ``p[9:2]``, so consecutive allocations rotate over the banks. The last entry of a list
   points to itself, which marks the tail without a spare pointer code.
7. Readout walker. After end-of-pass it reads every bin of the batch that the slice owns, sends a header, each bucket
   front to back and an end-of-bin record, and writes the bin's cleared word back. The pointer chase from the bank's
   read data through the bank mux and the select to the next address closes in one cycle, and the next bin's word is
   read ahead so that bins follow without a gap. A chase stops after as many entries as the pass took, so a corrupted
   list cannot hang the walker.
8. Initial clear. After the core reset each slice clears its 256 bin words through both write ports in 128 cycles and
   reports this as pass 0 done. SRAM enables are held off while ``scan_enable`` is high, and the reset after a scan
   test clears the bin state again.
9. Lanes. A slice sends its stream as lane 0 on its east edge and passes lanes 0 to 2 of its west neighbour on as
   lanes 1 to 3, each through a skid register. Status travels west the same way, as the parity of the last pass read
   out, two registers per slice.

Passes
------

The slice has 1,024 entries, and a batch can carry more updates than that for one slice. The pass is then cut: the
slices read out what they hold, and binning continues in a new pass of the same batch. The bound carries over, so
primitives behind an earlier pass's occluders are still culled, and it returns to far only at the end of the batch.

The cut is decided by the top from its own count of updates for each slice, culled or not. The slice never runs out of
entries, so no reserve or low-entries flag is needed, and the cut depends only on the primitives and the batch size.
That keeps every word of every stream predictable by the reference model. The cost is that a pass can end with some
entries unused when many updates are culled.

Each bin's header carries a first bit (first pass of the batch) and a last bit (the pass that ends the batch). A raster
pipe keeps its tile from the header with first set until the end-of-bin record of the part with last set, so a bin
sent in several parts is resolved once.

Configuration
-------------

The thresholds and the batch size live in node 0 of the register ring, on the ring clock. A write is held there and
passed to the core by a four-phase request and acknowledge, with a busy bit that the ring can read. The core keeps the
values as pending and latches them into the batch when the batch's first primitive is accepted. After ``prim_last``,
``prim_ready`` stays low until that batch's configuration flit has been sent, so a batch waiting in the buffer can
never take a configuration written for the batch behind it.

Status values of every node are copied into the ring domain by a free-running request and acknowledge loop, so a ring
read never waits for the core.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Appends per cycle
     - 3.9
     - The walker sends one window per cycle, and each window holds one bin of each slice. The buffer gives one
       primitive every two cycles, so primitives of two windows or more keep the walker busy.
   * - Slots
     - 3
     - A primitive of n windows holds its slot for n + 3 cycles and primitives arrive every 2 cycles at most, so two
       windows need ceil(5 / 2) = 3 slots. The design has 5, the most that the requirements accept, to keep more setups
       in flight where one slice's bins hold far more updates than the others'. The workload keeps the same append
       rate at 3, 4 and 5 slots, so the last two are margin for loads that it does not contain.
   * - Readout words per cycle
     - 0.95
     - The walker handles one header, entry, skipped entry or end-of-bin record per cycle, and reads the next bin ahead.

Both figures are rates within their phase, as the workload measures them: appends over the binning cycles of each
pass, and readout work over the readout cycles. Binning and readout of one pass do not overlap, because the entry
banks are written only in binning and read only in readout. A full pass over 32 x 32 bins with 1,024 updates per
slice takes about 1,050 cycles of binning and about 1,600 of readout, so the rate over the whole pass is about 1.5
updates per cycle. Small primitives also lower the append rate: a primitive of one bin takes a window to itself.
Skipped entries cost a cycle each without sending a word.

Clocks, resets and crossings
----------------------------

The top synchronises each reset once and sends it down the chain as a synchronous reset, one register per slice. A
slice thus leaves reset no later than the first flit that can reach it (two registers per slice). Only control state
is reset.

The minimum reset lengths follow from the longest path that a reset must clear:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - ``core_rst_n``
     - 16 cycles
     - The assertion is asynchronous at the top and reaches ``u_slice3`` through 4 chain registers, and its "not done"
       status then needs 8 status registers to reach the top: 12 cycles. The top's own release comes 2 synchroniser
       cycles after the pin's, so a length of 10 already keeps stale pass-done reports away; 16 leaves margin.
   * - ``ring_rst_n``
     - 16 cycles
     - 2 synchroniser stages and 4 chain registers reach every node; 16 also covers a request and acknowledge
       round trip of the core-to-ring mirrors (two synchronisers each way).

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Bound
   * - ``core_rst_n``, ``ring_rst_n``
     - reset synchroniser
     - set_max_delay
   * - Configuration, ring to core
     - held data, loaded under a synchronised request
     - 1.0 ns max delay, no hold check
   * - Status mirrors, core to ring
     - held data, loaded under a synchronised request
     - 1.0 ns max delay, no hold check

Scan chains 0 to 15 are on ``core_clk`` and chain 16 on ``ring_clk``, so no chain mixes clocks and no lockup latch is
needed.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned (synthesised cells)
     - Synthesised
     - Routed
     - Run
   * - ``tiler_slice``
     - about 24,000
     - 20,701
     - 25,218
     - S7
   * - ``jimma_tiler``
     - about 30,000
     - 29,771
     - 32,193
     - T10
   * - Block, four slices and the top
     - about 130,000 placed
     -
     - 133,065
     - S7, T10

Cell counts are standard cells without taps, fill and decap, at five setup slots. Before the RTL we estimated 24,000
cells for the slice and 11,000 for the top, 107,000 placed cells for the block. The slice came out under its
estimate and the top nearly three times over it. The top's excess is in the bin walker and the prepare stage. They
hold the three edge functions of each of the four bins of a window in registers, together with every candidate next
value, so that the walker's step decision drives only a final select and the walker meets the clock (Top placement,
runs T3 to T6). That is function, so we corrected the planned size of the top to about 30,000 synthesised cells and
that of the block to about 130,000 placed cells. No logic was added or removed at either level to approach the first
estimates.

The targets script compares each level's synthesised cell count with its planned size and fails when the count is
more than 20% off in either direction. It counts the synthesised netlist rather than the routed one, because routing
adds the clock tree and the hold and repair buffers, which follow the flow's settings rather than the function (the
slice grows by 22% from synthesis to routing and the top by 8%). The planned sizes are estimates made before the RTL,
hence the wide band. A level outside it has changed its function or the way it is built, and the planned size is
then corrected with its reason, as it was for the top. Note that the slice is 14% under its planned size (run S7).

Floorplan
---------

The die is a 5:1 strip between shader clusters, with no signal pins on its north and south edges. From west to east it
holds the top's west region, the four slices with channels between them and the top's east register column. A 5 um
corridor along the south edge carries the top's clock spines and ``scan_enable``, because the slices own M1 to M6 and
the top's M7 runs north and south only. Each clock runs unloaded from its west pin to mid-strip and branches east and
west there, so the west input registers and the east output registers sit on branches of equal length at every
corner. Below the slices the corridor takes only the clock trunks, their feeds and the buffers of the few nets that
run along it, such as the raw resets of the east column. Top logic placed there could leave it only along the
corridor, so placement keeps it out.

The west region holds the input registers at the die edge and the three buffer macros as 84 um columns, the first
facing the input registers and the other two facing each other across a channel that holds the walker. The flit
register faces ``u_slice0``.

In the slice, the setup slots and the coverage unit fill the western third. The two bin-state macros stand on the north
edge facing each other across the append pipeline, and the four entry banks stand on the south edge in two facing
pairs with the readout walker above them and the lane registers on the east edge. Macros abut the slice's edge, so
no short row is left beside them. The output mux beside the entry banks is given placement room for a later change
of the end-of-bin record.

Every output port's register is placed in the row of its pin, at the edge, before global placement, and each lane's
skid register beside the lane's output register. They are free to be sized and legalised after it. Left to the
placer, half of the east chain register sat up to 90 um west of its pins in run S7, where an x1 flop drove the width
of the slice and broke the slew limit once routed, and lane 3's skid mux sat at the west edge, so its select from
the east edge crossed the slice twice (run S8). The long wires now run between the two chain registers and from a
lane's input pins to its skid stage, where repair buffers them. The slice routes M1 to M6 and has its supply pins on M6; the top routes to M7 and straps
the slices' M6 pins from M7.

Outline and utilisation
~~~~~~~~~~~~~~~~~~~~~~~

Utilisation is the standard-cell area, with taps, buffers and the clock tree but without fill and decap, over the core
area less the macros. The slice's target is 52% on the routed design.

We derived the limits at RTL freeze from the routed slice of run S7, which held 3,773 um2 of standard cells by that
definition. At 52% those cells need 7,256 um2 of core beside the 1,966 um2 of the six macros, 9,222 um2 in all, and
with a free row above and below the rows the slice comes to at most 9,300 um2. Four such slices with the top's west
region, east column, channels and corridor come to at most 56,000 um2. Both limits are goals on the sign-off figure
``die_area_um2``.

The built outline comes from the routed slice of release 1.1 (run S10), which holds 3,761 um2 of cells. At 52% they
need 7,233 um2 of rows beside the macros, 9,199 um2 of core. The slice has 359 rows of 0.27 um (96.93 um) and 220
placement sites of 0.432 um (95.04 um), which give 9,212 um2 of core, or 51.9% for those cells, and with the free rows
it is 95.04 x 97.47 um. The top places the four slices between its west region (128.7 um wide) and its east column
(10.8 um), with three channels of 5.6 um, and adds 6.48 um of corridor below them and a row above. That makes a strip of
536.5 x 104.2 um. The slice is a little taller than wide because the strip takes its height: a square slice of
96.3 um gives the same utilisation and a strip of 5.25:1, against 5.15:1 here. The requirements give the strip as 5:1
to one figure, so the targets script accepts any ratio that rounds to 5.

.. list-table::
   :header-rows: 1

   * - Level
     - Goal (um2)
     - Built outline (um)
     - Built area (um2)
   * - ``tiler_slice``
     - 9,300
     - 95.04 x 97.47
     - 9,263
   * - ``jimma_tiler``
     - 56,000
     - 536.544 x 104.22
     - 55,919

Release 1.1 built the slice at 94.608 x 95.31 um from the first synthesis's cell area, and it routed at 53.7%, which
left the second revision 0.3 points below the band's upper edge.

The routed slice must lie within 2 points of 52%. Only the routed database is held to this band, because most of the
clock tree and hold buffers come after placement. On run S7's databases the targets script reads 47.7% after
placement, 53.7% after the clock tree and its hold repair (2,194 hold buffers), and 53.9% after global routing
(120 more hold buffers) and in the final database. Routing itself therefore moves the figure by 0.2 points, and the
routed runs S6 and S7, which had different hold and slew margins, ended 0.1 points apart (53.8% and 53.9%). Two
points are about 140 um2, or some 950 cells of the slice's average size, which is well above that spread. A larger
change means that the outline or the repair settings no longer fit this derivation, and the derivation is redone.

Budgets
-------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with a 5% derate on cells and nets, 10% on the SRAMs,
whose views are typical only, and 32 ps setup and 8 ps hold uncertainty. The one-cycle loops start at an SRAM's
clock-to-output (218 ps, 240 ps derated). The pointer chase also ends at an SRAM address pin, whose setup is 50 ps,
which leaves 1066.7 - 240 - 50 - 32 = 745 ps for logic and wire before clock skew. The SRAM inputs also need 50 ps of
hold, about 58 ps with uncertainty, so each slice expects a few hundred hold buffers at its macro pins, and the
utilisation target has room for them.

Port budgets count from the mean clock arrival at the level's registers: 480 ps on ``prim_*``, 535 ps on ``tile_*``,
4.0 ns on the ring ports and on every port in ``shift``. In ``func`` the scan ports take the budget of the west edge,
where both ``scan_in`` and ``scan_out`` lie, and ``scan_enable`` is held at 0. In ``shift`` it is a tester input like
the others, so its tree is timed for setup and hold at every scan-enable pin, clock-gate test enable and SRAM enable. Static IR drop is shared as 1.0% in each slice and 2.0% at
the top, counting 1.5 mW for each ``fakeram7_256x32``, 2.5 mW for each ``fakeregfile_128x64`` and 4 mW for each
``fakeram_256x128`` (estimates). SLVT cells stay at or below 28% of the cells at each level.

Every top net that drives a slice input must reach the pin within 120 ps at SS. The slice's timing views give each
input one setup and one hold value, written with a BUFx4 driving the pin, so a slower edge makes the slice's first
cell slower than the views say, and the top's sign-off cannot see it. The top's repair step puts a chain of repeaters
on each slower net, the last one beside the pin (runs T16 and T17).

The top's clock tree must bring its port registers and each slice's mean flop arrival within 30 ps of their common
mean at SS and at FF, as flat timing over both levels measures it, so that the port budgets, which count from the
top's registers, hold at the slices' flops too. The tree stage balances the branches and the slice feeds with pad
buffers on placement estimates. On the routed database the repair stage chooses the pad counts again from the
extracted arrivals and resizes the tree buffers above the port registers at either end of the window (run T18),
aiming at 25 ps, so that 5 ps of the bound are left for the second detailed route. The input registers at the die
edge have a branch of their own, which runs back from mid-strip along the corridor and reaches them without crossing
the first buffer macro, and the ring input registers start next to their pins.

The second detailed route routes the clock nets again and can move two branches apart by more than the repair
stage's 10 ps hold margin. The top's final stage therefore times hold on the final extraction and gives the
launching flop of each path under 5 ps at FF its RVT twin, which has the same outline and pins and keeps every wire,
where the flop's setup through its outputs keeps 15 ps at SS (runs T24 and GT8).

Second revision
---------------

The second revision puts each bin's bound into its end-of-bin record, with a flag that marks a record carrying one
(Jimma-Tiler interface, Stream words). A raster pipe can then preset its coarse depth test for the tile and reject
fragments behind a primitive that covers the whole bin before it shades them. The raster pipes take the bound into
use only once that revision is approved, so the base revision keeps bits 20 to 0 of the record at zero, and the flag
tells a pipe which revision it is reading.

The readout walker already reads the bound with the bin word ahead of the header, and uses its top six bits to leave
out entries. By the time the end-of-bin record is sent the ahead register holds the next bin, so the walker keeps the
bound from the header on in a final-bound register. Its top six bits are the existing register of the skip compare,
and 14 new flops hold the other bits, loaded when the header is accepted. The flag is a constant and needs no flop.
Apart from those flops, only the word mux for bits 20 to 0 changes. It sits beside the entry banks, where the floorplan
left room for it.

The change is made as an ECO on the routed base slice, so the base revision can still be rebuilt as it is. The
macros, the slice's pins, the top and the clock tree stay frozen, and at most 250 existing cells of each slice move.
The new flops are scan flops like the rest. They take their clock from existing leaves of the ``core_clk`` tree and
join existing ``core_clk`` scan chains, so no clock buffer, clock gate or scan port is added.

Speed grade 1066.7 MHz
----------------------

A phone that pairs the GPU with LPDDR5X-8533 runs the front-end clock, which is locked to the memory's command
clock, at 1066.7 MHz (937.5 ps). The speed grade builds the base revision's RTL again for that clock, from synthesis
to GDS at both levels, as ``tiler_slice_1067`` and ``jimma_tiler_1067``. The bench, the model, the pins, the macro
placement, the power grid and the clock structure are the base grade's, and the ECO is not part of the grade. The
throughput bounds per cycle stay (3.9 appends, 0.95 readout words), so the block does 13.8% more work per second.

Each grade keeps its period and budgets in one file, ``constraints/budgets_base.tcl`` and
``constraints/budgets_1067.tcl``. Both levels' constraints, the top's repair step and the flat-timing script read the
file that the flow or sign-off names in ``GRADE_BUDGETS``, so no number below is written twice. The grade's flow
settings sit in ``flow/tiler_slice_1067``, ``flow/jimma_tiler_1067`` and ``flow/scripts/grade_1067.mk``, which the
base grade never reads, and ``make signoff-1067`` builds it in ``build/flow_1067``.

Uncertainty, derates and corners are the base grade's. The budgets are derived as for the base grade:

===================================================  ===========  ===========
Budget                                               937.5 MHz    1066.7 MHz
===================================================  ===========  ===========
``core_clk`` period in ``func``                      1066.67 ps   937.5 ps
``prim_*`` (45% of the period)                       480 ps       422 ps
``tile_*`` (50% of the period)                       535 ps       470 ps
Slice port share S                                   480 ps       417 ps
Slice port delay, the other side's part T - U - S    554.7 ps     488.5 ps
Ring ports, and every port in ``shift``              4.0 ns       4.0 ns
Crossing words, synchroniser inputs, resets          1.0 ns       0.9 ns
Port register skew, sign-off's bar (5% of T)         53.3 ps      46.9 ps
Port register skew, the top's repair aim             45 ps        41.9 ps
Logic and wire in a one-cycle SRAM loop              745 ps       615.5 ps
``fakeram7_256x32``, ``fakeregfile_128x64``,         1.5, 2.5,    1.71, 2.84,
``fakeram_256x128`` power (estimates)                4 mW         4.55 mW
===================================================  ===========  ===========

The slice share comes from a path between two neighbouring slices. Each block may hold its clock 30 ps off the common
mean (W), so two neighbours can be 60 ps apart, and the channel costs under 10 ps. Then 2 S + channel + 2 W must stay
within T - U = 905.5 ps, and S = 417 ps gives 904 ps. At the base grade the same sum was 1034.7 ps of 1066.7 ps.

Every ``set_max_delay`` must stay below one core period. A crossing word is loaded at least one period after the
synchronised request, so a word that took 0.95 ns could still be changing when it is loaded at 937.5 ps. The grade
bounds every crossing word, synchroniser input, reset pin and ``slice_id`` at 0.9 ns, and the flat-timing script does
the same for the slices' exceptions.

The SRAM's clock-to-output does not scale with the clock, so the one-cycle loops that start at an SRAM (the readout's
pointer chase, the bin-state read) lose the whole 129 ps: 937.5 - 240 - 50 - 32 = 615.5 ps are left for logic and wire.
SLVT cells may make up to 28% of each level's cells, the standby-leakage limit. They are barred in synthesis and in
every repair except setup repair, which may use them on the slow corner's failing paths only. A threshold swap keeps
the footprint, so it costs no area. The targets script counts the share at each level, and leakage at TT and SS is
recorded beside the base grade's.

The core scan inputs in ``func`` take the shift budget, because ``scan_enable`` is held at 0 there and no register
captures a scan input. A functional budget would hold the 187 um top wire from ``scan_in`` to ``u_slice0``, with its
hold buffers, to 422 ps for a port that carries nothing. Their setup check moves by a multicycle path of 11 cycles,
the first edge after the 10 ns that shift timing uses, and the hold check stays at the launch edge. The proof is
sign-off's equivalence check, which runs with ``scan_enable`` held at 0 and shows that the netlists match the RTL,
in which ``scan_in`` reaches no register. The chains end on top registers in the west region, so ``scan_out`` keeps
the west edge's 422 ps. ``scan_enable`` takes the shift budget too, since it is constant in ``func``.

The utilisation band (52% +/- 2 points on the routed slice) and the outline goals (9,300 um2 for the slice, 56,000 um2
for the top, 5:1) are the base grade's. Threshold swaps add no area, so the base outline holds the grade unless
upsizing and buffering add more than about 4% of the slice's cell area. The outline is then derived again from the
grade's own routed cell area, inside the goals.

Spare cells and the metal-only ECO
----------------------------------

The 1066.7 MHz grade carries spare cells at both levels, so that a fix after its tape-out needs new metal masks only.
The base grade has none. A fix there needs every mask again.

Spares stand in clusters. Each cluster holds the functions that a small fix needs, at their smallest drives, with
every input tied low by the cluster's own ``TIELOx1`` and every output open:

==============================  =====================  ==========  =========================================
Function                        Cell                   In cluster  Taken from the base ECO's change
==============================  =====================  ==========  =========================================
Scan flop                       ``SDFHx1_ASAP7_75t_L``  2           14 new flops
NAND2, NOR2                     ``NAND2xp33``,          2 each      35 two-input gates (NAND2, NOR2, AND2)
                                ``NOR2xp33``
Inverter                        ``INVxp33``             2           19 inverters
AOI22, OAI22                    ``AOI22xp33``,          1 each      140 AND-OR gates of up to five inputs
                                ``OAI22xp33``                       (AO21, OA211, OAI21, OR3 and others)
XOR2                            ``XOR2xp5``             1           none
Buffer                          ``BUFx4``               1           48 buffers, 41 of them isolating reused
                                                                    nets
==============================  =====================  ==========  =========================================

The right-hand column counts the cells that the base revision's ECO added (ECO 9, 265 cells) by function. That ECO
copied the changed cones from a new synthesis, so its gates are those that ABC chose. On spares the same logic is
rebuilt from the gates at hand: an AND-OR gate of four inputs is an AOI22 or an OAI22 with an inverter, a wider one a
pair of them, and a two-input gate a NAND2 or a NOR2 with the polarity that the nets around it offer. The flops come
in pairs because a change that needs flops usually needs several (the ECO's register is 14 bits). The buffer drives
a reused net's new branch, so that the old paths see one more pin and not the branch's wire. The XOR2 serves a
compare or a parity, which would otherwise cost four NAND2. A cluster is 5.56 um of row in two rows, 1.50 um2.

The flops are the design's own scan flop. Their D inputs are tied low, their clocks join ``core_clk`` before the
clock tree is built, so the tree builder makes them sinks of the nearest leaf of the register tree, and their scan
enables join ``scan_enable``. The chain stitcher takes them with every other flop, by place. A fix that uses a spare
flop therefore adds no clock sink and no chain link, and scan shift passes before and after it. The flops are left
free of ``dont_touch``, which would stop the tree builder. Every other spare and each tie net is ``dont_touch``, so
that repair leaves them alone. Spare instances are named ``spare_<cluster>_<function>_<n>``, their tie nets
``spare_<cluster>_tie``.

Clusters stand on a grid of 12 um, cluster centres at 6 um + 12 um x k from the core's corner in each direction, so
any point of the rows where the grid is whole lies within 8.5 um in a straight line and 12 um of route of a centre.
The grid is not whole in the port strips and beside the macros: on the slice 77 to 80% of the logic lies within 12 um
of route of each spare function, 99% within 31 um, and the farthest cells, 36 um away, stand in the east port strip
(targets script, run GS9). Twelve microns of M2 and
M3 are 0.39 kohm and 2.1 fF. At SS such a wire adds 42 ps behind a spare xp33 gate (32 ps to its own delay and
10 ps to the next stage's, from its slower edge) and 4 ps behind the spare BUFx4, so a spare gate that must drive
further than that takes the buffer. Where a grid point falls in a macro's 2 um halo, the cluster takes the nearest free place within 6 um. A point
inside a macro or in the slice's strips of port registers along its west and east edges gets no cluster, nor, at the
top, a point inside the slices, their channels and the clock corridor below them. The top's east column is narrow
and its strip of port registers covers its grid points, so those move west out of the strip.

The raster team's pending request changes the end-of-bin record, which the readout walker builds and lane 0's skid
register (the word register) takes. The walker's region gets clusters at half pitch (6 um): the box of the middle 80%
of its cells after global placement, grown by 3 um. The word register's 64 flops stand in the east port rows. Each
bit's pair of flops that takes the record, one in the output register and one in the skid register, takes one
cluster's two NOR2, XOR2, OAI22 and inverters, all on D paths, so the 21 pairs need 21 clusters close to the
register. Its region therefore has quarter pitch (3 um): the register's box grown by 10 um across and 7 um up and
down, less the strip, which holds three columns of seven clusters. With half pitch up to 20 um around the register
instead, the low bits took clusters 35 to 42 um away, and their wires cost the output flop for bit 0 203 ps of its
148 ps of slack (run GE6). Quarter pitch together with that half-pitch ring took the slice's utilisation to 54.2%,
over its band (run GS8).

The placement stage creates and fixes the clusters after global placement and before the chains are stitched, at
both levels (``flow/scripts/spare_cells.tcl``, called from each level's ``place_spares.tcl``), so that detailed
placement, the trees and repair work around them, and the utilisation includes them.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Area
     - Utilisation with spares, without
   * - ``tiler_slice_1067`` (run GS9)
     - 60
     - 780
     - 90.1 um2
     - 53.9%, 52.7%
   * - ``jimma_tiler_1067`` (run GT5)
     - 80
     - 1,040
     - 120.1 um2
     - 34.1%, 33.3% (no band at the top)

Sign-off takes the spares with no listing. The structure check finds no unread input, undriven net or constant
output in them, since their outputs are open and their tie cells drive only their inputs. The equivalence and RTL
checks compare register by register with ``scan_enable`` at 0. The spare flops then hold 0 and drive nothing but the
next flop's scan input, so they take part in no output or register's next state (run GS4, placed database: structure,
equiv and rtl pass with 4,100 and 4,160 registers compared).

A metal-only change cannot resize, and routing the slice again moved untouched coverage paths by 3.8 to 9.6 ps in the
base's ECOs. The grade's slice therefore repairs setup 20 ps beyond the constraints after the clock tree and 25 ps
on the routed database, where the grade without spares used 0 and 10 ps, so that it signs off with at least 15 ps.
SLVT is swapped in first by setup repair, since a threshold swap costs no area. Run GS9 signed off at +25.2 ps with
SLVT on 182 cells (0.7%).

The grade's second revision, ``tiler_slice_1067_eco`` and ``jimma_tiler_1067_eco``, makes the ECO of the second
revision (above) in the grade's metal only. ``eco/grade_1067/metal_only.tcl`` states the RTL difference as spare
gates and the pins that they join, and takes for each gate the nearest free spare of its function to the pins that
it serves. Nothing is added, removed, resized or moved at either level, and the top does not change at all.

* ``skip_bound`` already holds the bound's top six bits. It is on the one-cycle pointer chase, so each of its flops
  drives a spare BUFx4 beside it, which carries the bit to the word register, and the chase's nets gain only the
  buffer's pin. These buffers are taken first, while the walker's nearest are free.
* ``header_accept`` is rebuilt beside the walker from the header phase flop, ``ahead_valid`` and the copy of lane 0's
  ``in_ready`` that already reaches the walker (a NOR2, a NAND2 and an inverter, with an inverter more where that copy
  has the wrong polarity), in both polarities, each driven by a spare BUFx4. The phase register is one-hot in the
  netlist, and the script finds the flops of the header and entry phases from the D inputs of the word register's
  bits 31 and 30, which carry the inverse of each.
* The bound's low 14 bits take 14 spare flops beside ``ahead_bound``. Each loads through an AOI22 that selects
  between the inverted outputs of ``ahead_bound`` and of the flop itself, which gives the true value.
* The record's offer (neither header nor entry phase) is decoded by a NAND2 beside the phase flops, which are on the
  pointer chase too, and a spare BUFx4 drives it to the word register. There it is combined with the skid register's
  load (``in_ready``) and with the output register's (free output, empty skid), and each of the two results drives
  its 21 flops through a spare BUFx4.
* Each of the 42 word register flops that take bits 20 to 0 gets D | (load & value), with the flag's value 1. The old
  D net stays as it is and feeds the new gate. The output register's load waits for ``lane_out_ready``, which arrives
  488.5 ps into the cycle, so its 21 flops take the term through one NOR2 that reads a copy of the base's own hold
  net (output not free) and an XOR2 on D. While such a flop loads the record, D is 0 in every state that the walker
  reaches, so the XOR serves as the OR there. They take the nearest spares first, from bit 20. The skid register's
  flops, which have more slack, take for each flop the form whose spares lie nearest in sum: an inverter and an
  OAI22, an AOI22 and an inverter, or two NOR2 and an inverter. An inverter may also be a NAND2 with both inputs on
  its net.

The script checks every new net against the function that the change asks for, over 2,048 random patterns of the
registers and ports, and stops on any difference. For the word register it compares only the patterns in which the
phase register is one-hot, since the base netlist's record bits are zero only there.

Before the change, the output flops for bits 20 to 0 had 62 to 107 ps of setup slack, less than a spare XOR2 and its
wire cost. The grade's routed repair therefore treats lane 0's 42 word register flops for those bits as if their
clock came 100 ps early, a reserve that sign-off does not see and that the change spends.
