# jimma_tiler pins

# Primitives, the ring, resets and scan enter on the west edge, and tile
# lists, the ring and scan leave on the east edge. The clocks and scan_enable
# enter at the west end of the south corridor, along which they run.
source $::env(FLOORPLAN_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

set west [concat prim_valid prim_last prim_ready [lreverse [bus_bits prim_data]] \
  {""} core_rst_n ring_rst_n ring_in_valid [lreverse [bus_bits ring_in_data]] \
  {""} [bus_bits scan_in]]
set y_bottom [place_edge_pins west $west [expr {$height - 1.0}]]
if {$y_bottom < 7.0} {
  error "west pins run into the corridor ($y_bottom um)"
}
place_edge_pins west {core_clk "" "" "" "" "" ring_clk "" "" "" "" "" scan_enable} 5.0

set east [concat [bus_bits tile_valid] [bus_bits tile_ready] [lreverse [bus_bits tile_data]] \
  {""} ring_out_valid [lreverse [bus_bits ring_out_data]] \
  {""} [bus_bits scan_out]]
place_edge_pins east $east [expr {$height - 20.0}]
