# One mode's constraints of a level, as the timer reads them on the routed design

# All three corners are loaded, so that each port budget's reference register
# is the one nearest the mean clock arrival at every corner.
define_corners SS TT FF
foreach {corner library_set} {SS WC TT TC FF BC} {
  foreach library $::env(${library_set}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  if {$::env(HANDOFF_BLOCK) ne ""} {
    read_liberty -corner $corner $::env(HANDOFF_BLOCK)_$corner.lib
  }
}
read_db $::env(HANDOFF_RESULTS)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
