# tiler_slice pins

# The slices stand in a row, so every west pin sits at the height of the east
# pin that feeds it in the west neighbour, and nets cross each channel
# straight. Each row below pairs a west pin with an east pin.
source $::env(FLOORPLAN_SCRIPTS)/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc pair_up {west east} {
  set rows {}
  foreach west_name $west east_name $east {
    lappend rows [list $west_name $east_name]
  }
  return $rows
}

# scan, resets and ring at the north end
set top_rows [pair_up [bus_bits scan_in] [bus_bits scan_out]]
lappend top_rows {core_rst_in_n core_rst_out_n} {ring_rst_in_n ring_rst_out_n} {ring_in_valid ring_out_valid}
lappend top_rows {*}[pair_up [lreverse [bus_bits ring_in_data]] [lreverse [bus_bits ring_out_data]]]

# Lanes 0 to 2 pass on to the east neighbour. Lane 3 leaves the row at the
# east end only, and status lane 3 only at the west end.
set lane_rows {}
set lane_in_data [bus_bits lane_in_data]
set lane_out_data [bus_bits lane_out_data]
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane < 3} {
    lappend lane_rows [list "lane_in_valid\[$lane\]" "lane_out_valid\[$lane\]"]
    lappend lane_rows [list "lane_in_ready\[$lane\]" "lane_out_ready\[$lane\]"]
    set west_data [lrange $lane_in_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  } else {
    lappend lane_rows [list "" "lane_out_valid\[$lane\]"]
    lappend lane_rows [list "" "lane_out_ready\[$lane\]"]
    set west_data [lrepeat 32 ""]
  }
  set east_data [lrange $lane_out_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  lappend lane_rows {*}[pair_up $west_data $east_data]
}

set status_rows [pair_up [bus_bits status_out] [bus_bits status_in]]
set chain_rows [pair_up [lreverse [bus_bits chain_in]] [lreverse [bus_bits chain_out]]]

# The lanes sit in the band between the entry banks and the bin-state
# macros, where the readout walker feeds lane 0. The chain fills the edge
# above and below them.
set bank_height [[$db findMaster fakeram7_256x32] getHeight]
set state_height [[$db findMaster fakeregfile_128x64] getHeight]
set core [$block getCoreArea]
set band_middle [expr {([$core yMin] + $bank_height + [$core yMax] - $state_height) / 2.0 / $dbu}]
set pitch 0.144
set y_top [expr {$height - 1.0}]
set lanes_top [expr {$band_middle + [llength $lane_rows] * $pitch / 2.0}]
set chain_above [expr {int(($y_top - $lanes_top) / $pitch) - [llength $top_rows]}]

set rows [concat $top_rows \
  [lrange $chain_rows 0 [expr {$chain_above - 1}]] \
  $lane_rows \
  [lrange $chain_rows $chain_above end] \
  $status_rows]

set west {}
set east {}
foreach row $rows {
  lappend west [lindex $row 0]
  lappend east [lindex $row 1]
}
set y_bottom [place_edge_pins west $west $y_top]
place_edge_pins east $east $y_top
if {$y_bottom < 1.0} {
  error "edge pins run off the south end ($y_bottom um)"
}

# Clocks, scan_enable and slice_id come up from the top's south corridor,
# west of the entry banks.
place_south_pins [concat core_clk ring_clk scan_enable [bus_bits slice_id]] [expr {0.18 * $width}]
