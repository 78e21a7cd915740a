# After global placement: spare cell clusters in the west region and the east
# column, then the base steps

set here [file dirname [file normalize [info script]]]
source $here/../scripts/spare_cells.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# Clusters keep clear of each buffer macro's 2 um halo and of the strips
# along the west and east edges that hold the port registers. The slices,
# the channels between them and the clock corridor below them take no
# cluster, so a grid point there is skipped. In the east column the grid
# points fall in the port strip or on the slices' side, and the first move
# west out of the strip.
set skipped [spare_macro_boxes 0]
set slice_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tiler_slice"} {
    lappend slice_xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
if {[llength $slice_xs] != 8} {
  spare_error "expected four slices, found [expr {[llength $slice_xs] / 2}]"
}
lappend skipped [list [expr {[tcl::mathfunc::min {*}$slice_xs] - [spare_um 1.0]}] [$core yMin] \
  [expr {[tcl::mathfunc::max {*}$slice_xs] + [spare_um 1.0]}] [$core yMax]]
set keepouts [concat [spare_macro_boxes [spare_um 2.0]] [spare_port_strips [spare_um 1.5]]]

spare_place_clusters [spare_um 12.0] {} $skipped $keepouts core_clk scan_enable

source $here/../scripts/global_place_done.tcl
