Top placement
=============

Runs T1 to T4 place ``jimma_tiler`` with the slice as a hardened block, from the slice's placed abstract and its
timing views written one corner a session. The top's synthesis gave 25,060 cells (with the four slices and three
buffer macros as blocks), far above the planned 11,000: the bin walker and the prepare stage, which keep the three
edge functions for the four bins of a window in carry-save form, are 13,000 of them.

T1 and T2 stopped in detailed placement (DPL-0036, then DPL-0033: cells that could not be legalised). The floorplan
script was changed between the runs; T3 placed.

T3 and T4 fail setup by 428 ps and 312 ps. Grouped by start and end, every failing endpoint of T3 is in these
groups::

    549  u_walker -> u_walker          worst -428 ps
    243  u_walker -> u_prepare         worst  -97 ps
      8  u_walker -> u_buffer          worst  -83 ps
      4  u_east_column.u_core_reset_sync -> tile_valid   worst -273 ps

The walker's advance decision (from ``u_walker.window_valid`` through the stall and reload logic) selects the
operands of the corner accumulators, so the 32-bit additions sit behind the decision: 1,435 ps of arrival at
``u_walker.corner[317]``. This is an RTL fault, and the walker is being restructured so that every candidate next
value is computed from registers and the decision drives only the final select. T5 has that change, five setup slots
and a placement region that holds the east column at the east edge::

    766  u_walker -> u_walker          worst -179 ps
     54  u_prepare -> u_walker         worst -163 ps
    176  u_walker -> u_prepare         worst  -45 ps
      9  tile_ready -> u_east_column   worst  -27 ps

The east column's reset path is gone from the list. The walker still misses: its row-end flop drives about 480
loads, and the new-primitive adders take the prepare stage's carry-save pair and resolve it inside the walker's
cycle. The next RTL change is to resolve the four corner values in the prepare stage and to give the row-end
decision registered copies by group.

The east column's reset synchroniser was placed near the west reset pin, which drives its asynchronous clear, so
``tile_valid`` (gated by it) crossed the die through five buffers (564 ps before the gate) against a 535 ps output
budget. The east column's cells must be held at the east edge by the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
     - T5
   * - WNS (ps)
     - -428.0
     - -312.1
     - -178.6
   * - TNS (ps)
     - -88,311
     - -169,324
     - -60,422
   * - Cells
     - 30,904
     - 31,117
     - 30,729
   * - Utilisation
     - 28.1%
     - 28.5%
     - 28.4%

Not run: clock tree and anything after. The target of placed WNS within about 5% of the period (-53 ps) is not met at
the top.
