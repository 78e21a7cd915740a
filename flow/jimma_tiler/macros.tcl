# jimma_tiler macros and keep-outs

# Every fakeram has its pins on its west edge (R0). MY turns them east.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# Macros go on a 0.432 um grid in x (placement sites and M5 tracks) and a
# 0.048 um grid in y (M4 tracks, which the macro pins follow).
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The clock spines and scan_enable run in a corridor along the south edge,
# under everything else.
set corridor $::env(CORRIDOR_HEIGHT)

# Buffer macros as columns against the north edge. The first faces the input
# registers at the west edge, the other two face each other across the walker.
set buffers [macros_of fakeram_256x128]
set buffer_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set buffer_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set input_strip 21.6
set walker_channel 25.92
set buffer_y [expr {floor(($top - $buffer_height) / 0.048 + 1e-6) * 0.048}]
set buffer0_x $input_strip
set buffer1_x [snap_up [expr {$buffer0_x + $buffer_width}] 0.432]
set buffer2_x [snap_up [expr {$buffer1_x + $buffer_width + $walker_channel}] 0.432]
place_at [lindex $buffers 0] $buffer0_x $buffer_y R0
place_at [lindex $buffers 1] $buffer1_x $buffer_y MY
place_at [lindex $buffers 2] $buffer2_x $buffer_y R0

# Slices in a row over the corridor, west to east. The flit register strip
# lies between the last buffer and u_slice0.
set flit_strip 30.672
set channel 5.616
set slice_width [expr {[[$db findMaster tiler_slice] getWidth] / double($dbu)}]
set slice_x [snap_up [expr {$buffer2_x + $buffer_width + $flit_strip}] 0.432]
set slice_xs {}
for {set index 0} {$index < 4} {incr index} {
  set slice [$block findInst u_slice$index]
  place_at $slice $slice_x $corridor R0
  lappend slice_xs $slice_x
  set slice_x [expr {$slice_x + $slice_width + $channel}]
}

# Rows in the channels between slices would be too short for taps, and the
# nets there cross straight from pin to pin, so the rows stop at the channels.
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set channel_x [expr {[lindex $slice_xs $index] + $slice_width}]
  lappend channels [expr {round($channel_x * $dbu)}] [expr {round(($channel_x + $channel) * $dbu)}]
}
set corridor_top [expr {round($corridor * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $corridor_top} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  set pieces {}
  set start [$box xMin]
  foreach {channel_start channel_end} $channels {
    lappend pieces $start $channel_start
    set start $channel_end
  }
  lappend pieces $start [$box xMax]
  odb::dbRow_destroy $row
  set part 0
  foreach {x_start x_end} $pieces {
    set sites [expr {($x_end - $x_start) / $site_width}]
    set x_start [expr {$x_end - $sites * $site_width}]
    odb::dbRow_create $block ${name}_$part $site $x_start $y $orientation HORIZONTAL $sites $site_width
    incr part
  }
}

# The corridor under the slices is kept for the clock trunks and their feeds.
# Top cells placed there could reach the rest of the top only along it, below
# M7, and the first trial placed 6,600 of them there. Blockages keep global
# placement out until the clock tree stage, which removes them. They are soft,
# because the detailed placer counts the taps below a hard one as off their
# rows. The corridor stays open under the channels, where repair buffers can
# reach it.
set corridor_bottom [[$block getCoreArea] yMin]
foreach slice_x $slice_xs {
  set x_start [expr {round($slice_x * $dbu)}]
  set x_end [expr {$x_start + round($slice_width * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x_start $corridor_bottom $x_end $corridor_top]
  $blockage setSoft
}

puts "macros: buffers at x $buffer0_x $buffer1_x $buffer2_x y $buffer_y, slices at x $slice_xs"
