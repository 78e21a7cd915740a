Top clock tree and routing
==========================

Run T7 continues the top placed on the routed slice's views (Top placement) through the own clock-tree stage into
global routing.

Clock tree
----------

Each clock runs as a BUFx12 trunk along its corridor track to mid-strip, where west and east branch nets feed the
stock builder's leaves and one feed chain goes to each slice's clock pin. The groups of registers (west, east) and
the slices, each counted with its own insertion delay from its view, were padded to within 12 ps of the latest
group at SS::

    core_clk west     1 pads  WC 603.0 (+11.8)  BC 382.4 (+10.5)
    core_clk east     5 pads  WC 587.2 (-3.9)   BC 369.2 (-2.6)
    core_clk u_slice0 1 pads  WC 589.4 (-1.7)   BC 363.5 (-8.4)
    core_clk u_slice3 0 pads  WC 591.1 (+0.0)   BC 371.9 (+0.0)

After the tree and repair (305 hold buffers), setup at SS read -27.7 ps (TNS -863 ps, mostly at the
``batch_config`` register, whose enable waits for ``prim_valid``), hold +21.4 ps at SS and +4.7 ps at FF. The mean
register insertion of ``core_clk`` is 599.9 ps at SS.

Global routing
--------------

Global routing stopped with congestion::

    M2              369959        214496           57.98%            10 /  5 / 49320
    M3              471667        257611           54.62%             3 / 12 / 20833
    Total          2181259        782850           35.89%            39 / 25 / 78613
    [ERROR GRT-0116] Global routing finished with congestion.

Almost all of the overflow lay in gcells of no capacity under ``u_slice0`` and ``u_slice3``. The placer had put
some of the top's own cells (the top counters and logic of the east column) into the corridor under the slices,
and their nets could leave it only by crossing a slice below M7. A first fix put a soft blockage over the corridor
between the west region and the east column, to keep global placement out and still admit the trunk and repair
buffers. With the blockage in place, global placement stopped after 20 seconds::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
    and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

A second trial with the placer's largest step coefficient lowered from 1.05 to 1.02 diverged too (GPL-0305, an
infinite step length). T7's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Other figures
   * - placed
     - +2.5
     - (before the tree)
     - 34,093 cells, 32.6% utilisation
   * - clock tree
     - -27.7 (TNS -863)
     - +21.4 at SS, +4.7 at FF
     - 599.9 ps mean insertion of ``core_clk`` at SS; 305 hold buffers
   * - global route
     - failed
     -
     - 78,613 overflow, under the slices

Corridor kept free (run T8)
---------------------------

T7's placed database held 6,642 of the top's cells in the corridor below the slices, evenly spread from
``u_slice0`` to the east column. Its cells came to 4,470 um2 without the east column, in a west region of
7,213 um2 of rows, which is 62% against the placer's target density of 0.60. The placer had spilled the excess into
the only free rows it could reach. Two changes followed:

- The west region grew by 18.1 um (input strip 21.6 um, walker channel 25.9 um, flit strip 30.7 um). The channels
  between slices went from 8.2 to 5.6 um and the east column from 16.4 to 10.8 um, and the die grew by 4.8 um to
  534.8 um, a 5.24:1 strip. The west region's cells then fill about half of its rows.
- A blockage over the corridor below each slice keeps global placement out. The corridor stays open below the
  channels, and the clock-tree stage removes the blockages before it places the trunks.

The divergence came back with the wider west region, so its cause lay elsewhere. The east column's placement
region (a group for its registers) never moved from its first overflow::

        0 |   0.9206 |  1.246642e+05 |   +0.00% |  3.64e-13 |
        0 |   1.8038 |  1.246642e+05 |   +0.00% |  3.86e-12 |  (east_column)
      ...
      290 |   0.1607 |  2.213057e+05 |   +1.25% |  2.97e-07 |
      290 |   1.8038 |  2.213057e+05 |   +1.25% |  5.33e-06 |  (east_column)
    [WARNING GPL-0324] Divergence detected between reported values.

Global placement of the same placed-IO database, run three ways, finished with the blockages alone (414 iterations)
and with the region alone, and diverged with both. The region existed only to keep the east column's reset
synchronisers at the east edge (run T5). Those four flops are now fixed in the middle of the east column before
global placement, and the region is gone. Hard blockages then failed the detailed placer's check on the taps below
them::

    [WARNING DPL-0004] Placed in rows check failed (112).
    [ERROR DPL-0033] detailed placement checks failed.

The blockages are therefore soft, which global placement honours and the detailed placer ignores. T8 ran these
stages by hand with six threads on S6's views. Its placed database had 17 cells below the slices, all of them
tie cells of the slices' ``slice_id`` pins or buffers on the reset nets that run along the corridor to the east
column, and global routing finished without overflow::

    M2              381281         95603           25.07%             0 /  0 /  0
    M3              485432        123385           25.42%             0 /  0 /  0
    M7              294780          2516            0.85%             0 /  0 /  0
    Total          2245866        381770           17.00%             0 /  0 /  0

T8 also carried the change of ``u_input`` (the configuration register loads a cycle after the accept), and setup
after the clock tree was +8.1 ps against T7's -27.7 ps. Its synchroniser flops had been put in the rows' halo next
to ``u_slice3``, off the rails, and the flow check failed on the grid (PSM-0069, four flops unconnected). The hook
now takes the first rows east of the halo.

The flow check gained a test that no logic cell stands below a slice in the placed top. On T7's database it fails
with 1,263, 1,072, 1,084 and 1,434 cells below the four slices.

Top to GDS (run T9)
-------------------

T9 runs the committed flow from synthesis to GDS through the Makefile, with eight threads, on S7's views. It placed
at +17.1 ps (32,998 cells, 30.8% utilisation) with nothing but the slices' tie cells and corridor buffers below the
slices. The clock tree put each group of ``core_clk`` within 10 ps of the latest one at SS, counting each slice with the
insertion delay of its view. ``ring_clk`` reached 20 ps at SS and 25.5 ps at FF::

    core_clk west     2 pads  WC 587.5 (+3.7)  BC 373.5 (+6.8)
    core_clk east     3 pads  WC 574.4 (-9.4)  BC 364.4 (-2.3)
    core_clk u_slice0 0 pads  WC 583.8 (+0.0)  BC 366.7 (+0.0)
    core_clk u_slice3 0 pads  WC 576.0 (-7.7)  BC 357.7 (-9.0)
    ring_clk west     0 pads  WC 525.8 (+0.0)  BC 344.3 (+0.0)
    ring_clk u_slice1 8 pads  WC 527.4 (+1.6)  BC 318.8 (-25.5)

Global routing found no overflow (16.8% of the resources used), and the detailed router went from 8,245 violations
in its first iteration to none after four (15 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Other figures
   * - placed
     - +17.1
     - (before the tree)
     - 32,998 cells, 30.8% utilisation
   * - clock tree
     - +1.2
     - +23.3 at SS, +5.1 at FF
     - 587.0 ps mean insertion of ``core_clk`` at SS, 372.9 at FF; 691 tree and 1,002 hold buffers
   * - global route
     - (not reported)
     -
     - no overflow; 192 more hold buffers
   * - detailed route
     -
     -
     - 0 violations after 4 iterations
   * - flat timing (extracted)
     - -0.3 at ``u_walker.row_start[183]``
     - +8.2 at SS, +1.2 at FF
     - all 20,677 registers clocked

Flat timing over the top and its four slices (``make flat-timing``) agrees with the sign-off run on setup. Its clock
windows miss: the top's own port registers spread from 483.9 to 557.1 ps of ``core_clk`` at SS (38.5 ps from the
mean), and the slices' ``ring_clk`` flops arrive 57 to 80 ps after the top's port registers at SS. The tree stage
balanced the groups on placement estimates, and after routing the top's own branches came out 65 to 83 ps faster
than estimated while the slices' feeds moved less. Balancing on extracted parasitics would need a repair on the
routed database, which the flow does not have yet.

The first version of the flat-timing script failed on 2,490 unannotated drivers. All of them drive no load: 2,463
dummy loads of the clock trees, 14 reserved bits of ``prim_data`` and 13 unused SRAM outputs. The script now leaves
out drivers without loads. It still fails, with 32,482 drivers, when the top's SPEF holds only its name map and one
net.

Setup margin (run T10)
----------------------

T9's one setup miss (-0.3 ps at ``u_walker.row_start[183]``) came from routing, which took 1.5 ps from the
+1.2 ps that the tree stage had left. T10 repairs setup to 10 ps of slack after the tree and after global routing
(``SETUP_SLACK_MARGIN``) and reran the top from the tree stage on T9's placement. The tree stage then read +10.2 ps,
the detailed router finished clean after five iterations (16 minutes), and flat timing over both levels reads
+15.4 ps at SS (``u_prepare.tree_sum[81]``) with hold +8.2 ps at SS and +0.8 ps at FF. The clock windows are as
in T9 (``core_clk`` 38.7 ps from the mean at SS, ``ring_clk`` 70.5 ps at SS and 30.3 ps at FF), since the tree
stage is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - Setup WNS at SS, flat (ps)
     - -0.3
     - +15.4
   * - Worst hold at FF, flat (ps)
     - +1.2
     - +0.8
   * - Hold buffers after global routing
     - 192
     - 226
   * - Routed cells (targets script)
     - 32,148
     - 32,193
   * - Global routing usage, overflow
     - 16.8%, 0
     - 16.9%, 0

The whole ``signoff run`` of T10 (with ``--record``) is ``SIGNOFF OPEN`` with 26 checks passed and three open::

    OPEN  equiv        5 of 6 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  levels       0 of 1 items passed
    fail macros: 17 of 2509 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...

Setup is +15.4 ps at SS and hold +0.8 ps at FF, port register skew 42.2 ps against 53 ps, static drop 1.18% on VDD
and 0.87% on VSS against the top's 2.0% share, power 183.8 mW in the workload, and routing, DRC and LVS pass. The
equivalence and RTL checks count the 17 scan inputs of ``u_slice0``, which the stitcher feeds from the last top flop
of each chain, and the command's ``[[inserted]]`` list takes only the top's own ports, so the item is a ``tool:``
row in signoff/pending. The scan shift simulation passes through all 17 chains of the routed top (1,241 stages on
each core chain and 776 on the ring chain), and so does the four-state reset simulation. The levels check is open
because the slice's own run is.

The first whole run, on T9, had shown what the configuration lacked: the crossing entries (drafted by the run,
reasons written here), the scan ports' budgets in the functional mode, the reserved ``prim_data`` bits as unread
inputs, and the slice's assertions, which fired at the first clock edge from a random start in the gate-level runs.

Clock windows after routing
---------------------------

The tree stage balanced the groups on placement estimates, with clock wires at M5's resistance. Reading the same
pins of T10 at SS on the tree stage's estimate and on the final extracted parasitics shows where the balance went::

    pin                                        estimate  extracted
    clock_west_core_clk/A (trunk end)             414.0      344.2
    u_slice0/core_clk                             380.4      324.5
    u_input.input_word[13] (west port register)   636.2      592.6
    clock_west_ring_clk/A (trunk end)             390.0      317.4
    u_slice0/ring_clk                             492.9      463.7
    u_east_column.ring_out_data[1]                559.3      451.6

The trunks, branches and leaves of the top's own tree, which are mostly wire, came out 45 to 108 ps faster than the
estimate, while the slices' feeds, which carry six to eight pad buffers each on ``ring_clk``, gained only 29 to
56 ps. The slices' flops therefore arrive late against the top's port registers, most of all on ``ring_clk``. The
next step is to balance on parasitics closer to the routed ones, either on the global route of the clock nets or
with the wire resistance of the horizontal layers that the corridor trunks use, rather than by more pads.

.. image:: images/jimma_tiler_route.png
