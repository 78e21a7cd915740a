# jimma_tiler clock tree
#
# Each clock runs unloaded along the south corridor from its west pin to
# mid-strip. There it branches into an input, a west and an east net, below
# which the stock builder makes the leaves, and into one feed for each slice.
# The feeds are padded so that every slice's registers see the clock when the
# top's own registers do, and the earlier branches are padded to meet the
# latest one.

set ::level_clocks {core_clk ring_clk}
set ::slice_pattern tiler_slice
set ::tree_buffer BUFx12_ASAP7_75t_L
set ::pad_buffer BUFx4_ASAP7_75t_L

# Buffer spacing on trunk and feeds, in um. An M5 wire of this length adds
# about 10 fF to a BUFx12 and keeps its slew well inside the limit.
set ::segment_length 60.0

# track of each clock in the corridor, in um above the die's south edge
set ::corridor_track {core_clk 1.62 ring_clk 3.78}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A chain of tree buffers on one track from x_start to x_end, fed by net
# source. It returns the net that the last buffer drives.
proc buffer_chain {prefix source y x_start x_end} {
  set count [expr {max(1, int(ceil(abs($x_end - $x_start) / $::segment_length)))}]
  set step [expr {($x_end - $x_start) / $count}]
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [place_buffer ${prefix}_$index $::tree_buffer [expr {$x_start + $index * $step}] $y]
    [$buffer findITerm A] connect $net
    set net [make_clock_net ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Put a pad buffer between a group's root buffer and the net that feeds it.
proc add_pad {root name} {
  set input [$root findITerm A]
  set feed [$input getNet]
  lassign [$root getLocation] x y
  set pad [place_buffer $name $::pad_buffer [microns $x] [microns $y]]
  [$pad findITerm A] connect $feed
  set net [make_clock_net ${name}_net]
  [$pad findITerm Y] connect $net
  $input disconnect
  $input connect $net
}

# Mean insertion delay of the slice's registers, read from the slice's own
# timing view for the scene, in ps: the midpoint of its min and max clock
# tree path for a rising edge.
proc view_insertion_delay {scene pin} {
  set file $::env(SLICE_${scene}_VIEW)
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$file does not give times in ps"
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
    if {![regexp $pattern $block -> value]} {
      error "$file gives no $side clock tree path for $pin"
    }
    set path($side) $value
  }
  if {$path(min) <= 0.0} {
    error "$file gives $pin no clock latency, so it was written before the slice had a clock tree"
  }
  return [expr {($path(min) + $path(max)) / 2.0}]
}

proc register_mean {pins scene} {
  # arrivals are searched only on demand
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_pin_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc prepare_clock_tree {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

  # Placement kept the corridor under the slices free. From here on it takes
  # the trunks, the feeds and their repair buffers.
  set corridor_top [dbu $::env(CORRIDOR_HEIGHT)]
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] <= $corridor_top} {
      odb::dbBlockage_destroy $blockage
    }
  }

  set ::macro_clock_pins [macro_clock_pins {fakeram*}]
  if {![llength $::macro_clock_pins]} {
    error "no SRAM clock pin found on a clock net"
  }
  detach_pins $::macro_clock_pins

  # The slices' clock pins wait off the tree until the leaves stand.
  set ::slice_clock_pins {}
  foreach clock $::level_clocks {
    foreach pin [macro_clock_pins $::slice_pattern] {
      if {[lindex $pin 2] eq $clock} {
        lappend ::slice_clock_pins $pin
      }
    }
  }
  if {[llength $::slice_clock_pins] != 8} {
    error "expected the clock pins of four slices on [join $::level_clocks { and }], found [llength $::slice_clock_pins]"
  }
  detach_pins $::slice_clock_pins

  set ::branch_roots {}
  foreach clock $::level_clocks {
    set port_net [$block findNet $clock]
    set y [dict get $::corridor_track $clock]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }

    # trunk, west pin to mid-strip
    lassign [[$block findBTerm $clock] getFirstPinLocation] ok pin_x pin_y
    set trunk [buffer_chain clock_trunk_$clock $port_net $y [microns $pin_x] $middle]
    set ::trunk_end($clock) [$trunk getName]

    # West and east branches start at mid-strip. The input strip west of the
    # first buffer macro gets a branch of its own, which runs back from
    # mid-strip along the corridor, so that its leaves do not cross the macro
    # and its length matches the east branch's.
    foreach side {input west east} {
      set root_x $middle
      set feed $trunk
      if {$side eq "input"} {
        set root_x [expr {[microns [strip_edge]] / 2.0}]
        set feed [buffer_chain clock_input_chain_$clock $trunk $y $middle $root_x]
      }
      set root [place_buffer clock_${side}_$clock $::tree_buffer $root_x $y]
      [$root findITerm A] connect $feed
      set net [make_clock_net ${clock}_$side]
      [$root findITerm Y] connect $net
      set branch($side) $net
      set count($side) 0
      lappend ::branch_roots $clock $side [$root getName]
    }

    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set side [register_side $x]
      $iterm disconnect
      $iterm connect $branch($side)
      incr count($side)
    }
    puts "$clock: trunk to [format %.1f $middle] um, $count(input) sinks in the input strip, $count(west) west and $count(east) east"
  }
}

# west edge of the first buffer macro, which closes the input strip
proc strip_edge {} {
  set edge ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram_256x128* [[$inst getMaster] getName]]} {
      set x [[$inst getBBox] xMin]
      if {$edge eq "" || $x < $edge} {
        set edge $x
      }
    }
  }
  if {$edge eq ""} {
    error "no buffer macro found to close the input strip"
  }
  return $edge
}

# branch of a top register at x (database units)
proc register_side {x} {
  set die [[ord::get_db_block] getDieArea]
  if {$x < [strip_edge]} {
    return input
  } elseif {$x < ([$die xMin] + [$die xMax]) / 2} {
    return west
  }
  return east
}

proc complete_clock_tree {} {
  set block [ord::get_db_block]
  hang_on_leaves $::macro_clock_pins

  # feeds, one for each slice pin, from the trunk's end
  set ::slice_roots {}
  foreach pin $::slice_clock_pins {
    lassign $pin inst_name term_name clock
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set trunk [$block findNet $::trunk_end($clock)]
    set prefix clock_feed_${clock}_[string map {u_ {}} $inst_name]
    set feed [buffer_chain $prefix $trunk [dict get $::corridor_track $clock] \
      [microns [lindex [[[$trunk getFirstOutput] getInst] getLocation] 0]] [microns $pin_x]]
    $iterm connect $feed
    lappend ::slice_roots $clock $inst_name ${prefix}_1
  }
  estimate_parasitics -placement

  foreach clock $::level_clocks {
    balance_clock $clock
  }
}

# Pad every group of a clock (west registers, east registers, each slice's
# registers through its pin and its own insertion delay) up to the latest
# one, one buffer at a time for as long as that brings the group closer at
# both corners.
proc balance_clock {clock} {
  set block [ord::get_db_block]
  set scenes {WC BC}
  foreach scene $scenes {
    set insertion($scene) [view_insertion_delay $scene $clock]
  }

  set groups {}
  foreach {branch_clock side root} $::branch_roots {
    if {$branch_clock ne $clock} {
      continue
    }
    set sinks [register_clock_pins $clock $side]
    dict set groups $side [list $root $sinks 0.0]
  }
  foreach {slice_clock inst_name root} $::slice_roots {
    if {$slice_clock ne $clock} {
      continue
    }
    dict set groups $inst_name [list $root [get_pins $inst_name/$clock] 1.0]
  }

  # latest group at the slow corner
  set latest ""
  foreach group [dict keys $groups] {
    foreach scene $scenes {
      set arrival($group,$scene) [group_arrival $groups $group $scene $insertion($scene)]
    }
    if {$latest eq "" || $arrival($group,WC) > $arrival($latest,WC)} {
      set latest $group
    }
  }

  foreach group [dict keys $groups] {
    set pads 0
    set error [group_error arrival $group $latest $scenes]
    set step 1
    while {$group ne $latest} {
      set root [$block findInst [lindex [dict get $groups $group] 0]]
      set first [expr {$pads + 1}]
      for {set index $first} {$index < $first + $step} {incr index} {
        add_pad $root clock_pad_${clock}_[string map {u_ {}} $group]_$index
      }
      estimate_parasitics -placement
      foreach scene $scenes {
        set before($scene) $arrival($group,$scene)
        set arrival($group,$scene) [group_arrival $groups $group $scene $insertion($scene)]
      }
      set padded [group_error arrival $group $latest $scenes]
      if {$padded >= $error} {
        for {set index [expr {$first + $step - 1}]} {$index >= $first} {incr index -1} {
          remove_pad $root clock_pad_${clock}_[string map {u_ {}} $group]_$index
        }
        estimate_parasitics -placement
        foreach scene $scenes {
          set arrival($group,$scene) [group_arrival $groups $group $scene $insertion($scene)]
        }
        break
      }
      set error $padded
      incr pads $step

      # After the first pad, go most of the remaining way at once.
      set gained [expr {($arrival($group,WC) - $before(WC)) / $step}]
      set missing [expr {$arrival($latest,WC) - $arrival($group,WC)}]
      set step [expr {max(1, int($missing / max($gained, 1.0)) - 1)}]
    }
    set line [format "  %-8s %-8s %d pads" $clock $group $pads]
    foreach scene $scenes {
      append line [format "  %s %.1f (%+.1f)" $scene $arrival($group,$scene) \
        [expr {$arrival($group,$scene) - $arrival($latest,$scene)}]]
    }
    puts $line
  }
}

# largest distance from the latest group over the scenes
proc group_error {arrival_name group latest scenes} {
  upvar $arrival_name arrival
  set worst 0.0
  foreach scene $scenes {
    set worst [expr {max($worst, abs($arrival($group,$scene) - $arrival($latest,$scene)))}]
  }
  return $worst
}

# Mean arrival at a group's registers, for a slice its pin plus the view's
# insertion delay.
proc group_arrival {groups group scene insertion} {
  lassign [dict get $groups $group] root pins is_slice
  set mean [register_mean $pins $scene]
  if {$is_slice} {
    set mean [expr {$mean + $insertion}]
  }
  return $mean
}

proc remove_pad {root name} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
  set feed [[$pad findITerm A] getNet]
  set net [[$pad findITerm Y] getNet]
  set input [$root findITerm A]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# register clock pins of one clock on one branch
proc register_clock_pins {clock side} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[register_side [lindex [$inst getLocation] 0]] eq $side} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no $clock register on the $side branch"
  }
  return $pins
}
