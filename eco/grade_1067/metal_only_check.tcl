# Figures of the routed metal-only ECO slice against the grade's slice

set here [file dirname [file normalize [info script]]]
source $here/../../tests/clock_wires/wire_procs.tcl

set report [open $::env(REPORTS_DIR)/eco.rpt a]
set base [open_block $::env(ECO_BASE)/6_final.odb]
set eco [open_block $::env(RESULTS_DIR)/5_route.odb]

# cut layer of a via by its name, from the cut shape of its definition
proc via_layer {name} {
  set via [[$::eco getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$::eco findVia $name]
  }
  if {$via ne "NULL"} {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        return [$layer getName]
      }
    }
  }
  return "via $name"
}

# cells, fill and taps included
set places [dict create]
foreach inst [$base getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set added 0
set resized 0
set moved 0
foreach inst [$eco getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  lassign [dict get $places $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  dict unset places $name
}
set removed [dict size $places]
foreach figure {added removed resized moved} {
  puts $report "cells_$figure: [set $figure]"
}

# Signal nets whose wire differs from the grade's, word for word, and the
# layers and via layers on which their shapes differ
set touched [split [string trim [read [open $::env(RESULTS_DIR)/eco_touched_nets.txt]]] \n]
set rerouted 0
set kept 0
set new_nets 0
set layers [dict create]
foreach net [$eco getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set base_net [$base findNet [$net getName]]
  if {$base_net eq "NULL"} {
    incr new_nets
    set base_shapes {}
  } elseif {[wire_words $base_net] eq [wire_words $net]} {
    incr kept
    continue
  } else {
    incr rerouted
    set base_shapes [wire_shapes $base_net]
  }
  set shapes [wire_shapes $net]
  foreach shape [concat [missing_shapes $shapes $base_shapes] [missing_shapes $base_shapes $shapes]] {
    if {[lindex $shape 0] eq "via"} {
      set layer [via_layer [lindex $shape 1]]
    } else {
      set layer [lindex $shape 0]
    }
    dict incr layers $layer
  }
}
puts $report "nets_rerouted: $rerouted of the grade's nets routed again ([llength $touched] touched), $new_nets new, $kept keep their wires"
puts $report "shapes changed by layer: [join [lmap {layer count} [lsort -stride 2 $layers] {format {%s %d} $layer $count}] {, }]"
close $report

if {$added || $removed || $resized || $moved} {
  utl::error FLW 9502 "metal_only_check: cells changed ($added added, $removed removed, $resized resized, $moved moved)"
}
