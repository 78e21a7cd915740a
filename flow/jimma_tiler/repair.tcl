# Clock groups balanced again on extracted parasitics

# The tree stage padded the groups on placement estimates, which read the
# top's wire-heavy branches slow. Each slice feed and branch gets the pad count
# that brings the port registers and the slices' flops closest to their common
# mean at both corners.
source $::env(LEVEL_CTS_TCL)
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts cts_procs.tcl]

set scenes {WC BC}
set block [ord::get_db_block]

# The base grade's common stage leaves the flow's barred cells free, and the
# top's repair took an HB1xp67 delay cell as the repeater of a 126 um wire
# (run T22, 417 ps of slew in sign-off), so the top bars them here as well.
set_dont_use $::env(DONT_USE_CELLS)

# Read for each corner, as sign-off does. Read once, the fast corner's hold
# comes out better than sign-off's.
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
  set pins [dict create input {} west {} east {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $instances $name]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict lappend pins [register_side [lindex [$inst getLocation] 0]] $pin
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
  foreach side {input west east} {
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
    foreach side {input west east} {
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
  set pad_changes($clock) $changes
  set pad_roots($clock) $roots
}

# Port register window

# The tree buffers above the port registers at either end of the window, and
# a slice feed's pads, are resized one at a time, with the pad changes above
# counted in. A change must narrow the worst corner's window by 0.5 ps, keep
# port skew within the grade's aim (45 ps where sign-off allows 53.3 ps at
# 937.5 MHz, 41.9 of 46.9 ps at 1066.7 MHz) and slow no register's clock edge
# past the slowest one before. The window is aimed at 25 ps, which
# leaves 5 ps of the 30 ps bound for the second detailed route.
#
# This runs before the pads go in, because a buffer put into a net or taken
# out leaves the net partly unannotated and misreads its neighbours.
set window_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
source $::env(GRADE_BUDGETS)
set port_skew_limit $port_skew_aim
set window_aim 25.0

proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc register_clock_loads {inst} {
  set pins {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Window error, port skew and clock pin slew of one clock as it will stand
# after the pad changes, and the samples at both ends of the window in each
# scene (a port register's clock pin, or a slice's).
proc window_state {clock slew_pins} {
  sta::worst_slack_cmd max
  set error 0.0
  set skew 0.0
  set ends {}
  foreach scene $::scenes {
    set samples {}
    foreach pin $::window_ports($clock) group $::window_groups($clock) {
      set time [expr {[clock_pin_arrival $pin $scene] + [dict get $::window_shifts($clock,$scene) $group]}]
      if {![string match u_slice* $group]} {
        set skew [expr {max($skew, abs($time - $::register_means($clock,$scene)))}]
      } else {
        set time [expr {$time + $::window_insertion($clock,$scene)}]
      }
      lappend samples $time
    }
    set mean [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
    foreach sample $samples {
      set error [expr {max($error, abs($sample - $mean))}]
    }
    set order [lsort -real -indices $samples]
    lappend ends [lindex $::window_ports($clock) [lindex $order 0]] [lindex $::window_ports($clock) [lindex $order end]]
  }
  set slew [clock_pin_slew [concat $::window_ports($clock) $slew_pins]]
  return [list $error $skew $slew [lsort -unique $ends]]
}

# Buffers that set a sample's arrival: from a port register's leaf up to the
# scripted branch, or the pads of a slice feed whose pads stay as they are.
proc window_buffers {clock pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set slice [[$inst getMaster] isBlock]
  if {$slice && [dict get $::pad_changes($clock) [$inst getName]] != 0} {
    return {}
  }
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {$slice} {
      if {[string match clock_pad_*_slice* $name]} {
        lappend buffers $inst
      } elseif {![string match clock_feed_* $name]} {
        break
      }
    } elseif {[string match clock_* $name]} {
      break
    } else {
      lappend buffers $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

foreach clock $::level_clocks {
  set window_ports($clock) {}
  set window_groups($clock) {}
  dict for {side pins} [port_register_pins $clock] {
    foreach pin $pins {
      lappend window_ports($clock) $pin
      lappend window_groups($clock) $side
    }
  }
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend window_ports($clock) [get_pins $slice/$clock]
    lappend window_groups($clock) $slice
  }

  # group shifts from the pad changes, and the mean of all the top's
  # registers that the port budgets count from
  set registers [top_registers $clock]
  foreach side {input west east} {
    set side_count($side) [llength [register_clock_pins $clock $side]]
  }
  foreach scene $scenes {
    set window_insertion($clock,$scene) [view_insertion_delay $scene $clock]
    set window_shifts($clock,$scene) [dict create]
    dict for {group change} $pad_changes($clock) {
      dict set window_shifts($clock,$scene) $group [expr {$change * $pad_delay($scene)}]
    }
    set shift 0.0
    set count 0
    foreach side {input west east} {
      set shift [expr {$shift + $side_count($side) * [dict get $window_shifts($clock,$scene) $side]}]
      incr count $side_count($side)
    }
    set register_means($clock,$scene) [expr {[register_mean $registers $scene] + $shift / $count}]
  }

  lassign [window_state $clock {}] error skew slew ends
  set slew_limit [clock_pin_slew $registers]
  set skew_limit [expr {max($port_skew_limit, $skew)}]
  puts [format "repair: %s port register window %.1f ps, port skew %.1f ps before, clock pin slew limit %.1f ps" \
    $clock $error $skew $slew_limit]

  set changes 0
  while {$changes < 12} {
    set best {}
    set best_error [expr {$error - 0.5}]
    set candidates {}
    foreach pin $ends {
      foreach inst [window_buffers $clock $pin] {
        dict set candidates [$inst getName] $inst
      }
    }
    dict for {name inst} $candidates {
      set master [[$inst getMaster] getName]
      set loads [register_clock_loads $inst]
      foreach size $window_sizes {
        if {$size eq $master} {
          continue
        }
        replace_cell [get_cells $name] $size
        lassign [window_state $clock $loads] trial trial_skew trial_slew
        if {$trial < $best_error && $trial_skew <= $skew_limit && $trial_slew <= $slew_limit} {
          set best_error $trial
          set best [list $name $size]
        }
      }
      replace_cell [get_cells $name] $master
    }
    if {![llength $best]} {
      break
    }
    lassign $best name size
    replace_cell [get_cells $name] $size
    lassign [window_state $clock {}] error skew slew ends
    puts [format "repair: %s %s as %s, window %.1f ps, port skew %.1f ps" $clock $name $size $error $skew]
    incr changes
  }
  puts [format "repair: %s port register window %.1f ps (aim %.1f ps) and port skew %.1f ps expected after %d changes" \
    $clock $error $window_aim $skew $changes]
  if {$error > $window_aim} {
    puts [format "repair: %s window misses its aim by %.1f ps" $clock [expr {$error - $window_aim}]]
  }
}

# group pads as chosen above
foreach clock $::level_clocks {
  dict for {group change} $pad_changes($clock) {
    set root [$block findInst [dict get $pad_roots($clock) $group]]
    if {$root eq "NULL"} {
      error "repair: root [dict get $pad_roots($clock) $group] of $clock $group not found"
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

# Slice inputs driven from the top

# The slices' views are written with a BUFx4 driving each input, so a slower
# edge makes the slice's first cell slower than its view says. Each top net
# into a slice input slower than 120 ps at SS gets LVT BUFx6f repeaters
# along an L from its driver, one every 100 um at most, the last beside the pin.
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

# Hold on the port paths, with buffers only, because the HB delay cells of
# the general repair below are slow enough to break setup at SS.
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_check 1.2 [get_cells -hierarchical -filter "ref_name =~ fake*"]

# The port budgets count from a register near the mean that each session
# picks for itself, and sign-off's pick can read the primitive inputs 10 ps
# tighter at FF. Those paths get 12 ps more hold here, and the constraints
# are read again after this step.
set_input_delay {*}$::core_outside -min -12 [get_ports {prim_valid prim_data* prim_last}]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40 -verbose

# The second detailed route took 14.5 ps of setup and raised two slews 16%
# over what this stage had left on the top, so the top keeps wider margins.
set setup_margin 20
set slew_margin 15

# It routes the clock nets again too, which cost a scan path between two
# branches 5.6 ps of hold at FF (run T22), so the top's hold repair keeps 10 ps.
set ::env(HOLD_SLACK_MARGIN) 10
