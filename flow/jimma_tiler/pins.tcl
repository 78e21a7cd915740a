# jimma_tiler pins

# Primitives, the ring, resets and scan enter on the west edge, and tile
# lists and the ring leave on the east edge. The scan chains come back along
# the corridor to the west region, so scan_out leaves on the west edge too.
# The clocks and scan_enable enter at the west end of the south corridor,
# along which they run.
source $::env(FLOORPLAN_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# height of a slice pin once the slices stand on the corridor
proc slice_pin_y {slice_pin} {
  set slice [[ord::get_db] findMaster tiler_slice]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shape [lindex [[lindex [[$slice findMTerm $slice_pin] getMPins] 0] getGeometry] 0]
  return [expr {$::env(CORRIDOR_HEIGHT) + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
}

# Scan inputs, resets and the ring enter level with the u_slice0 pins that
# they feed, so their nets cross the west region straight, over the buffer
# macros on M6.
set level_pairs {core_rst_n core_rst_in_n ring_rst_n ring_rst_in_n ring_in_valid ring_in_valid}
foreach name [concat [bus_bits scan_in] [bus_bits ring_in_data]] {
  lappend level_pairs $name $name
}
set x [expr {[[$block getDieArea] xMin] / double($dbu)}]
set lowest 1e9
foreach {name slice_pin} $level_pairs {
  set y [slice_pin_y $slice_pin]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
  set lowest [expr {min($lowest, $y)}]
}

# primitive input below them, then the scan outputs
set west [concat prim_valid prim_last prim_ready [lreverse [bus_bits prim_data]] {""} [bus_bits scan_out]]
set y_bottom [place_edge_pins west $west [expr {$lowest - 0.288}]]
if {$y_bottom < 7.0} {
  error "west pins run into the corridor ($y_bottom um)"
}
place_edge_pins west {core_clk "" "" "" "" "" ring_clk "" "" "" "" "" scan_enable} 5.0

# Each raster pipe's pins face the lane of u_slice3 that carries it (pipe k
# rides on lane 3 - k), so the east column's skid registers sit on straight
# paths from the slice to the pins. The slices stand on the corridor.
set x [expr {[[$block getDieArea] xMax] / double($dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set pipe [expr {3 - $lane}]
  set pairs [list "tile_valid\[$pipe\]" "lane_out_valid\[$lane\]" "tile_ready\[$pipe\]" "lane_out_ready\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pairs "tile_data\[[expr {32 * $pipe + $bit}]\]" "lane_out_data\[[expr {32 * $lane + $bit}]\]"
  }
  foreach {name slice_pin} $pairs {
    set y [slice_pin_y $slice_pin]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
  }
}

set east [concat ring_out_valid [lreverse [bus_bits ring_out_data]]]
place_edge_pins east $east [expr {[[$block getDieArea] yMax] / double($dbu) - 1.0}]
