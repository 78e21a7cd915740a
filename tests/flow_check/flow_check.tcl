# Holds a placed level to its floorplan, scan and constraint targets

# Run in a level's flow environment (make flow-check or make ci-place). The
# database is 3_place.odb unless FLOW_CHECK_DB names another one.
set level $::env(DESIGN_NAME)
set database 3_place.odb
if {[info exists ::env(FLOW_CHECK_DB)] && $::env(FLOW_CHECK_DB) ne ""} {
  set database $::env(FLOW_CHECK_DB)
}
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}

# planned floorplan of each level
set expected(tiler_slice,utilisation) {44.0 52.0}
set expected(tiler_slice,top_layer) M6
set expected(tiler_slice,supply_layer) M6
set expected(tiler_slice,orientation) {
  {u_entries.g_bank[0].u_sram.u_macro} R180
  {u_entries.g_bank[1].u_sram.u_macro} MX
  {u_entries.g_bank[2].u_sram.u_macro} R180
  {u_entries.g_bank[3].u_sram.u_macro} MX
  {u_bin_state.g_macro[0].u_sram.u_macro} MY
  {u_bin_state.g_macro[1].u_sram.u_macro} R0
}
set expected(tiler_slice,edge) {
  u_entries.* south
  u_bin_state.* north
}
set expected(tiler_slice,pins) {
  core_clk south ring_clk south scan_enable south slice_id* south
  core_rst_in_n west ring_rst_in_n west chain_in* west lane_in_* west
  ring_in_* west scan_in* west status_out* west
  core_rst_out_n east ring_rst_out_n east chain_out* east lane_out_* east
  ring_out_* east scan_out* east status_in* east
}
set expected(tiler_slice,blockages) 1

set expected(jimma_tiler,utilisation) {}
set expected(jimma_tiler,top_layer) M7
set expected(jimma_tiler,supply_layer) M7
set expected(jimma_tiler,orientation) {
  u_buffer.u_sram0.u_macro R0
  u_buffer.u_sram1.u_macro MY
  u_buffer.u_sram2.u_macro R0
  u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 R0
}
set expected(jimma_tiler,edge) {
  u_buffer.* north
  u_slice* north
}
set expected(jimma_tiler,pins) {
  core_clk west core_rst_n west prim_* west ring_clk west ring_rst_n west
  ring_in_* west scan_enable west scan_in* west scan_out* west
  tile_* east ring_out_* east
}
set expected(jimma_tiler,blockages) 4

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# utilisation: cells, taps and buffers over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
puts [format "utilisation %.1f %%" $utilisation]
if {[llength $expected($level,utilisation)]} {
  lassign $expected($level,utilisation) low high
  if {$utilisation < $low || $utilisation > $high} {
    fail [format "utilisation %.1f %% outside %s to %s %%" $utilisation $low $high]
  }
}

# macros: inside the die, on the grid, oriented and against their edge, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macro pins on M4 must sit on its tracks
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M4"} {
    lassign [$grid getGridPatternY 0] m4_origin m4_count m4_step
  }
}
if {![info exists m4_step]} {
  fail "no M4 tracks"
  set m4_origin 0
  set m4_step 1
}

# odb keeps the escapes of bus brackets in instance names
set macro_by_name {}
foreach inst $macros {
  dict set macro_by_name [string map {\\ {}} [$inst getName]] $inst
}
foreach {name orientation} $expected($level,orientation) {
  set inst [expr {[dict exists $macro_by_name $name] ? [dict get $macro_by_name $name] : "NULL"}]
  if {$inst eq "NULL"} {
    fail "macro $name missing"
  } elseif {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], planned $orientation"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name leaves the die"
  }
  if {[$box xMin] % round(0.432 * $dbu) != 0} {
    fail "macro $name at x [um [$box xMin]] is off the 0.432 um grid"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[[$shape getTechLayer] getName] ne "M4"} continue
    set pin_box [$iterm getBBox]
    set pin_middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_middle - $m4_origin) % $m4_step != 0} {
      fail "macro $name pin [$mterm getName] at y [um $pin_middle] is off the M4 tracks"
      break
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  # Against its edge, a macro leaves less than a row free.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {pattern edge} $expected($level,edge) {
    if {![string match $pattern $name]} continue
    if {$edge eq "south" && ([$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $row_height)} {
      fail "macro $name does not abut the south edge"
    }
    if {$edge eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $row_height)} {
      fail "macro $name does not abut the north edge"
    }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# keep-outs: no row within the halo of a macro, and the planned blockages
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x - 1 && [$box xMin] - $halo_x + 1 < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y - 1 && [$box yMin] - $halo_y + 1 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
# no row in a channel between two slices
set slice_boxes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "tiler_slice"} {
    lappend slice_boxes [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set west_box [lindex $slice_boxes [expr {$index - 1}] 1]
  set east_box [lindex $slice_boxes $index 1]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$east_box xMin] && [$row_box xMax] > [$west_box xMax] &&
        [$row_box yMax] > [$west_box yMin] && [$row_box yMin] < [$west_box yMax]} {
      fail "row [$row getName] enters the channel west of slice $index"
      break
    }
  }
}

# Below a slice, the corridor takes only the tie cells of the slice's south
# pins and the buffers of nets that run along it. Logic there could reach the
# rest of the top only along the corridor.
foreach entry $slice_boxes {
  set slice_box [lindex $entry 1]
  set below 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" ||
        [regexp {^(BUF|TIE)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$slice_box xMax] && [$box xMax] > [$slice_box xMin] && [$box yMax] <= [$slice_box yMin]} {
      incr below
    }
  }
  if {$below} {
    fail "$below logic cells below the slice at x = [um [$slice_box xMin]] um"
  }
}

set blockages [llength [$block getBlockages]]
if {$blockages < $expected($level,blockages)} {
  fail "$blockages placement blockages, planned $expected($level,blockages)"
}

# pins: on their planned side, none on the north edge, no layer above the top
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $expected($level,top_layer)]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        dict lappend supply_layers $name $layer
        continue
      }
      if {[lsearch $layer_order $layer] > $top_index} {
        fail "pin $name on $layer, above $expected($level,top_layer)"
      }
      if {[$shape xMin] <= [$die xMin]} {
        set side west
      } elseif {[$shape xMax] >= [$die xMax]} {
        set side east
      } elseif {[$shape yMin] <= [$die yMin]} {
        set side south
      } elseif {[$shape yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      set planned ""
      foreach {pattern edge} $expected($level,pins) {
        if {[string match $pattern $name]} {
          set planned $edge
          break
        }
      }
      if {$side ne $planned} {
        fail "pin $name on the $side side, planned [expr {$planned eq {} ? {none} : $planned}]"
      }
    }
  }
  if {$kind ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
  }
}

# Supplies come out on the planned layer and on none above it. The rail ends
# at the west and east edges are pins on M1 and M2 too.
set supply_index [lsearch $layer_order $expected($level,supply_layer)]
foreach net {VDD VSS} {
  set layers [lsort -unique [expr {[dict exists $supply_layers $net] ? [dict get $supply_layers $net] : {}}]]
  if {$expected($level,supply_layer) ni $layers} {
    fail "no $net pin on $expected($level,supply_layer)"
  }
  foreach layer $layers {
    if {[lsearch $layer_order $layer] > $supply_index} {
      fail "$net pin on $layer, above $expected($level,supply_layer)"
    }
  }
}

# routing layers of the flow
if {$::env(MAX_ROUTING_LAYER) ne $expected($level,top_layer)} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $expected($level,top_layer)"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}

# scan: every flop a scan flop, except the reset synchronisers, which need an
# asynchronous clear that no scan flop has; and the scan ports
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] has no scan enable"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
    if {![string match DFFASRHQN* $master] || ![string match *reset_sync* [$inst getName]]} {
      fail "flop [$inst getName] is a $master, not a scan flop"
    }
  }
}
puts "flops $flops, scan flops $scan_flops"
if {!$scan_flops} {
  fail "no scan flops"
}
foreach port {scan_enable} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "port $port missing"
  }
}
foreach bus {scan_in scan_out} {
  set bits 0
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      incr bits
    }
  }
  if {$bits != 17} {
    fail "$bus has $bits bits, planned 17"
  }
}

# scan chains: every scan flop on exactly one chain with its SI connected,
# chain 16 on ring_clk, the core chains within one stage of each other
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
if {![file readable $chain_file]} {
  fail "no chain file $chain_file"
} else {
  set stream [open $chain_file]
  set chained [dict create]
  set chain_lengths [dict create]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields chain clock kind stages element
    if {[llength $fields] != 5 || ![string is integer -strict $chain] || $chain < 0 || $chain > 16
        || ![string is integer -strict $stages] || $kind ni {port flop block}} {
      fail "chain file line cannot be read: $line"
      continue
    }
    if {$clock ne [expr {$chain == 16 ? "ring_clk" : "core_clk"}]} {
      fail "chain $chain is on $clock"
    }
    dict incr chain_lengths $chain $stages
    if {$kind ne "flop"} continue
    set inst [$block findInst $element]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      fail "chain $chain holds $element, which is not a scan flop here"
    } elseif {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "$element on chain $chain has its SI open"
    }
    if {[dict exists $chained $element]} {
      fail "$element is on two chains"
    }
    dict set chained $element $chain
  }
  close $stream
  if {[dict size $chained] != $scan_flops} {
    fail "[dict size $chained] of $scan_flops scan flops are on chains"
  }
  set core_lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_lengths [expr {[dict exists $chain_lengths $chain] ? [dict get $chain_lengths $chain] : 0}]
  }
  if {![dict exists $chain_lengths 16]} {
    fail "no chain 16"
  }
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chain lengths $core_lengths differ by more than one"
  }
  puts "scan chains: [dict size $chained] flops, core chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] stages, chain 16 [dict get $chain_lengths 16]"
}

# supplies: every supply pin of every instance on a supply net, and the grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
# Before legalisation (FLOW_CHECK_GLOBAL=1) the cells sit off the rails, so
# only the grid and the macros are checked.
set grid_options {}
if {[info exists ::env(FLOW_CHECK_GLOBAL)] && $::env(FLOW_CHECK_GLOBAL)} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid $net: $message"
  }
}

# constraints as the flow reads them and in both sign-off modes: every name
# matches, every endpoint is constrained. Scan inputs stay open until the
# chains are stitched, so their SI pins are left out.
foreach mode {flow func shift} {
  sta::clear_sta
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  set log $::env(OBJECTS_DIR)/flow_check_sdc_$mode.txt
  sta::redirect_file_begin $log
  read_sdc $::env(SDC_FILE)
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  sta::redirect_file_end
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set listing 0
  foreach line $lines {
    if {[regexp {not found|no valid objects|matched nothing|no .* objects} $line]} {
      fail "$mode: SDC $line"
    }
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {$listing} {
      if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {![string match */SI $endpoint]} {
          fail "$mode: unconstrained endpoint $endpoint"
        }
        continue
      }
      set listing 0
    }
    if {[regexp {Warning: There (is|are) \d+ (unclocked|multiple|combinational)} $line]} {
      fail "$mode: $line"
    }
  }
}
unset -nocomplain ::env(SIGNOFF_MODE)

if {[llength $failures]} {
  puts "flow_check $level: FAIL ([llength $failures])"
  exit 1
}
puts "flow_check $level: PASS"
