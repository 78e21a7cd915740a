# Clock groups balanced again on extracted parasitics

# The tree stage balanced the groups on placement estimates, and the top's
# own branches, which are mostly wire, came out up to 108 ps faster once
# routed (run T10). Here each slice feed and each branch gets the number of
# pad buffers that brings the slices' flops and the top's port registers
# closest to their common mean at both corners, which may be fewer than the
# tree stage put in. Pads go in at the group's root and come out nearest it.
source $::env(LEVEL_CTS_TCL)
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts cts_procs.tcl]

set scenes {WC BC}
set window 30.0
set block [ord::get_db_block]

# top registers behind the functional ports, by side
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match {*_rst_n} [get_name $port]] && ![string match {scan_*} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match {scan_*} [get_name $port]]} {
      lappend outputs $port
    }
  }
  set instances {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set instances [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set middle [expr {([[$::block getDieArea] xMin] + [[$::block getDieArea] xMax]) / 2}]
  set pins [dict create west {} east {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $instances $name]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set side [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}]
    dict lappend pins $side $pin
  }
  return $pins
}

# pads on a group's root, nearest first
proc group_pads {clock group} {
  set prefix clock_pad_${clock}_[string map {u_ {}} $group]_
  set pads {}
  foreach inst [$::block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend pads [list [string range [$inst getName] [string length $prefix] end] $inst]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $pads] {lindex $entry 1}]
}

# Worst distance from the mean over the scenes, with each group moved by its
# pad change times the delay of one pad.
proc window_error {clock changes} {
  set worst 0.0
  foreach scene $::scenes {
    set samples {}
    foreach group [dict keys $::arrivals($clock,$scene)] {
      set shift [expr {[dict get $changes $group] * $::pad_delay($scene)}]
      foreach time [dict get $::arrivals($clock,$scene) $group] {
        lappend samples [expr {$time + $shift}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
    foreach time $samples {
      set worst [expr {max($worst, abs($time - $mean))}]
    }
  }
  return $worst
}

# one pad's delay, from the pads that the tree stage put in
sta::worst_slack_cmd max
foreach scene $scenes {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clock_pad_* [$inst getName]]} {
      continue
    }
    set input [clock_pin_arrival [get_pins [$inst getName]/A] $scene]
    set output [clock_pin_arrival [get_pins [$inst getName]/Y] $scene]
    set total [expr {$total + $output - $input}]
    incr count
  }
  if {!$count} {
    error "repair: no pad buffer from the tree stage to measure"
  }
  set pad_delay($scene) [expr {$total / $count}]
  puts [format "repair: one pad %.1f ps at %s (mean of %d)" $pad_delay($scene) $scene $count]
}

foreach clock $::level_clocks {
  set port_pins [port_register_pins $clock]
  set roots [dict create]
  foreach side {west east} {
    dict set roots $side clock_${side}_$clock
  }
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    dict set roots $slice clock_feed_${clock}_[string map {u_ {}} $slice]_1
  }

  # arrivals by group: each port register, and each slice's pin plus its
  # own insertion delay
  foreach scene $scenes {
    set insertion [view_insertion_delay $scene $clock]
    set arrivals($clock,$scene) [dict create]
    foreach side {west east} {
      dict set arrivals($clock,$scene) $side [lmap pin [dict get $port_pins $side] {clock_pin_arrival $pin $scene}]
    }
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      dict set arrivals($clock,$scene) $slice [list [expr {[clock_pin_arrival [get_pins $slice/$clock] $scene] + $insertion}]]
    }
  }

  # Change one group by one pad at a time while that narrows the window.
  set changes [dict create]
  foreach group [dict keys $roots] {
    dict set changes $group 0
    set existing($group) [llength [group_pads $clock $group]]
  }
  set error [window_error $clock $changes]
  puts [format "repair: %s window %.1f ps before" $clock $error]
  while {1} {
    set best ""
    foreach group [dict keys $roots] {
      foreach step {-1 1} {
        set trial [dict get $changes $group]
        incr trial $step
        if {$trial < -$existing($group)} {
          continue
        }
        set candidate [dict replace $changes $group $trial]
        set trial_error [window_error $clock $candidate]
        if {$trial_error < $error - 0.1} {
          set error $trial_error
          set best $candidate
        }
      }
    }
    if {$best eq ""} {
      break
    }
    set changes $best
  }
  puts [format "repair: %s window %.1f ps expected, pad changes %s" $clock $error $changes]

  dict for {group change} $changes {
    set root [$block findInst [dict get $roots $group]]
    if {$root eq "NULL"} {
      error "repair: root [dict get $roots $group] of $clock $group not found"
    }
    set pads [group_pads $clock $group]
    set next [expr {[llength $pads] + 1}]
    foreach inst $pads {
      if {[regexp {_(\d+)$} [$inst getName] -> number]} {
        set next [expr {max($next, $number + 1)}]
      }
    }
    for {set index 0} {$index < -$change} {incr index} {
      remove_pad $root [[lindex $pads $index] getName]
      lappend ::repair_touched_nets [[$root findITerm A] getNet]
    }
    for {set index 0} {$index < $change} {incr index} {
      add_pad $root clock_pad_${clock}_[string map {u_ {}} $group]_[expr {$next + $index}]
    }
  }
}
