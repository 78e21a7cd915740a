Closure runs
============

Runs S8 and T11 take both levels from the RTL freeze (with one top-level scan change, below) to GDS and through whole
sign-off runs. They fix the misses of S7 and T10 at their causes: the slice's output registers, a repair stage on
the routed database, the top's scan order and the top's clock arrival windows.

Slice output registers (run S8)
-------------------------------

S7 missed the slew limit on one net and setup at one input port, both at the east edge::

    _23570_/A                               0.320000    0.335097   -0.015097 (VIOLATED)
    u_chain.chain_out[279]$_DFF_P_/QN       0.320000    0.328364   -0.008364 (VIOLATED)
    lane_out_ready[3] -> u_lanes.g_lane[3].u_skid.out_data[27]      -0.0015   slack (VIOLATED)

The x1 flop of ``chain_out[279]`` stood at x = 31 um and drove its output inverter at the east edge, 62 um away.
It was not alone. Counting, for each output port, the distance from its register to its pin in S7's final database
gave 181 of the 358 chain outputs and 32 of the lane outputs more than 50 um from their pins. The chain output
register's D input comes from the chain input register at the west edge, so the placer saw two equal wires on either
side of the flop and left it anywhere between. Global-route estimates then read the net's slew at 243 ps, under
repair's target of 256 ps (20% margin), while the extracted net reached 335 ps, so repair never saw it.

The slice now places the register of every output port (528 of them, scan outputs aside) in the row of its pin at the
edge before global placement (``flow/tiler_slice/place_before.tcl``) and releases them after it, so repair can still
size them. In S8 every one of them ends within 10 um of its pin except ``core_rst_out_n``'s, which is the reset
register of the whole slice. Placement timing moved from +62.9 ps to +48.4 ps (ideal clocks) for 3 um2 more cells.
After routing, S8 has no slew violation at all.

Repair on the routed database
-----------------------------

A new flow stage, ``repair`` (``flow/scripts/repair_routed.tcl``), reads the routed database, extracts it with the
same rules and via resistances as sign-off, reads the constraints after the parasitics (the port budgets measure the
mean clock arrival as they are read), and repairs slew and setup with 5% and 5 ps of margin and hold with 5 ps, with
the SRAMs' hold checks 20% longer as in the tree stage. Only new and resized cells move.

Keeping the other nets' wires did not work with this OpenROAD. On S7's routed slice, with 68 cells added or resized
and 141 nets given a new global route:

* with every net's global route kept, the detailed router re-routed all 177,000 wire pieces over the old wires and
  counted 277,578 violations at 30% of its first pass;
* with only the 141 nets keeping a global route, it still counted 281,288 at 30% and 451,751 at 60% of its first pass
  (a full route of the slice starts near 4,000);
* with no change at all and one net's wire removed, the kept wires left 105 violations that three passes did not
  reduce.

Routing every net again in the repair session itself converged, but left wire stubs of a few nm beside five vias
that the streamed GDS does not hold, and sign-off's LVS failed on them::

    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 22.794 25.839 um, ...

The stage therefore writes the repaired design, without wires and with its updated global route, as the route
stage's input, and the route stage's own detailed router routes it again in a session of its own. That costs a
second detailed route (about 17 minutes on the slice at eight threads). It is not the incremental ECO route that
was asked for: the touched nets alone cannot be routed over the kept wires with this router.

On S8's routed slice the stage found setup at -4.2 ps (seven endpoints, six of them on lane 3's output register),
hold at -3.2 ps with the SRAMs' longer hold checks, and no slew violation. It resized seven cells, added one slew
buffer and 50 hold buffers, and moved no existing cell. After the second detailed route (7,090 violations in the first
pass, none after the ninth) the flow's final report read -2.84 ps on lane 3::

    lane_out_ready[3] (in) ... _25707_/Y (OR2x2) 913.84 ... place3088/Y (BUFx2, 25 loads) 1026.00
    _25717_/Y (OA211x2, 22.0 fF) 1164.60   _25718_/Y (AOI21x1) 1233.18
    u_lanes.g_lane[3].u_skid.out_data[28]$_DFFE_PP_/D                 -2.84   slack (VIOLATED)

The ready input enters at the east edge (x = 88.9 um for the OR2), the 25 OA211 muxes that it selects stood at
x = 9.8 um beside the lane's input pins, and their outputs ran back to the output register at x = 89.9 um. The
muxes choose between the lane's input and its skid register, and the skid register had followed its D input to the
west edge. The select crossed the slice twice.

Run S9 therefore also places each lane's skid register beside its output register at the east edge (656 registers
placed before global placement in all), so the mux sits with its select and only the lane's input data crosses the
slice, once. The repair stage now keeps 10 ps of setup margin, since the second detailed route took up to 8 ps from a
path that the stage had left at +5 ps.

Run S9 (output and skid registers at their pins) met setup with +13.8 ps and hold with +4.5 ps at sign-off, with no
slew violation, but broke the clock slew limit on one ring_clk leaf::

    fail slew/func/TT: 114.14 ps (at most 60), u_ring.u_mirror.u_request_sync.q$_DFF_P_/CLK; 5 of 4022 pins over

The tree builder had put two ring output registers, now at the east edge, on one leaf net with three flops of the
ring mirror at the west edge, 94 um apart. The ring's ports have 4 ns on each side, so their registers gain nothing
from the edge. Run S10 leaves the ring's output registers to the placer (638 registers placed at the edges). Limiting
the tree's clusters to 25 um instead (``-sink_clustering_max_diameter``) left that leaf as it was and stretched the
setup slots' gated leaves to 110 um, so it was dropped after the tree stage.

