# Spare cell clusters, placed on a grid over a level's standard-cell area

# Each cluster stands in two rows: the flops, the tie cell and the inverters
# below, the gates and the buffer above. Every input is tied low by the
# cluster's own tie cell, outputs stay open, and the flops are clocked and
# stitched like any other register.
set ::spare_lower {flop flop tie inverter inverter}
set ::spare_upper {nand nand nor nor aoi22 oai22 xor buffer}

# Smallest drive of each function. An ECO cannot resize them, so they are
# LVT, the flavour that the flops and clock buffers use.
set ::spare_masters {
  nand NAND2xp33_ASAP7_75t_L
  nor NOR2xp33_ASAP7_75t_L
  inverter INVxp33_ASAP7_75t_L
  aoi22 AOI22xp33_ASAP7_75t_L
  oai22 OAI22xp33_ASAP7_75t_L
  xor XOR2xp5_ASAP7_75t_L
  buffer BUFx4_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}

proc spare_error {message} {
  utl::error FLW 9401 "spare_cells: $message"
}

# The scan flop that the design uses most
proc spare_flop_master {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      dict incr counts $name
    }
  }
  if {![dict size $counts]} {
    spare_error "no scan flop in the design"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

proc spare_master {function} {
  if {$function eq "flop"} {
    set name $::spare_flop
  } else {
    set name [dict get $::spare_masters $function]
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    spare_error "no master $name"
  }
  return $master
}

proc spare_width {functions} {
  set width 0
  foreach function $functions {
    incr width [[spare_master $function] getWidth]
  }
  return $width
}

# Rows by their lower edge, and the spans that fixed cells and macros hold
proc spare_index_rows {} {
  set block [ord::get_db_block]
  array unset ::spare_rows
  array unset ::spare_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows([$box yMin]) $row
    set ::spare_taken([$box yMin]) {}
  }
  set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    spare_take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_take {box} {
  lassign $box x_low y_low x_high y_high
  foreach y [array names ::spare_taken] {
    if {$y_low < $y + $::spare_row_height && $y_high > $y} {
      lappend ::spare_taken($y) [list $x_low $x_high]
    }
  }
}

proc spare_free {y low high} {
  if {![info exists ::spare_rows($y)]} {
    return 0
  }
  set inside 0
  foreach row $::spare_rows($y) {
    set box [$row getBBox]
    if {$low >= [$box xMin] && $high <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span $::spare_taken($y) {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc spare_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

# A free place for one cluster near (x, y), or an empty list. Row pairs are
# tried from the nearest outwards, and along each pair the sites outwards
# from x, up to the reach.
proc spare_find_place {x y reach keepouts} {
  set width [expr {max([spare_width $::spare_lower], [spare_width $::spare_upper])}]
  set height $::spare_row_height
  set pairs {}
  foreach lower_y [array names ::spare_rows] {
    set distance [expr {abs($lower_y + $height - $y)}]
    if {$distance <= $reach} {
      lappend pairs [list $distance $lower_y]
    }
  }
  set offsets {0}
  for {set step 1} {$step * $::spare_site_width <= $reach} {incr step} {
    lappend offsets $step -$step
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    set lower_y [lindex $pair 1]
    set upper_y [expr {$lower_y + $height}]
    set origin [[[lindex $::spare_rows($lower_y) 0] getBBox] xMin]
    foreach step $offsets {
      set low [expr {$x - $width / 2 + $step * $::spare_site_width}]
      set low [expr {$origin + (($low - $origin) / $::spare_site_width) * $::spare_site_width}]
      set high [expr {$low + $width}]
      set corners [list [list $low $lower_y] [list $high $lower_y] [list $low [expr {$upper_y + $height}]] \
        [list $high [expr {$upper_y + $height}]]]
      set clear 1
      foreach corner $corners {
        if {[spare_in_boxes {*}$corner $keepouts]} {
          set clear 0
        }
      }
      if {$clear && [spare_free $lower_y $low $high] && [spare_free $upper_y $low $high]} {
        return [list $low $lower_y]
      }
    }
  }
  return {}
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    spare_error "net $name exists already"
  }
  return $net
}

# One cluster at a place: cells in a line along each row, fixed, every input
# on the tie cell's net, the flops on the clock and the scan enable.
proc spare_build {index place clock_net enable_net} {
  set block [ord::get_db_block]
  lassign $place x y
  set tie_net [spare_net spare_${index}_tie]
  set cells {}
  foreach functions [list $::spare_lower $::spare_upper] row_y [list $y [expr {$y + $::spare_row_height}]] {
    set row [lindex $::spare_rows($row_y) 0]
    set cell_x $x
    set count [dict create]
    foreach function $functions {
      dict incr count $function
      set number [dict get $count $function]
      set inst [odb::dbInst_create $block [spare_master $function] spare_${index}_${function}_$number]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
      lappend cells [list $function $inst]
    }
    spare_take [list $x $row_y $cell_x [expr {$row_y + $::spare_row_height}]]
  }
  foreach entry $cells {
    lassign $entry function inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$function eq "tie"} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        if {$function eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$function eq "flop" && $pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$function eq "flop" && $pin eq "SI"} {
          continue
        } else {
          $iterm connect $tie_net
        }
      }
    }
  }
  return [llength $cells]
}

# Supplies first, since global_connect passes over dont_touch cells. Then
# every spare but the flops, and each tie net, is dont_touch, so that repair
# leaves them alone. Flops stay free: the tree builder stops on a flop that
# is dont_touch.
proc spare_hold {} {
  global_connect
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Cluster centres: a grid of the given pitch over the core, and in each dense
# region the points of a finer grid that holds the coarse one. A region is a
# box, whose grid has half the pitch, or a box and a divisor of the pitch.
proc spare_grid_points {pitch dense_regions} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set half [expr {$pitch / 2}]
  set divisor 2
  foreach region $dense_regions {
    if {[llength $region] == 5} {
      set divisor [expr {max($divisor, [lindex $region 4])}]
    }
  }
  if {$pitch % $divisor} {
    spare_error "pitch $pitch does not divide by $divisor"
  }
  set step [expr {$pitch / $divisor}]
  set points {}
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $step} {
      set dx [expr {$x - [$core xMin] - $half}]
      set dy [expr {$y - [$core yMin] - $half}]
      set taken [expr {$dx % $pitch == 0 && $dy % $pitch == 0}]
      foreach region $dense_regions {
        set fine [expr {$pitch / ([llength $region] == 5 ? [lindex $region 4] : 2)}]
        if {$dx % $fine == 0 && $dy % $fine == 0 && [spare_in_boxes $x $y [list [lrange $region 0 3]]]} {
          set taken 1
        }
      }
      if {$taken} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Box around instances matching a pattern, the given share of them inside on
# each side, in DBU
proc spare_box_of {pattern share} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    spare_error "no instance matches $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set last [expr {[llength $xs] - 1}]
  set low [expr {int($share * $last)}]
  set high [expr {$last - $low}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# A box grown by a margin on each side, or by one margin across and another
# up and down
proc spare_grow {box margin {y_margin ""}} {
  lassign $box x_low y_low x_high y_high
  if {$y_margin eq ""} {
    set y_margin $margin
  }
  list [expr {$x_low - $margin}] [expr {$y_low - $y_margin}] [expr {$x_high + $margin}] [expr {$y_high + $y_margin}]
}

# Every macro's box, grown by its halo or not
proc spare_macro_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [spare_grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo]
    }
  }
  return $boxes
}

proc spare_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Build every cluster. A point inside one of the skipped boxes (macros and
# partitions) gets none. Any other point takes the nearest free place within
# half a pitch whose cells keep out of the skipped boxes and the keep-outs
# (halos, port-register strips), and a point without one is reported. The
# count goes to the log with the area.
proc spare_place_clusters {pitch dense_regions skipped keepouts clock enable} {
  set block [ord::get_db_block]
  set ::spare_flop [spare_flop_master]
  spare_index_rows
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm $enable] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    spare_error "no net on $clock or $enable"
  }
  set keepouts [concat $skipped $keepouts]
  set index 0
  set cells 0
  set missed 0
  foreach point [spare_grid_points $pitch $dense_regions] {
    lassign $point x y
    if {[spare_in_boxes $x $y $skipped]} {
      continue
    }
    set place [spare_find_place $x $y [expr {$pitch / 2}] $keepouts]
    if {![llength $place]} {
      incr missed
      puts [format "spare_cells: no free place near (%.2f, %.2f)" \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
      continue
    }
    incr cells [spare_build $index $place $clock_net $enable_net]
    incr index
  }
  spare_hold
  set area 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spare_cells: %d clusters, %d cells, %.1f um2, %d grid points without room, flop %s" \
    $index $cells [expr {double($area) / $dbu / $dbu}] $missed $::spare_flop]
  if {$index == 0} {
    spare_error "no cluster placed"
  }
}

# Registers behind the level's data ports: each input port's loads on a D
# pin and each output port's driver, through up to two buffers or
# inverters, as placed now. Scan ports and the scan enable reach registers
# all over the level, on their scan pins, and are left out.
proc spare_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [string match scan_* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] <= [$core xMin]} {
      set side west
    } elseif {[$box xMax] >= [$core xMax]} {
      set side east
    } else {
      continue
    }
    set front [list $net]
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
          if {$outward != [$iterm isOutputSignal]} {
            continue
          }
          if {[$master isSequential]} {
            if {$outward || [[$iterm getMTerm] getName] eq "D"} {
              dict set registers [$inst getName] [list $inst $side]
            }
          } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && ([$other isOutputSignal] != $outward) && ![[$other getNet] isSpecial]} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  dict values $registers
}

# Strips along the west and east edges of the core that hold nine in ten of
# the registers on that edge's ports, grown by a margin
proc spare_port_strips {margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west {}
  set east {}
  foreach entry [spare_port_registers] {
    lassign $entry inst side
    set box [$inst getBBox]
    if {$side eq "west"} {
      lappend west [$box xMax]
    } else {
      lappend east [$box xMin]
    }
  }
  set strips {}
  if {[llength $west]} {
    set west [lsort -integer $west]
    set edge [lindex $west [expr {int(0.9 * ([llength $west] - 1))}]]
    lappend strips [list [$core xMin] [$core yMin] [expr {min($edge + $margin, $middle)}] [$core yMax]]
  }
  if {[llength $east]} {
    set east [lsort -integer -decreasing $east]
    set edge [lindex $east [expr {int(0.9 * ([llength $east] - 1))}]]
    lappend strips [list [expr {max($edge - $margin, $middle)}] [$core yMin] [$core xMax] [$core yMax]]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "spare_cells: port register strips [lmap strip $strips {format %.1f-%.1f [expr {double([lindex $strip 0]) / $dbu}] [expr {double([lindex $strip 2]) / $dbu}]}] um"
  return $strips
}
