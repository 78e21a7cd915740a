# Specification targets that the sign-off command does not measure

# Run in a level's flow environment. The database is 3_place.odb unless
# TARGETS_DB names another one, such as 6_final.odb. The cell count is taken
# from 1_synth.odb unless TARGETS_SYNTH_DB names another database.
set level $::env(DESIGN_NAME)
set database 3_place.odb
if {[info exists ::env(TARGETS_DB)] && $::env(TARGETS_DB) ne ""} {
  set database $::env(TARGETS_DB)
}
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}

# targets by level
set utilisation_target(tiler_slice) 52.0
set utilisation_tolerance 2.0
set planned_cells(tiler_slice) 24000
set planned_cells(jimma_tiler) 30000
set cells_tolerance 20.0
set slvt_limit 28.0
set channel_limit 12.0

# The strip is given as 5:1, to one figure, so a ratio that rounds to 5 meets it.
set aspect_target(jimma_tiler) 5

set top_layer(tiler_slice) M6
set top_layer(jimma_tiler) M7
set south_pins(tiler_slice) {core_clk ring_clk scan_enable slice_id*}
set south_pins(jimma_tiler) {}

set failures 0
proc judge {passed line} {
  if {$passed} {
    puts "targets $::level $line: PASS"
  } else {
    puts "targets $::level $line: FAIL"
    incr ::failures
  }
}
proc names {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [lrange $items 0 9]
  if {[llength $items] > 10} {
    lappend shown ...
  }
  return " ([join $shown {, }])"
}
proc stop {message} {
  puts "targets $::level: FAIL ($message)"
  exit 1
}

if {![info exists top_layer($level)]} {
  stop "no targets for the design $level"
}
if {![file exists $database]} {
  stop "database $database missing"
}
if {[catch {read_db $database} message]} {
  stop "read_db $database: $message"
}
puts "targets $level: database $database"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Fill and decap cells are spacers in the ASAP7 LEF. Tap cells count as
# cells for the area but not for the SLVT share.
proc physical_only {master} {
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]] ||
                [string match FILLER* [$master getName]]}]
}

# A spare is free while its inputs hang on its cluster's tie cell (for a
# flop, its D input) and nothing reads a gate's output.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[$inst findITerm SI] eq "NULL" && [$net getITermCount] > 1 && ![string match TIE* [[$inst getMaster] getName]]} {
        return 0
      }
    } elseif {$pin ni {CLK SE SI} && ![string match spare_*_tie [$net getName]]} {
      return 0
    }
  }
  return 1
}

# utilisation: standard cells over the core less the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + [um $width] * [um $height]}]
    }
    continue
  }
  if {[physical_only $master]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string first _SL [$master getName]] >= 0} {
    incr slvt_cells
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
if {$free_area <= 0.0 || $cells == 0} {
  stop "no core area or no cells in $database"
}
set utilisation [expr {100.0 * $cell_area / $free_area}]
set cell_line [format "utilisation %.1f %% (%.0f um2 of cells in %.0f um2)" $utilisation $cell_area $free_area]
if {[info exists utilisation_target($level)]} {
  set low [expr {$utilisation_target($level) - $utilisation_tolerance}]
  set high [expr {$utilisation_target($level) + $utilisation_tolerance}]
  judge [expr {$utilisation >= $low && $utilisation <= $high}] \
    "$cell_line, target $utilisation_target($level) +/- $utilisation_tolerance %"
} else {
  puts "targets $level $cell_line, no target at this level"
}

# spare cells: count by function, area, the utilisation without them, and
# the distance from each logic cell to the nearest free spare of each
# function: the largest, the 99th percentile and the share within 12 um of
# route. Cells are taken on a 1 um raster, so the distances hold to 1 um.
set spares [dict create]
set spare_area 0.0
set raster [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![string match spare_* [$inst getName]]} {
    dict set raster [expr {int([um $x])}],[expr {int([um $y])}] 1
    continue
  }
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  regexp {^([A-Z]+[0-9]*)} [$master getName] -> function
  dict lappend spares $function [list [um $x] [um $y] [spare_free $inst]]
}

if {[dict size $spares]} {
  puts [format "targets %s utilisation without the spare cells %.1f %% (%.0f um2 of spares)" $level \
    [expr {100.0 * ($cell_area - $spare_area) / $free_area}] $spare_area]
  dict for {function places} $spares {
    set free [lsearch -all -inline -index 2 $places 1]
    set straight 0.0
    set route 0.0
    set farthest ""
    set within 0
    set routes {}
    if {[llength $free]} {
      foreach square [dict keys $raster] {
        lassign [split $square ,] x y
        set x [expr {$x + 0.5}]
        set y [expr {$y + 0.5}]
        set best_straight 1e9
        set best_route 1e9
        foreach place $free {
          set dx [expr {abs([lindex $place 0] - $x)}]
          set dy [expr {abs([lindex $place 1] - $y)}]
          set best_straight [expr {min($best_straight, hypot($dx, $dy))}]
          set best_route [expr {min($best_route, $dx + $dy)}]
        }
        set straight [expr {max($straight, $best_straight)}]
        if {$best_route > $route} {
          set route $best_route
          set farthest [format "(%.0f, %.0f)" $x $y]
        }
        incr within [expr {$best_route <= 12.0}]
        lappend routes $best_route
      }
      set routes [lsort -real $routes]
      set percentile [lindex $routes [expr {int(0.99 * ([llength $routes] - 1))}]]
      puts [format "targets %s spare %s: %d, %d free, farthest logic cell %.1f um straight, %.1f um of route at %s um,\
        %.1f %% of logic within 12 um of route, 99 %% within %.1f um" $level $function [llength $places] [llength $free] \
        $straight $route $farthest [expr {100.0 * $within / [dict size $raster]}] $percentile]
    } else {
      puts [format "targets %s spare %s: %d, none free" $level $function [llength $places]]
    }
  }
} else {
  puts "targets $level: no spare cells"
}

# SLVT share of the logic cells
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT %.1f %% (%d of %d cells), limit %.0f %%" $slvt_share $slvt_cells $cells $slvt_limit]

# synthesised cells against the planned size
set synth_database 1_synth.odb
if {[info exists ::env(TARGETS_SYNTH_DB)] && $::env(TARGETS_SYNTH_DB) ne ""} {
  set synth_database $::env(TARGETS_SYNTH_DB)
}
if {[file pathtype $synth_database] ne "absolute"} {
  set synth_database $::env(RESULTS_DIR)/$synth_database
}
if {![file exists $synth_database]} {
  stop "synthesised database $synth_database missing"
}
set synth_db [odb::dbDatabase_create]
if {[catch {odb::read_db $synth_db $synth_database} message]} {
  stop "read_db $synth_database: $message"
}
if {[$synth_db getChip] eq "NULL"} {
  stop "no design in $synth_database"
}
set synth_cells 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || [$master getType] eq "CORE_WELLTAP"} continue
  incr synth_cells
}
odb::dbDatabase_destroy $synth_db
set deviation [expr {100.0 * ($synth_cells - $planned_cells($level)) / $planned_cells($level)}]
judge [expr {abs($deviation) <= $cells_tolerance}] \
  [format "%d synthesised cells in %s, %+.1f %% from the planned %d, tolerance %.0f %%" \
     $synth_cells [file tail $synth_database] $deviation $planned_cells($level) $cells_tolerance]

# channels between the slices, west to east
if {$level eq "jimma_tiler"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tiler_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  judge [expr {[llength $slices] == 4}] "[llength $slices] tiler_slice instances placed, planned 4"
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set west [lindex $slices [expr {$index - 1}] 1]
    set east [lindex $slices $index 1]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    judge [expr {$channel > 0.0 && $channel <= $channel_limit}] \
      [format "channel %s to %s %.2f um, limit %.0f um" [$west getName] [$east getName] $channel $channel_limit]
  }

  # no two slices overlap, in either direction
  set overlaps 0
  foreach first $slices {
    foreach second $slices {
      set box [[lindex $first 1] getBBox]
      set other [[lindex $second 1] getBBox]
      if {[lindex $first 1] eq [lindex $second 1]} continue
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        incr overlaps
      }
    }
  }
  judge [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs of slices"
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline_line [format "outline %.2f x %.2f um, aspect ratio %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {[info exists aspect_target($level)]} {
  judge [expr {round($aspect) == $aspect_target($level)}] \
    [format "%s, target %d:1 to one figure" $outline_line $aspect_target($level)]
} else {
  puts "targets $level $outline_line, no target at this level"
}

# pin sides: a pin's side is the die edge nearest to its shape
set north_pins {}
set stray_south_pins {}
set unplaced_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend unplaced_pins $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set distance [dict create \
        west [expr {[$shape xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$shape xMax]}] \
        south [expr {[$shape yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$shape yMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      if {$side eq "north"} {
        lappend north_pins $name
      } elseif {$side eq "south"} {
        set allowed 0
        foreach pattern $south_pins($level) {
          if {[string match $pattern $name]} {
            set allowed 1
          }
        }
        if {!$allowed} {
          lappend stray_south_pins $name
        }
      }
    }
  }
}
set north_pins [lsort -unique $north_pins]
set stray_south_pins [lsort -unique $stray_south_pins]
judge [expr {![llength $unplaced_pins]}] "[llength $unplaced_pins] signal pins unplaced[names $unplaced_pins]"
judge [expr {![llength $north_pins]}] "[llength $north_pins] signal pins on the north edge[names $north_pins]"
if {[llength $south_pins($level)]} {
  set south_rule "only $south_pins($level) allowed"
} else {
  set south_rule "none allowed"
}
judge [expr {![llength $stray_south_pins]}] \
  "[llength $stray_south_pins] other signal pins on the south edge[names $stray_south_pins], $south_rule"

# routing layers: the wires of a routed database, else the flow's settings
set tech [ord::get_db_tech]
set limit_layer [$tech findLayer $top_layer($level)]
if {$limit_layer eq "NULL"} {
  stop "layer $top_layer($level) not in the technology"
}
set limit_level [$limit_layer getRoutingLevel]
set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set highest 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set highest [expr {max($highest, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    }
  }
  if {$highest > $limit_level} {
    lappend high_nets [$net getName]
  }
}
if {$routed_nets} {
  judge [expr {![llength $high_nets]}] \
    "[llength $high_nets] of $routed_nets routed signal nets above $top_layer($level)[names $high_nets]"
} else {
  foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($variable)]} {
      stop "no routed nets and $variable unset"
    }
  }
  set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$max_layer eq "NULL"} {
    stop "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) not in the technology"
  }
  judge [expr {[$max_layer getRoutingLevel] <= $limit_level}] \
    "no routed nets, so the flow's settings are judged: MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER),\
     MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer($level)"
}

if {$failures} {
  puts "targets $level: FAIL ($failures)"
  exit 1
}
puts "targets $level: PASS"
