# Setup repair after the placer's own buffering, ahead of legalisation

# Placed timing is judged after this step, so that the long nets that global
# placement leaves on weak drivers are sized before we read the paths.
source [file join [file dirname [info script]] setup_repair.tcl]
estimate_parasitics -placement
with_setup_repair_cells {repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)}
report_worst_slack -max -digits 1
