# After global placement: spare cell clusters, then the base steps

set here [file dirname [file normalize [info script]]]
source $here/../scripts/spare_cells.tcl
set block [ord::get_db_block]

# Clusters keep clear of each macro's 2 um halo and of the strips along the
# west and east edges that hold the port registers. A grid point in a strip
# gets no cluster here: with the east strip's points moved just west of it,
# beside the lanes' registers, the repair stage stopped twice (run GS5), and
# the placement that skips them routed and repaired clean (GS4).
set skipped [concat [spare_macro_boxes 0] [spare_port_strips [spare_um 1.5]]]
set keepouts [spare_macro_boxes [spare_um 2.0]]

# The raster team's pending request changes the end-of-bin record, which the
# readout walker builds and lane 0's skid register (the word register) takes.
# Both get clusters at half pitch. The walker's box holds the middle 80% of
# its cells as global placement left them. The word register's 64 flops
# stand in the east port rows, so its region reaches 20 um west of them: the
# change needs two gates for each of its 42 flops that take the record.
# Each of the 21 bit pairs takes one cluster's NOR2, XOR2, OAI22 and
# inverters, on its D path. With half pitch alone the low bits took clusters
# 35 to 42 um away, whose wires cost up to 203 ps (run GE6), so the 10 um
# next to the register's box, west of the strip, has quarter pitch.
set word [spare_box_of {u_lanes.g_lane?\[0?\].u_skid.*_data*} 0.0]
set dense [list \
  [spare_grow [spare_box_of {u_readout.*} 0.1] [spare_um 3.0]] \
  [spare_grow $word [spare_um 20.0]] \
  [concat [spare_grow $word [spare_um 10.0]] 4]]

spare_place_clusters [spare_um 12.0] $dense $skipped $keepouts core_clk scan_enable

source $here/../scripts/global_place_done.tcl
