# Before global placement

source [file join [file dirname [info script]] place_clocks.tcl]

# The east column's reset synchronisers gate tile_valid, and the placer would
# pull them west towards the core_rst_n pin. They are fixed one above the
# other at the middle of the column. (A placement region for the column made
# global placement diverge once the corridor was blocked.)
set block [ord::get_db_block]
set slice3 [[$block findInst u_slice3] getBBox]
set east_x [$slice3 xMax]
set middle_y [expr {([$slice3 yMin] + [$slice3 yMax]) / 2}]
set synchroniser_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_east_column.u_*_reset_sync/*} [$inst getName]] &&
      [string match DFF* [[$inst getMaster] getName]]} {
    lappend synchroniser_flops [list [$inst getName] $inst]
  }
}
if {[llength $synchroniser_flops] != 4} {
  error "expected the four flops of the east column's reset synchronisers, found [llength $synchroniser_flops]"
}
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $east_x && [$box yMin] >= $middle_y} {
    lappend east_rows [list [$box yMin] $row]
  }
}
set east_rows [lrange [lsort -integer -index 0 $east_rows] 0 3]
foreach flop [lsort -index 0 $synchroniser_flops] entry $east_rows {
  set inst [lindex $flop 1]
  set row [lindex $entry 1]
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x [expr {$row_x + 10 * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex $entry 0]
  $inst setPlacementStatus FIRM
}

# Ring input registers at their pins

# u_ring.in_valid has a synchronous reset, and the reset's other loads pulled
# it 105 um east of the other ring input registers in run T17, onto a leaf of
# its own. Each ring input register starts in the row of its pin at the die
# edge, and global_place_done releases it for sizing and legalisation.
set core [$block getCoreArea]
set ring_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.in_(valid|data\\\[(\d+)\\\])} [$inst getName] -> field bit] &&
      [[$inst getMaster] isSequential]} {
    set pin [expr {$field eq "valid" ? "ring_in_valid" : "ring_in_data\[$bit\]"}]
    lappend ring_flops [list $pin $inst]
  }
}
if {[llength $ring_flops] != 17} {
  error "expected the 17 ring input registers, found [llength $ring_flops]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::pre_placed_registers {}
foreach entry $ring_flops {
  lassign $entry pin inst
  set box [[$block findBTerm $pin] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + round(1.0 * [$block getDbUnitsPerMicron])}]
  while {[info exists taken($row_y,$x)]} {
    incr x [[$inst getMaster] getWidth]
  }
  set taken($row_y,$x) 1
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y && [[$row getBBox] xMin] <= $x} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend ::pre_placed_registers $inst
}
