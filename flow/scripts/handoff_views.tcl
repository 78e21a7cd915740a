# One corner's timing model of a level for chip integration, or its abstract

set name $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set library_set [dict get {SS WC TT TC FF BC} $corner]
foreach library $::env(${library_set}_LIB_FILES) {
  read_liberty $library
}
if {$::env(HANDOFF_BLOCK) ne ""} {
  read_liberty $::env(HANDOFF_BLOCK)_$corner.lib
}
read_db $::env(HANDOFF_RESULTS)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# The tree is built, so the port budgets count from the extracted clock arrival.
set ::clock_tree_built 1

# The clock ports get no driving cell. With one, write_timing_model wrote the
# top's model without a single timing arc. The slice's constraints leave it
# out when told so, and the top's are filtered here while they are read.
set ::ideal_clock_drivers 1
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_inputs} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {$::env(HANDOFF_LIBERTY) ne ""} {
  write_timing_model -library_name ${name}_$corner $::env(HANDOFF_LIBERTY)
}
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
