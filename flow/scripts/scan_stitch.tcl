# Scan chain stitching on the globally placed design

set block [ord::get_db_block]
set core_chains 16
set ring_chain 16
set chain_clocks {core_clk ring_clk}

proc scan_error {message} {
  utl::error FLW 9301 "scan_stitch: $message"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock ports that reach a net through buffers, inverters and clock gates
proc clock_sources {net depth} {
  set name [$net getName]
  if {[info exists ::scan_clock_sources($name)]} {
    return $::scan_clock_sources($name)
  }
  if {$depth > 64} {
    scan_error "clock net $name is more than 64 cells deep"
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set inputs [list [$driver findITerm CLK]]
    } elseif {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
      scan_error "clock net $name is driven by [$driver getName] ([$master getName])"
    } else {
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set input_net [$input getNet]
      if {$input_net eq "NULL"} {
        scan_error "clock net $name is driven by [$driver getName] with [[$input getMTerm] getName] open"
      }
      lappend sources {*}[clock_sources $input_net [expr {$depth + 1}]]
    }
  }
  set sources [lsort -unique $sources]
  set ::scan_clock_sources($name) $sources
  return $sources
}

# Scan flops by clock
array unset ::scan_clock_sources
set flops_by_clock [dict create core_clk {} ring_clk {}]
set scan_flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  incr scan_flop_count
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    scan_error "[$inst getName] already has its SI connected, so the design is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    scan_error "[$inst getName] has no clock"
  }
  set sources [clock_sources $clock_net 0]
  if {[llength $sources] != 1 || [lindex $sources 0] ni $chain_clocks} {
    scan_error "[$inst getName] is clocked from {$sources}, not from exactly one of $chain_clocks"
  }
  dict lappend flops_by_clock [lindex $sources 0] $inst
}
if {$scan_flop_count == 0} {
  scan_error "no scan flops in [$block getName]"
}

# Ordering within a region
#
# The flops are cut into columns about as wide as the mean spacing of a
# snake through them, and the columns are walked up and down alternately,
# from the end of the region nearer the chain's start.
proc snake_order {flops start} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_center $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]
  set column_width [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set column_width [expr {min(max($column_width, 1.0), 2.0 * $height)}]

  set westward [expr {abs([lindex $start 0] - $x_high) < abs([lindex $start 0] - $x_low)}]
  set upward [expr {abs([lindex $start 1] - $y_low) < abs([lindex $start 1] - $y_high)}]
  set columns [dict create]
  foreach point $points {
    set offset [expr {$westward ? $x_high - [lindex $point 1] : [lindex $point 1] - $x_low}]
    dict lappend columns [expr {int($offset / $column_width)}] $point
  }

  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach point [lsort -real $direction -index 2 [dict get $columns $column]] {
      lappend order [lindex $point 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Split into bands from north to south, of the given sizes
proc north_to_south_bands {flops sizes} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst [lindex [inst_center $inst] 1]]
  }
  set points [lsort -real -decreasing -index 1 $points]
  set bands {}
  set first 0
  foreach size $sizes {
    lappend bands [lmap point [lrange $points $first [expr {$first + $size - 1}]] {lindex $point 0}]
    incr first $size
  }
  return $bands
}

# Sizes within one of each other, the larger ones first
proc even_sizes {total count} {
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$base + ($index < $extra)}]
  }
  return $sizes
}

# A synchroniser's first stage may be metastable, so it never ends a segment.
# Nor does a flop behind a clock gate: with scan_enable held at 1 in shift
# mode, OpenSTA passes no edge through the gate, so the scan output after it
# would be untimed in the flow's own checks. The nearest flop that is neither
# takes its place at the end.
proc may_end_segment {flop} {
  if {[string match *first_stage* [$flop getName]]} {
    return 0
  }
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc plain_flop_last {flops label} {
  set last [expr {[llength $flops] - 1}]
  if {$last < 0 || [may_end_segment [lindex $flops $last]]} {
    return $flops
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_segment [lindex $flops $index]]} {
      set plain [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      return [linsert $flops end $plain]
    }
  }
  scan_error "$label holds no flop that may end it"
}

# Net of a flop's QN, made if the output is unused
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_output"]
    $output connect $net
  }
  return $net
}

# Free the net on a segment's end, which synthesis tied low
proc release_tie {net label} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      scan_error "$label is driven by [$driver getName] ([[$driver getMaster] getName]), not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
}

# Stitch one segment: source net, flops in order, then the end terminal.
# The last flop drives the end through a buffer of its own, so the port or
# the slice pin adds no load to the flop's functional net.
proc stitch_segment {name source flops target label} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }

  set target_net [$target getNet]
  release_tie $target_net $label
  if {[llength $flops] == 0} {
    $target disconnect
    if {$target_net ne "NULL" && [$target_net getITermCount] == 0 && [llength [$target_net getBTerms]] == 0} {
      odb::dbNet_destroy $target_net
    }
    $target connect $source
    return
  }

  set last [lindex $flops end]
  regexp {_ASAP7_75t_(.+)$} [[$last getMaster] getName] -> flavour
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    scan_error "no buffer BUFx2_ASAP7_75t_$flavour for the end of $label"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  if {$target_net eq "NULL"} {
    set target_net [odb::dbNet_create $block "${name}_output"]
    $target connect $target_net
  }
  [$buffer findITerm Y] connect $target_net
}

# Net ahead of any buffers that placement put on a net
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    scan_error "port $name not found"
  }
  return $bterm
}

# Level: the top holds slices, hard blocks with scan ports of their own
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend slices [list $inst [lindex [inst_center $inst] 0]]
  }
}
set slices [lmap entry [lsort -integer -index 1 $slices] {lindex $entry 0}]

# Chain lengths inside a slice, from the chain file written with it
set slice_lengths {}
if {[llength $slices] > 0} {
  set slice_master [[lindex $slices 0] getMaster]
  foreach slice $slices {
    if {[$slice getMaster] ne $slice_master} {
      scan_error "the blocks with scan ports are not all [$slice_master getName]"
    }
  }
  if {![info exists ::env(SLICE_SCAN_CHAINS)] || ![file readable $::env(SLICE_SCAN_CHAINS)]} {
    scan_error "SLICE_SCAN_CHAINS must name the chain file of [$slice_master getName]"
  }
  set slice_chain_file $::env(SLICE_SCAN_CHAINS)
  set stream [open $slice_chain_file]
  set lengths [dict create]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 3]]} {
      scan_error "$slice_chain_file: cannot read line '$line'"
    }
    dict incr lengths [lindex $fields 0] [lindex $fields 3]
  }
  close $stream
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    if {![dict exists $lengths $chain]} {
      scan_error "$slice_chain_file has no chain $chain"
    }
    lappend slice_lengths [dict get $lengths $chain]
  }
}

# Segments of every chain in order: end buffer, source net, flops, end, label
set core_flops [dict get $flops_by_clock core_clk]
set ring_flops [dict get $flops_by_clock ring_clk]

if {[llength $slices] == 0} {
  # slice: chain i is band i from the north, scan_in on the west edge
  set bands [north_to_south_bands $core_flops [even_sizes [llength $core_flops] $core_chains]]
  lappend bands $ring_flops
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set scan_in [port_term "scan_in\[$chain\]"]
    set flops [snake_order [lindex $bands $chain] [term_center $scan_in]]
    set flops [plain_flop_last $flops "chain $chain"]
    dict set segments $chain [list [list scan_chain_end_$chain [$scan_in getNet] $flops [port_term "scan_out\[$chain\]"] "scan_out\[$chain\]"]]
  }
} else {
  # Top: every chain runs from scan_in through the slices, as the RTL connects
  # them, then through the east column, back along the corridor and through
  # the west region to scan_out on the west edge. The slices' scan pins thus
  # keep their RTL nets, and only the top's own scan ports are rewired.
  set first_slice [lindex $slices 0]
  set last_slice [lindex $slices end]
  set split [expr {([[$first_slice getBBox] xMin] + [[$last_slice getBBox] xMax]) / 2}]
  foreach clock $chain_clocks {
    dict set west $clock {}
    dict set east $clock {}
  }
  foreach clock $chain_clocks {
    foreach inst [dict get $flops_by_clock $clock] {
      if {[lindex [inst_center $inst] 0] < $split} {
        dict lappend west $clock $inst
      } else {
        dict lappend east $clock $inst
      }
    }
  }

  # The slice's core chains differ by up to one stage, four times over, so
  # the top's flops even out the whole chains rather than its own part.
  set west_count [llength [dict get $west core_clk]]
  set chain_total [expr {$west_count + [llength [dict get $east core_clk]]}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    incr chain_total [expr {[llength $slices] * [lindex $slice_lengths $chain]}]
  }
  set west_sizes [even_sizes $west_count $core_chains]
  set east_sizes {}
  set chain 0
  foreach total [even_sizes $chain_total $core_chains] {
    set size [expr {$total - [llength $slices] * [lindex $slice_lengths $chain] - [lindex $west_sizes $chain]}]
    if {$size < 0} {
      scan_error "too few east flops to balance chain $chain"
    }
    lappend east_sizes $size
    incr chain
  }
  set west_bands [north_to_south_bands [dict get $west core_clk] $west_sizes]
  set east_bands [north_to_south_bands [dict get $east core_clk] $east_sizes]
  lappend west_bands [dict get $west ring_clk]
  lappend east_bands [dict get $east ring_clk]

  # the return run enters the west region at its south-east corner
  set return_point [list [[$first_slice getBBox] xMin] [[$block getCoreArea] yMin]]

  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set scan_in [port_term "scan_in\[$chain\]"]
    set slice_in [$first_slice findITerm "scan_in\[$chain\]"]
    set slice_out [$last_slice findITerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] eq "NULL" || [$scan_in getNet] ne [buffered_source [$slice_in getNet]]} {
      scan_error "scan_in\[$chain\] does not drive [$first_slice getName]/scan_in\[$chain\]"
    }
    for {set index 1} {$index < [llength $slices]} {incr index} {
      set upstream [[lindex $slices [expr {$index - 1}]] findITerm "scan_out\[$chain\]"]
      set downstream [[lindex $slices $index] findITerm "scan_in\[$chain\]"]
      if {[$upstream getNet] eq "NULL" || [$upstream getNet] ne [$downstream getNet]} {
        scan_error "[[$upstream getInst] getName]/scan_out\[$chain\] does not drive [[$downstream getInst] getName]/scan_in\[$chain\]"
      }
    }

    set source [$slice_out getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_slices_$chain"]
      $slice_out connect $source
    }
    set east_flops [snake_order [lindex $east_bands $chain] [term_center $slice_out]]
    set west_flops [snake_order [lindex $west_bands $chain] $return_point]
    set flops [plain_flop_last [concat $east_flops $west_flops] "chain $chain"]
    dict set segments $chain [list [list scan_chain_end_$chain $source $flops [port_term "scan_out\[$chain\]"] "scan_out\[$chain\]"]]
  }
}

# Stitch and record
set stitched 0
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# chain clock kind stages element"
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  set length 0
  puts $stream "$chain $clock port 0 scan_in\[$chain\]"
  foreach slice $slices {
    set stages [lindex $slice_lengths $chain]
    puts $stream "$chain $clock block $stages [$slice getName]"
    incr length $stages
  }
  foreach segment [dict get $segments $chain] {
    lassign $segment name source flops target label
    stitch_segment $name $source $flops $target $label
    foreach inst $flops {
      puts $stream "$chain $clock flop 1 [$inst getName]"
      incr length
      incr stitched
    }
  }
  puts $stream "$chain $clock port 0 scan_out\[$chain\]"
  puts [format "scan chain %2d  %-8s %5d stages" $chain $clock $length]
}
close $stream

if {$stitched != $scan_flop_count} {
  scan_error "$stitched of $scan_flop_count scan flops stitched"
}
puts "scan_stitch: $stitched flops in [expr {$ring_chain + 1}] chains, order in $chain_file"

# The end buffers join the supply nets.
global_connect
