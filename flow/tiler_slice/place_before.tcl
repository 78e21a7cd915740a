# Before global placement: output registers next to their pins

# Each output port's register is placed in the row of its pin, in the outermost
# free sites of that edge, before global placement. The placer otherwise puts
# half of the east chain register up to 90 um west of its pins (run S7), where
# its x1 flop drives the whole width of the slice. The registers are released
# after global placement, so repair can still size them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::edge_gap [expr {round(1.0 * $dbu)}]
set flops_per_row 2

proc single_input_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# register behind each output port, through at most two inverters or buffers
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [single_input_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }

  # The ring's ports have 4 ns each side, and its output registers at the
  # east edge shared a ring_clk leaf with the ring node at the west edge, whose
  # slew reached 114 ps against 60 (run S9).
  if {[string match ring_* [$bterm getName]]} {
    continue
  }
  set flop [port_register $bterm]
  if {$flop eq ""} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$core xMin]} {
    set side west
  } elseif {[$box xMax] >= [$core xMax]} {
    set side east
  } else {
    continue
  }
  lappend port_registers [list [expr {([$box yMin] + [$box yMax]) / 2}] $side $flop]
}
if {[llength $port_registers] < 300} {
  error "place_before: only [llength $port_registers] output registers found behind the edge pins"
}

# rows by height, with the sites that fixed cells (taps) hold
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
foreach entry $rows {
  set row [lindex $entry 1]
  set ::taken($row) {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    set y [lindex $entry 0]
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      lappend ::taken([lindex $entry 1]) [list [$box xMin] [$box xMax]]
    }
  }
}

proc overlaps {intervals low high} {
  foreach interval $intervals {
    if {$low < [lindex $interval 1] && $high > [lindex $interval 0]} {
      return 1
    }
  }
  return 0
}

# outermost free position in one row, or -1
proc free_x {row side width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  if {$side eq "east"} {
    set x [expr {[$box xMax] - $::edge_gap - $width}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    while {$x >= [$box xMin]} {
      if {![overlaps $::taken($row) $x [expr {$x + $width}]]} {
        return $x
      }
      incr x -$site
    }
  } else {
    set x [expr {$origin + (($::edge_gap + $site - 1) / $site) * $site}]
    while {$x + $width <= [$box xMax]} {
      if {![overlaps $::taken($row) $x [expr {$x + $width}]]} {
        return $x
      }
      incr x $site
    }
  }
  return -1
}

# Each register goes to the free row nearest its pin that reaches the edge,
# at most two a row.
set ::pre_placed_registers {}
foreach entry [lsort -integer -index 0 $port_registers] {
  lassign $entry pin_y side flop
  set width [[$flop getMaster] getWidth]
  set candidates {}
  foreach row_entry $rows {
    set row_box [[lindex $row_entry 1] getBBox]
    if {($side eq "east" && [$row_box xMax] < [$core xMax] - $::edge_gap) ||
        ($side eq "west" && [$row_box xMin] > [$core xMin] + $::edge_gap)} {
      continue
    }
    lappend candidates [list [expr {abs([lindex $row_entry 0] + $row_height / 2 - $pin_y)}] [lindex $row_entry 1]]
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    if {[incr used($row,$side) 0] >= $flops_per_row} {
      continue
    }
    set x [free_x $row $side $width]
    if {$x < 0} {
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lappend ::taken($row) [list $x [expr {$x + $width}]]
    incr used($row,$side)
    lappend ::pre_placed_registers $flop
    set placed 1
    break
  }
  if {!$placed} {
    error "place_before: no room for [$flop getName] near its pin"
  }
}
# Each lane's skid register goes beside its output register. Its mux then sits
# at the east edge with the ready input that selects it, rather than at the
# west edge beside the input pins, which sent the select of lane 3 across
# the slice and back in run S8's first route.
set skid_count 0
foreach flop $::pre_placed_registers {
  set name [$flop getName]
  if {![string match *.u_skid.out_data* $name]} {
    continue
  }
  set skid [$block findInst [string map {.u_skid.out_data .u_skid.skid_data} $name]]
  if {$skid eq "NULL"} {
    error "place_before: no skid register beside $name"
  }
  set row ""
  foreach row_entry $rows {
    set row_box [[lindex $row_entry 1] getBBox]
    if {[lindex $row_entry 0] == [lindex [$flop getLocation] 1] &&
        [$row_box xMin] <= [lindex [$flop getLocation] 0] && [$row_box xMax] > [lindex [$flop getLocation] 0]} {
      set row [lindex $row_entry 1]
    }
  }
  set x [free_x $row east [[$skid getMaster] getWidth]]
  if {$x < 0} {
    error "place_before: no room for [$skid getName] beside $name"
  }
  $skid setOrient [$row getOrient]
  $skid setLocation $x [[$row getBBox] yMin]
  $skid setPlacementStatus FIRM
  lappend ::taken($row) [list $x [expr {$x + [[$skid getMaster] getWidth]}]]
  lappend ::pre_placed_registers $skid
  incr skid_count
}
if {$skid_count != 128} {
  error "place_before: expected the 128 data bits of the four lanes' skid registers, found $skid_count"
}
puts "place_before: [llength $::pre_placed_registers] output and skid registers placed at their pins"
