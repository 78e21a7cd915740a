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
# The walker's box holds the middle 80% of its cells as global placement
# left them, and gets clusters at half pitch.
# The word register's 64 flops stand in the east port rows. Each of the 21
# bit pairs that take the record needs one cluster's two NOR2, XOR2, OAI22
# and inverters on its D paths, close to the pair: with clusters at half
# pitch up to 20 um around the register, the low bits took clusters 35 to
# 42 um away, whose wires cost up to 203 ps (run GE6). Quarter pitch within
# 10 um of the register's box, west of the strip, gave 27 clusters there
# and brought them within 19 um (GE7), but with the half-pitch ring as well
# the slice's utilisation came to 54.2%, over its band (GS8). The register
# therefore gets quarter pitch alone, 10 um across and 7 um up and down:
# three columns of seven.
set word [spare_box_of {u_lanes.g_lane?\[0?\].u_skid.*_data*} 0.0]
set dense [list \
  [spare_grow [spare_box_of {u_readout.*} 0.1] [spare_um 3.0]] \
  [concat [spare_grow $word [spare_um 10.0] [spare_um 7.0]] 4]]

spare_place_clusters [spare_um 12.0] $dense $skipped $keepouts core_clk scan_enable

source $here/../scripts/global_place_done.tcl
