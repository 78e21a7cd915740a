# Figures of the routed slice ECO against the base revision

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $here/eco_procs.tcl
source $here/../flow/scripts/cts_procs.tcl

set report [open $::env(REPORTS_DIR)/eco.rpt a]
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# base cells, from the base's final database
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)/6_final.odb
set base_block [[$base_db getChip] getBlock]
set base_instances [dict create]
foreach inst [$base_block getInsts] {
  if {![eco_is_fill [$inst getMaster]]} {
    dict set base_instances [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# cells
set added 0
set moved 0
set resized 0
set new_flops {}
foreach inst [$block getInsts] {
  if {[eco_is_fill [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_instances $name]} {
    incr added
    if {[[$inst getMaster] isSequential]} {
      lappend new_flops $inst
    }
    continue
  }
  lassign [dict get $base_instances $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name unused} $base_instances {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
proc line_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [llength [lsearch -all -not [split [read $stream] \n] {}]]
  close $stream
  return $count
}
set touched [line_count $::env(RESULTS_DIR)/eco_touched_nets.txt]
set named [line_count $::env(RESULTS_DIR)/freed_nets.txt]
set held [line_count $::env(RESULTS_DIR)/held_nets.txt]
puts $report "cells_added: $added"
puts $report "cells_removed: $removed"
puts $report "cells_resized: $resized"
puts $report "cells_moved: $moved"
puts $report "nets_rerouted: [expr {$touched + $named}] ($touched touched, $named named by the router), $held keep their wires"

# timing on extracted parasitics
set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
set drc [eco_drc_count $::env(REPORTS_DIR)/5_route_drc.rpt]
eco_figures $report after $drc

# New flops' clock arrival against the other sinks of their leaf
foreach flop $new_flops {
  set net [[$flop findITerm CLK] getNet]
  set line [format "clock arrival: %s on %s" [$flop getName] [$net getName]]
  foreach scene {WC BC} {
    set others {}
    foreach sink [eco_leaf_sinks $net] {
      if {[lsearch -exact $new_flops [$sink getInst]] < 0} {
        lappend others [clock_pin_arrival [sta::find_pin "[[$sink getInst] getName]/CLK"] $scene]
      }
    }
    set arrival [clock_pin_arrival [sta::find_pin "[$flop getName]/CLK"] $scene]
    append line [format "  %s %.1f ps (leaf mean %+.1f)" $scene $arrival \
      [expr {$arrival - [tcl::mathop::+ {*}$others] / [llength $others]}]]
  }
  puts $report $line
}
close $report
puts [exec cat $::env(REPORTS_DIR)/eco.rpt]

if {$moved > 250} {
  error "the ECO moved $moved existing cells, more than 250"
}
if {$drc > 0} {
  error "the ECO route left $drc violations"
}
