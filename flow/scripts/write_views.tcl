# Abstract and one corner's timing view of the placed slice, for the top

# Only the libraries of VIEW_CORNER are loaded. The clock ports get no driving
# cell, because write_timing_model would count it into every arc.
set corner $::env(VIEW_CORNER)
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::ideal_clock_drivers 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
