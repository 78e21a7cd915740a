# Functional ECO of tiler_slice on the base revision's routed database

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $here/eco_procs.tcl
source $here/../flow/scripts/cts_procs.tcl
source $here/../flow/scripts/held_nets.tcl

set base $::env(ECO_BASE)
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# base database and its extracted parasitics
log_cmd read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $base/6_final.spef
}
eco_figures $report before [eco_drc_count [string map {/results/ /reports/} $base]/5_route_drc.rpt]

set snapshot [eco_snapshot]
set base_instances [dict create]
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_instances [$inst getName] [$inst getLocation]
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# The base was routed before its fill went in, and so is the ECO: the
# route stage places fill again.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[eco_is_fill [$inst getMaster]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts $report "fill cells removed before the ECO: $fill_removed"

source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# ECO netlist and its registers
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_NETLIST)
set eco_block [[$eco_db getChip] getBlock]
eco_index_signatures
set eco_registers [dict create]
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set eco_registers [$inst getName] $inst
  }
}

# Registers whose next state the patch changes, besides those it adds: bits
# 20:0 of lane 0's skid register, which carry the end-of-bin record.
set changed_registers {}
for {set bit 0} {$bit <= 20} {incr bit} {
  foreach register {out_data skid_data} {
    set stem "u_lanes.g_lane\\\[0\\\].u_skid.$register\\\[$bit\\\]"
    set found {}
    dict for {name inst} $eco_registers {
      if {[string first "$stem\$" $name] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "register $stem found [llength $found] times in the ECO netlist"
    }
    lappend changed_registers {*}$found
  }
}

set new_registers {}
dict for {name inst} $eco_registers {
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![dict exists $eco_registers [$inst getName]]} {
    puts $report "kept: [$inst getName], which the ECO netlist does not have and whose logic is unchanged"
  }
}
puts $report "registers: [llength $new_registers] new, [llength $changed_registers] changed"

# New flops are scan flops like all others, and keep their names.
set new_flops {}
foreach eco_inst $new_registers {
  set name [$eco_inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$eco_inst getMaster] getName] -> drive flavour]} {
    error "new register $name is a [[$eco_inst getMaster] getName], which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  set output [odb::dbNet_create $block "eco_[[[$eco_inst findITerm QN] getNet] getName]"]
  [$flop findITerm QN] connect $output
  dict set ::eco_copied [[$eco_inst findITerm QN] getNet] $output
  lappend new_flops $flop
}

# Fan-in cones of the new and changed registers come from the ECO netlist.
set old_nets {}
foreach eco_inst [concat $changed_registers $new_registers] {
  set data [[$block findInst [$eco_inst getName]] findITerm D]
  if {[$data getNet] ne "NULL"} {
    lappend old_nets [[$data getNet] getName]
    $data disconnect
  }
  $data connect [eco_copy_net [[$eco_inst findITerm D] getNet]]
}

# Sweep of the old cones: a gate goes once nothing reads any of its outputs.
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [eco_is_boundary [$driver getMaster]]} {
    continue
  }
  set inputs {}
  set read 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$other getITermCount] > 1 || [llength [$other getBTerms]]} {
        set read 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$read} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial] && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $other
    }
  }
  odb::dbInst_destroy $driver
  incr removed
  lappend old_nets {*}$inputs
}
puts $report "cone cells: [llength $::eco_new_insts] copied, $removed removed; $::eco_matched nets matched to existing ones"

# Placement. Each new cell starts at the mean of the pins that it connects
# to, the other new cells' pins included once they have a place.
set new_cells [concat $new_flops $::eco_new_insts]
set new_names [dict create]
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      # A wide net would pull the cell to the middle of its spread.
      if {[$net getITermCount] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} {
          continue
        }
        if {[dict exists $new_names [$inst getName]]} {
          if {[dict exists $places [$inst getName]]} {
            lassign [dict get $places [$inst getName]] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [$other getAvgXY] ok x y
          if {$ok} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [eco_point $bterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$cell getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach cell $new_cells {
  if {![dict exists $places [$cell getName]]} {
    error "[$cell getName] connects to nothing placed"
  }
  lassign [dict get $places [$cell getName]] x y
  set master [$cell getMaster]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
}

# A reused net whose new loads lie far from its driver gets a buffer beside
# the driver for them, so that the old paths through it see one more pin and
# not the new branch. The routed ECO lost 86 ps on the skip path without it.
set isolated 0
dict for {name unused} $::eco_reused {
  set net [$block findNet $name]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
      lassign [eco_point [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $loads]} {
    continue
  }
  set source [eco_driver_point $net]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {[eco_distance $source $centre] < 10 * $dbu} {
    continue
  }
  incr isolated
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_isolation_$isolated]
  set branch [odb::dbNet_create $block eco_isolation_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [lindex $source 0] [lindex $source 1]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
}
puts $report "isolation buffers: $isolated"

# Scan enable: each new flop takes the branch of the nearest existing scan
# flop, because on the port's own net they would load the top's unchanged
# buffer into scan_enable past the slew limit.
set scan_enable_port [[$block findBTerm scan_enable] getNet]
foreach flop $new_flops {
  set best ""
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable_port} {
      continue
    }
    set distance [eco_distance $flop $inst]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "no scan enable branch for [$flop getName]"
  }
  [$flop findITerm SE] connect [lindex $best 0]
}

# Clock: each new flop joins the nearest leaf of the core_clk register tree.
# A leaf takes new flops only while its sinks stay within the largest leaf
# that the tree builder made, so the tree keeps its balance.
set leaves [clock_leaves core_clk]
set largest 0
foreach leaf $leaves {
  set largest [expr {max($largest, [llength [eco_leaf_sinks [lindex $leaf 0]]])}]
}
foreach flop $new_flops {
  set best ""
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    set sinks [eco_leaf_sinks $net]
    if {[llength $sinks] >= $largest} {
      continue
    }
    foreach sink $sinks {
      set distance [eco_distance $flop [$sink getInst]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of core_clk can take [$flop getName]"
  }
  [$flop findITerm CLK] connect [lindex $best 0]
  puts $report [format "clock: %s on %s, %.1f um from its nearest sink" [$flop getName] \
    [[lindex $best 0] getName] [expr {double([lindex $best 1]) / $dbu}]]
}

# Scan chains as stitched, from the chain file
set chains [dict create]
set stream [open $base/scan_chains.txt]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 5 && [lindex $line 2] eq "flop"} {
    dict lappend chains [lindex $line 0] [lindex [regexp -inline {\S+$} $line] 0]
  }
}
close $stream

# Each new flop goes into the core_clk chain link with the shortest detour.
# A chain takes at most a quarter of the new flops, so the slice's chains
# stay within a few stages of each other and the top's stay balanced.
set chain_limit [expr {([llength $new_flops] + 3) / 4}]
set added_to [dict create]
dict for {chain elements} $chains {
  dict set added_to $chain 0
}
foreach flop $new_flops {
  set best ""
  dict for {chain elements} $chains {
    if {$chain >= 16 || [dict get $added_to $chain] >= $chain_limit} {
      continue
    }
    for {set index 0} {$index < [llength $elements]} {incr index} {
      set next [$block findInst [lindex $elements $index]]
      set source [eco_driver_point [[$next findITerm SI] getNet]]
      set detour [expr {[eco_distance $source $flop] + [eco_distance $flop $next] - [eco_distance $source $next]}]
      if {$best eq "" || $detour < [lindex $best 2]} {
        set best [list $chain $index $detour]
      }
    }
  }
  lassign $best chain index
  set next [$block findInst [lindex [dict get $chains $chain] $index]]
  set scan_input [$next findITerm SI]
  set source_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $source_net
  $scan_input connect [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $index [$flop getName]]
  dict incr added_to $chain
}

# chain file of the ECO revision
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream "# chain clock kind stages element"
foreach chain [lsort -integer [dict keys $chains]] {
  set clock [expr {$chain == 16 ? "ring_clk" : "core_clk"}]
  puts $stream "$chain $clock port 0 scan_in\[$chain\]"
  foreach name [dict get $chains $chain] {
    puts $stream "$chain $clock flop 1 $name"
  }
  puts $stream "$chain $clock port 0 scan_out\[$chain\]"
  if {[dict get $added_to $chain]} {
    puts $report "scan chain $chain: [dict get $added_to $chain] new flops, [llength [dict get $chains $chain]] stages"
  }
}
close $stream

# legalise, then repair the new logic only
eco_legalise $new_cells

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair may change only the nets that the ECO touched and the cells on
# them: every other cell and net is held for it.
set touched_names [dict create]
set near_names [dict create]
foreach net [eco_touched_nets $snapshot] {
  dict set touched_names [$net getName] 1
  foreach iterm [$net getITerms] {
    dict set near_names [[$iterm getInst] getName] 1
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $near_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design_helper
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 40
foreach object $held {
  $object setDoNotTouch 0
}

set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name]} {
    continue
  }
  if {![dict exists $base_instances $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    lappend repair_cells $inst
  }
}
puts $report "repair: [llength $repair_cells] cells added or resized"
eco_legalise [concat $new_cells $repair_cells]

# Clock leaves that new flops joined keep their wires. For the route stage
# the new flops' clock pins and the leaf's old sink nearest to them go on a
# branch net, which the router connects at that sink's pin. After the route
# the branch's wire is appended to the leaf's wire. The leaf's wire is
# detached while the global route ends, since that destroys the wires of
# nets whose pins changed.
set branches {}
set leaf_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set new_sinks {}
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_sinks $iterm
    }
  }
  if {![llength $new_sinks]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $new_sinks {
    lassign [eco_point [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set anchor ""
  foreach sink [eco_leaf_sinks $net] {
    if {[lsearch -exact $new_sinks $sink] < 0 &&
        ($anchor eq "" || [eco_distance $centre [$sink getInst]] < [eco_distance $centre [$anchor getInst]])} {
      set anchor $sink
    }
  }
  set branch [odb::dbNet_create $block eco_branch_[llength $branches]]
  $branch setSigType CLOCK
  foreach iterm [concat $new_sinks [list $anchor]] {
    $iterm disconnect
    $iterm connect $branch
  }
  set wire [$net getWire]
  $wire detach
  lappend leaf_wires [list $net $wire]
  lappend branches [list [$net getName] [$branch getName] [[$anchor getInst] getName]/[[$anchor getMTerm] getName]]
  puts $report "clock branch: [$branch getName] for [llength $new_sinks] new flops on [$net getName], from [[$anchor getInst] getName]"
}
set stream [open $::env(RESULTS_DIR)/eco_branches.txt w]
puts -nonewline $stream [join $branches \n]
close $stream

log_cmd global_route -end_incremental
foreach entry $leaf_wires {
  lassign $entry net wire
  $wire attach $net
}

# touched nets without wires
set leaves [dict create]
foreach branch $branches {
  dict set leaves [lindex $branch 0] 1
}
set touched {}
foreach net [eco_touched_nets $snapshot] {
  if {![dict exists $leaves [$net getName]]} {
    lappend touched $net
  }
}
set stream [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
foreach net $touched {
  puts $stream [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $stream
puts $report "nets with a new global route: [llength $touched]"

# Every other signal net is held for the route stage. Left as ordinary
# wires, they are ripped up near the router's violations, and the router
# then stops on their pins (DRT-1231).
puts $report "nets held with their wires: [hold_nets]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
