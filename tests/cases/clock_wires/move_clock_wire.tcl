# Bad input of the clock-wire check: one clock net's wire one track higher

read_db $::env(CLOCK_WIRES_SOURCE)
set block [ord::get_db_block]
set shift [[[ord::get_db_tech] findLayer M2] getPitch]

# A wire's steps as decoded, or nothing for a wire with patch rectangles,
# whose offsets the decoder does not give out.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
      } default {
        return {}
      }
  }
  return $steps
}

# first clock net by name, leaves before the rest, whose wire can be
# written again
set leaves {}
set others {}
foreach candidate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$candidate getSigType] ne "CLOCK" || [$candidate getWire] eq "NULL"} {
    continue
  }
  if {[string match clknet_leaf_* [$candidate getName]]} {
    lappend leaves $candidate
  } else {
    lappend others $candidate
  }
}
set net ""
foreach candidate [concat $leaves $others] {
  if {[llength [set steps [wire_steps [$candidate getWire]]]]} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "no clock net wire without patch rectangles"
}

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set junctions [dict create]
foreach step $steps {
  set arguments [lrange $step 1 end]
  switch -- [lindex $step 0] {
    path {
      $encoder newPath {*}$arguments
    }
    junction {
      lassign $arguments junction type
      $encoder newPath [dict get $junctions $junction] $type
    }
    short {
      lassign $arguments junction layer type
      $encoder newPathShort [dict get $junctions $junction] $layer $type
    }
    point {
      lassign $arguments old x y extension
      set y [expr {$y + $shift}]
      if {$extension eq ""} {
        dict set junctions $old [$encoder addPoint $x $y]
      } else {
        dict set junctions $old [$encoder addPoint $x $y $extension]
      }
    }
    via {
      dict set junctions [lindex $arguments 0] [$encoder addVia [lindex $arguments 1]]
    }
    tech_via {
      dict set junctions [lindex $arguments 0] [$encoder addTechVia [lindex $arguments 1]]
    }
    iterm {
      $encoder addITerm {*}$arguments
    }
    bterm {
      $encoder addBTerm {*}$arguments
    }
  }
}
$encoder end
puts "moved the wire of [$net getName] up by $shift database units"
write_db $::env(CLOCK_WIRES_MOVED)
