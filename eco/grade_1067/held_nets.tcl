# Held nets: a routed database in which only some nets are routed again

# Patch rectangles (RECT words) of one wire
proc wire_patch_count {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set word [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$word == $odb::dbWireDecoder_RECT} {
      incr count
    }
  }
  return $count
}

# Patch rectangles of every routed net in a DEF file, by net name. The wire
# path iterator skips them, so they are read from the DEF writer's output.
proc held_patches {path} {
  set patches [dict create]
  set stream [open $path]
  set in_nets 0
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {^\s+- (\S+)} $line -> net_name]} {
      set name $net_name
    }
    if {$in_nets && [regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                       $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $stream
  return $patches
}

# A held net becomes special for the route stage, with every shape of its
# wire as a special wire, and the wire itself is detached from it, because
# the router's writer destroys every wire that is not FIXED. Its global
# route goes to the guide file, since the route stage crashed on special
# nets with guides (signal 11 in GlobalRouter::mergeSegments), and its pins
# drop their preferred access points, which the writer would otherwise set
# from access points that it had just destroyed (signal 11 in
# dbITerm::setAccessPoint). Returns the wire's id.
proc hold_net {net patches guide_stream} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $guide_stream [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  $net clearGuides

  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  return [$wire getId]
}

# Every signal net with a wire is held for the route stage. The lists go to
# the results folder, for held_free.tcl and held_release.tcl, with each
# wire's patch count, which the release checks.
#
# Hold only wires that no extraction has touched in this session. The RC
# segment step of extract_parasitics writes every wire again without its
# patch rectangles, which is how run S12 lost its min-area patches, so a
# session that holds nets reads its parasitics from a SPEF.
proc hold_nets {} {
  set block [ord::get_db_block]
  write_def $::env(OBJECTS_DIR)/held_nets.def
  set patches [held_patches $::env(OBJECTS_DIR)/held_nets.def]
  set count 0
  set patch_total 0
  set stream [open $::env(RESULTS_DIR)/held_nets.txt w]
  set guide_stream [open $::env(RESULTS_DIR)/held_guides.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set patch_count [wire_patch_count [$net getWire]]
    set wire [hold_net $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}] $guide_stream]
    dict unset patches $name
    puts $stream "$name $wire $patch_count"
    incr count
    incr patch_total $patch_count
  }
  close $stream
  close $guide_stream
  if {[dict size $patches]} {
    error "patch rectangles of [dict size $patches] DEF nets not matched, first [lindex [dict keys $patches] 0]"
  }
  if {$count && !$patch_total} {
    error "none of the $count held wires has a patch rectangle, so they were written again, as extraction does, before the hold"
  }
  puts "hold_nets: $count nets held with $patch_total patch rectangles"
  file delete $::env(RESULTS_DIR)/freed_nets.txt
  return $count
}

# guides from the guide file for the named nets, and the file without them
proc restore_guides {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  set kept {}
  set stream [open $::env(RESULTS_DIR)/held_guides.txt]
  while {[gets $stream line] >= 0} {
    lassign $line name layer via_layer x1 y1 x2 y2 congested
    if {![dict exists $names $name]} {
      lappend kept $line
      continue
    }
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via_layer \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    incr restored
  }
  close $stream
  set stream [open $::env(RESULTS_DIR)/held_guides.txt w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  return $restored
}

# held nets, each with its wire's id and patch count
proc held_names {} {
  set stream [open $::env(RESULTS_DIR)/held_nets.txt]
  set names [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(.+) (\d+) (\d+)$} $line -> name wire patch_count]} {
      dict set names $name [list $wire $patch_count]
    }
  }
  close $stream
  return $names
}

proc write_held_names {names} {
  set stream [open $::env(RESULTS_DIR)/held_nets.txt w]
  dict for {name entry} $names {
    puts $stream "$name $entry"
  }
  close $stream
}

# A held net without its special wires, and with its own wire attached
# again or, where it is routed anew, destroyed
proc release_net {net wire_id keep} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [odb::dbWire_getWire [ord::get_db_block] $wire_id]
  if {$keep} {
    $wire attach $net
  } else {
    odb::dbWire_destroy $wire
  }
}
