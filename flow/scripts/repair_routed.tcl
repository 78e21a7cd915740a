# Repair on the routed database, both levels

# Slew, setup and hold are repaired once more on extracted parasitics, since
# the global-route estimate reads long nets' slews low. Only new and resized
# cells move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set block [ord::get_db_block]

# The flow's own stages bar DONT_USE_CELLS in each session, and a grade that
# sets REPAIR_BARS_DONT_USE has this stage bar them too. The base grade's
# release repaired without the bar, and its stage results keep that.
if {[env_var_exists_and_non_empty REPAIR_BARS_DONT_USE]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read, so the parasitics come first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair_routed.spef

# one read for each corner, as sign-off reads them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_check 1.2 [get_cells -hierarchical -filter "ref_name =~ fake*"]

puts [format "repair_routed: before setup %.1f ps, hold %.1f ps, %d slew violations" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
report_check_types -max_slew -max_capacitance -violators

# cells before repair
set masters_before [dict create]
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set location_before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# A level's own step may add nets to route again and set its own margins.
set ::repair_touched_nets {}
set setup_margin 10
set slew_margin 5
if {[env_var_exists_and_non_empty LEVEL_REPAIR_TCL]} {
  source $::env(LEVEL_REPAIR_TCL)

  # A level step that moves clock arrivals moves the mean that the port
  # budgets count from, so the constraints are read again.
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_check 1.2 [get_cells -hierarchical -filter "ref_name =~ fake*"]
}

# The second detailed route routes every net again and moves slack and slew
# a little, hence the margins.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
source [file join [file dirname [info script]] setup_repair.tcl]
with_setup_repair_cells {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 40

# Hold repair can leave a delay cell driving a long wire. Slew and load are
# repaired once more with the delay cells barred, then hold with buffers.
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing_helper -hold -max_buffer_percent 40

# Legalise with every unchanged cell locked, so only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] ||
      [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $location_before $name] && [dict get $location_before $name] ne [$inst getLocation]} {
    incr moved
  }
}

# Nets on the changed cells get a new global route, and every wire goes. The
# route stage's detailed router then routes the design again from this
# global route in a session of its own. It cannot take kept wires back, and
# routed in this session it leaves stubs that the streamed GDS does not hold.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::repair_touched_nets {
  dict set touched [$net getName] $net
}
puts "repair_routed: [llength $changed] cells added or resized, $moved cells moved, [dict size $touched] nets with a new global route"

global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
