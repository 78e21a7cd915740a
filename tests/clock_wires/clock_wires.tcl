# Clock wires of the ECO slice against the base slice

# A clock net with the base's pins must keep its wire word for word, patches
# included. A leaf that new flops joined must keep every via and all the
# metal of its base wire and may only add branches. Any other change to the
# clock tree fails.
foreach variable {CLOCK_WIRES_BASE CLOCK_WIRES_ECO} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "clock_wires: FAIL (no database in $variable)"
    exit 1
  }
}

source [file join [file dirname [info script]] wire_procs.tcl]

# Base shapes that the ECO's metal no longer covers. A via must be there as
# it was. A segment may be split or merged with a branch, so it counts as
# kept where segments on its layer cover its length at its full width.
proc uncovered_shapes {base_shapes eco_shapes} {
  set by_layer [dict create]
  foreach shape $eco_shapes {
    dict lappend by_layer [lindex $shape 0] [lrange $shape end-3 end]
  }
  set uncovered {}
  foreach shape [missing_shapes $base_shapes $eco_shapes] {
    if {[lindex $shape 0] eq "via"} {
      lappend uncovered $shape
      continue
    }
    lassign [lrange $shape end-3 end] x1 y1 x2 y2
    set boxes [expr {[dict exists $by_layer [lindex $shape 0]] ? [dict get $by_layer [lindex $shape 0]] : {}}]
    if {![covered $x1 $y1 $x2 $y2 $boxes] && ![covered $y1 $x1 $y2 $x2 [lmap box $boxes {lassign $box a b c d; list $b $a $d $c}]]} {
      lappend uncovered $shape
    }
  }
  return $uncovered
}

# whether boxes that span y1 to y2 cover x1 to x2 without a gap
proc covered {x1 y1 x2 y2 boxes} {
  set spans {}
  foreach box $boxes {
    lassign $box a b c d
    if {$b <= $y1 && $d >= $y2 && $c > $x1 && $a < $x2} {
      lappend spans [list $a $c]
    }
  }
  set reach $x1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a c
    if {$a > $reach} {
      return 0
    }
    set reach [expr {max($reach, $c)}]
  }
  return [expr {$reach >= $x2}]
}

set base [open_block $::env(CLOCK_WIRES_BASE)]
set eco [open_block $::env(CLOCK_WIRES_ECO)]

set identical 0
set extended 0
set added_shapes 0
set faults {}
foreach net [$base getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  set eco_net [$eco findNet $name]
  if {$eco_net eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  set base_words [wire_words $net]
  set eco_words [wire_words $eco_net]
  set base_pins [net_pins $net]
  set eco_pins [net_pins $eco_net]
  if {![llength $base_words]} {
    lappend faults "$name has no wire in the base"
    continue
  }
  set new_pins [missing_shapes $eco_pins $base_pins]
  set shapes [wire_shapes $net]
  set eco_shapes [wire_shapes $eco_net]
  set moved [uncovered_shapes $shapes $eco_shapes]
  if {[llength [missing_shapes $base_pins $eco_pins]]} {
    lappend faults "$name lost pins: [missing_shapes $base_pins $eco_pins]"
  } elseif {$eco_words eq $base_words} {
    incr identical
  } elseif {[llength $new_pins] && ![llength $moved]} {
    incr extended
    set added [missing_shapes $eco_shapes $shapes]
    incr added_shapes [llength $added]
    puts "clock_wires: $name keeps its base metal and adds [llength $added] shapes for [join $new_pins {, }]"
  } elseif {[llength $moved]} {
    lappend faults "$name: [llength $moved] of [llength $shapes] base shapes moved or gone, first ([lindex $moved 0])"
  } else {
    lappend faults "$name: wire written differently, [llength $base_words] words in the base, [llength $eco_words] here"
  }
}
set clock_nets [expr {$identical + $extended + [llength $faults]}]

foreach net [$eco getNets] {
  if {[$net getSigType] eq "CLOCK" && [$base findNet [$net getName]] eq "NULL"} {
    lappend faults "[$net getName] is a new clock net"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "clock_wires: $fault"
}
if {[llength $faults]} {
  puts "clock_wires: FAIL ([llength $faults] of $clock_nets clock nets differ from the base)"
  exit 1
}
puts "clock_wires: PASS ($clock_nets clock nets: $identical identical, $extended with new sinks keep their base\
  metal and add $added_shapes shapes)"
