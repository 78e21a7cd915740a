# Wires and pins of two databases, compared net by net

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# segments and vias of a net's wire, one sorted entry each
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "via [$via getName] $box"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] $box"
      }
    }
  }
  return [lsort $shapes]
}

# the wire's encoding, one opcode and operand per entry
proc wire_words {net} {
  set wire [$net getWire]
  set words {}
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend words [$wire getOpcode $index]:[$wire getData $index]
    }
  }
  return $words
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# shapes of the first list that the second lacks, counting repeats
proc missing_shapes {wanted present} {
  set count [dict create]
  foreach shape $present {
    dict incr count $shape
  }
  set missing {}
  foreach shape $wanted {
    if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
      dict incr count $shape -1
    } else {
      lappend missing $shape
    }
  }
  return $missing
}
