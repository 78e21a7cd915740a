# Hold mended on the final layout by threshold swaps

# The repair stage leaves every hold path at 10 ps or more, but the second
# detailed route routes the clock nets again and can move two branches of
# core_clk apart by more than that. Here the final layout is timed on its own
# extraction, and the launching flop of each hold path at the fast corner
# under the margin takes its RVT twin. The twin has the same outline, pins
# and obstructions and differs only in its threshold layers, so every wire
# stays as routed, and the database, DEF and netlist are written again for
# the GDS. A swap stands only where the flop's setup at the slow corner keeps
# its margin. The flow's own final report is from before this step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set hold_margin 5.0
set setup_margin 15.0
set fast BC
set slow WC

# one read for each corner, as sign-off reads them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_check 1.2 [get_cells -hierarchical -filter "ref_name =~ fake*"]

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# worst slack to or through a pin in one corner and one direction, in ps
proc pin_slack {how pin corner direction} {
  set paths [find_timing_paths $how $pin -path_delay $direction -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# worst setup slack at the slow corner through a cell's outputs, in ps
proc output_setup {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [pin_slack -through $pin $::slow max])}]
  }
  return $worst
}

lassign [worst_slacks] setup hold
puts [format "final_hold: before setup %.1f ps, hold %.1f ps" $setup $hold]

set paths [find_timing_paths -path_delay min -corner $fast -slack_max $hold_margin \
  -group_path_count 1000 -endpoint_path_count 1]
puts "final_hold: [llength $paths] hold endpoints under $hold_margin ps at $fast"

set swapped 0
set kept 0
set tried {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} {
    puts [format "final_hold: %s to %s at %.1f ps: no swap, not launched by a cell" [get_full_name $start] $end $slack]
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[dict exists $tried $name]} {
    continue
  }
  dict set tried $name 1
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || ![[$inst getMaster] isSequential]} {
    puts [format "final_hold: %s (%s) to %s at %.1f ps: no swap, not an LVT flop" $name $master $end $slack]
    continue
  }
  set twin ${base}_ASAP7_75t_R
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    error "final_hold: no master $twin for $name"
  }

  set setup_before [output_setup $cell]
  replace_cell $cell $twin
  set new_slack [pin_slack -to [get_pins $end] $fast min]
  set setup_after [output_setup $cell]
  if {$new_slack <= $slack || $setup_after < $setup_margin} {
    replace_cell $cell $master
    puts [format "final_hold: %s to %s at %.1f ps: swap to %s kept off, hold %.1f ps, setup %.1f to %.1f ps at %s" \
      $name $end $slack $twin $new_slack $setup_before $setup_after $slow]
    incr kept
    continue
  }
  puts [format "final_hold: %s to %s at %.1f ps: %s, hold %.1f ps, setup %.1f to %.1f ps at %s" \
    $name $end $slack $twin $new_slack $setup_before $setup_after $slow]
  incr swapped
}

lassign [worst_slacks] setup hold
puts [format "final_hold: after %d swaps (%d kept off) setup %.1f ps, hold %.1f ps" $swapped $kept $setup $hold]
report_checks -path_delay min -corner $fast -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
