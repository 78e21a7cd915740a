# jimma_tiler pins

# Primitives, the ring, resets and scan enter on the west edge, and tile
# lists and the ring leave on the east edge. The scan chains come back along
# the corridor to the west region, so scan_out leaves on the west edge too.
# The clocks and scan_enable enter at the west end of the south corridor,
# along which they run.
source $::env(FLOORPLAN_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

set west [concat prim_valid prim_last prim_ready [lreverse [bus_bits prim_data]] \
  {""} core_rst_n ring_rst_n ring_in_valid [lreverse [bus_bits ring_in_data]] \
  {""} [bus_bits scan_in] {""} [bus_bits scan_out]]
set y_bottom [place_edge_pins west $west [expr {$height - 1.0}]]
if {$y_bottom < 7.0} {
  error "west pins run into the corridor ($y_bottom um)"
}
place_edge_pins west {core_clk "" "" "" "" "" ring_clk "" "" "" "" "" scan_enable} 5.0

# Each raster pipe's pins face the lane of u_slice3 that carries it (pipe k
# rides on lane 3 - k), so the east column's skid registers sit on straight
# paths from the slice to the pins. The slices stand on the corridor.
set db [ord::get_db]
set slice [$db findMaster tiler_slice]
set x [expr {[[$block getDieArea] xMax] / double($dbu)}]

set corridor $::env(CORRIDOR_HEIGHT)
for {set lane 0} {$lane < 4} {incr lane} {
  set pipe [expr {3 - $lane}]
  set pairs [list "tile_valid\[$pipe\]" "lane_out_valid\[$lane\]" "tile_ready\[$pipe\]" "lane_out_ready\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pairs "tile_data\[[expr {32 * $pipe + $bit}]\]" "lane_out_data\[[expr {32 * $lane + $bit}]\]"
  }
  foreach {name slice_pin} $pairs {
    set shape [lindex [[lindex [[$slice findMTerm $slice_pin] getMPins] 0] getGeometry] 0]
    set y [expr {$corridor + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
  }
}

set east [concat ring_out_valid [lreverse [bus_bits ring_out_data]]]
place_edge_pins east $east [expr {$height - 1.0}]
