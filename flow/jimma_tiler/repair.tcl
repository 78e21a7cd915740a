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

# One parasitics file for each corner, as sign-off reads them. Read once for
# both, the fast corner's hold here came out 8 ps better than at sign-off,
# where 22 port paths missed by up to 3.2 ps (run T12).
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_repair_routed.spef
}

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

# Port registers against the mean of all the top's registers, which the
# port budgets count from. The input registers at the west die edge hang on
# leaf buffers that their branch buffers feed over the first buffer macro,
# about 55 um away, and arrived up to 55 ps after that mean at SS in run T12,
# against the sign-off bound of 5% of the period. A smaller leaf buffer puts
# less load on that long net: each leaf of a port register more than three
# quarters of the bound from the mean takes the size that brings its port
# registers closest to the mean at both corners.
proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc leaf_deviation {pins means} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach scene $::scenes {
    foreach pin $pins {
      set worst [expr {max($worst, abs([clock_pin_arrival $pin $scene] - [dict get $means $scene]))}]
    }
  }
  return $worst
}

set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach clock $::level_clocks {
  set bound [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  set registers [top_registers $clock]
  set means [dict create]
  foreach scene $scenes {
    dict set means $scene [register_mean $registers $scene]
  }

  set by_leaf [dict create]
  dict for {side pins} [port_register_pins $clock] {
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend by_leaf [$net getName] $pin
    }
  }

  set resized 0
  dict for {leaf pins} $by_leaf {
    set deviation [leaf_deviation $pins $means]
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    if {$deviation <= 0.75 * $bound || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set best [list [[$driver getMaster] getName] $deviation]
    foreach size $leaf_sizes {
      replace_cell [get_cells [$driver getName]] $size
      set trial [leaf_deviation $pins $means]
      if {$trial < [lindex $best 1] - 0.5} {
        set best [list $size $trial]
      }
    }
    replace_cell [get_cells [$driver getName]] [lindex $best 0]
    puts [format "repair: %s leaf %s %.1f ps from the mean, %.1f ps as %s" $clock $leaf $deviation \
      [lindex $best 1] [lindex $best 0]]
    incr resized
  }

  set worst 0.0
  set all_ports [concat {*}[dict values $by_leaf]]
  foreach scene $scenes {
    set mean [register_mean $registers $scene]
    foreach pin $all_ports {
      set worst [expr {max($worst, abs([clock_pin_arrival $pin $scene] - $mean))}]
    }
  }
  puts [format "repair: %s port registers at most %.1f ps from the mean of all registers (bound %.1f), %d leaves resized" \
    $clock $worst $bound $resized]
}

# Slice inputs driven from the top

# The slices' timing views are written with a BUFx4 driving every input, and
# their setup and hold constraints are single values, so they hold only for
# inputs about that sharp. In run T15 scan_in[10] reached u_slice0 at 530 ps
# over 187 um of wire from a BUFx3 at the die edge, and flat timing read
# 166 ps less setup slack on it than the top's sign-off, against about 40 ps
# on the sharp scan inputs. Each top net into a slice input slower than
# 120 ps at SS gets a chain of LVT BUFx6f along an L from its driver (up or
# down first, then across to the pin), one every 100 um at most, the last one
# beside the pin. A repeater every 50 um with R-vt BUFx4 (run T16) cost 65 ps
# a stage and broke flat setup on four other scan inputs. The functional
# inputs stayed at or below 101 ps in run T15, so this reaches the scan, ring
# and lane-ready inputs only.
set input_slew_limit 120.0
set repeater_step 100.0
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# macro outlines, with abutting macros merged
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
}
set blocked {}
foreach box [lsort -real -index 0 $outlines] {
  lassign $box left bottom right top
  set last [lindex $blocked end]
  if {[llength $last] && $left <= [lindex $last 2] + 2.0 && $bottom < [lindex $last 3] && $top > [lindex $last 1]} {
    lassign $last last_left last_bottom last_right last_top
    lset blocked end [list $last_left [expr {min($bottom, $last_bottom)}] [expr {max($right, $last_right)}] \
      [expr {max($top, $last_top)}]]
  } else {
    lappend blocked $box
  }
}

# A point on a macro moves across to the nearer side edge, 1 um clear of it.
proc clear_of_macros {x y} {
  foreach box $::blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left - 1.0 : $right + 1.0}]
    }
  }
  return [list $x $y]
}

proc point_location {iterm_or_bterm} {
  lassign [$iterm_or_bterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm_or_bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

sta::worst_slack_cmd max
set slow_inputs {}
foreach pin [get_pins {u_slice0/* u_slice1/* u_slice2/* u_slice3/*}] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $input_slew_limit} {
    lappend slow_inputs [list $iterm $driver $slew]
  }
}

set repeaters 0
foreach entry $slow_inputs {
  lassign $entry iterm driver slew
  set net [$iterm getNet]
  if {$driver eq "NULL"} {
    set start [point_location [lindex [$net getBTerms] 0]]
  } else {
    set start [point_location $driver]
  }
  set end [point_location $iterm]
  lassign $start start_x start_y
  lassign $end end_x end_y
  set rise [expr {abs($end_y - $start_y)}]
  set length [expr {$rise + abs($end_x - $start_x)}]
  set count [expr {max(1, int(ceil($length / $repeater_step)))}]
  set side [expr {$end_x > $start_x ? -1.0 : 1.0}]

  set feed $net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$index == $count} {
      set point [list [expr {$end_x + 2.0 * $side}] $end_y]
    } elseif {$distance <= $rise} {
      set point [list $start_x [expr {$start_y + ($end_y > $start_y ? $distance : -$distance)}]]
    } else {
      set point [list [expr {$start_x - $side * ($distance - $rise)}] $end_y]
    }
    incr repeaters
    set repeater [odb::dbInst_create $block $repeater_master slice_input_repeater_$repeaters]
    set output [odb::dbNet_create $block slice_input_net_$repeaters]
    lassign [clear_of_macros {*}$point] x y
    $repeater setLocation [dbu $x] [dbu $y]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $output
    set feed $output
  }
  $iterm disconnect
  $iterm connect $feed
  lappend ::repair_touched_nets $net
  puts [format "repair: %s/%s at %.1f ps over %.1f um, %d repeaters" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $length $count]
}
puts "repair: [llength $slow_inputs] slice inputs over $input_slew_limit ps, $repeaters repeaters"

# Hold on the port paths, with buffers only. The east registers arrive about
# 45 ps after the mean at FF, where the wire-heavy east branch is slow against
# the cells, so their input paths need delay. The slow HB delay cells, which
# the general hold repair below may use, put two of 106 and 135 ps on
# tile_ready[2] in run T12 and broke its setup at SS.
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_check 1.2 [get_cells -hierarchical -filter "ref_name =~ fake*"]

# The port budgets count from one register near the mean, which each
# session picks again from its own arrivals, and at FF such registers differ
# by up to 10 ps in early arrival. Sign-off's pick read the primitive input
# paths 9.5 ps tighter than the flow's (327.6 ps against 337.1 ps at FF, run
# T14), so those paths are repaired here with 12 ps more hold. The
# constraints are read again after this step.
set_input_delay {*}$::core_outside -min -12 [get_ports {prim_valid prim_data* prim_last}]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40 -verbose
