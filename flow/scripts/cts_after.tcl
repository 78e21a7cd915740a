# Clock tree completion and timing repair, both levels

complete_clock_tree

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM inputs are repaired to about 10 ps more hold slack than the rest,
# through a 20% larger hold time. The SRAM clock pins hang late on the
# register tree, and routing took 10 ps from the entry banks' write data at
# FF in run S6.
set_timing_derate -early -cell_check 1.2 [get_cells -hierarchical -filter "ref_name =~ fake*"]
estimate_parasitics -placement

# Setup, then hold at both corners. Every scan input needs some hold delay,
# so hold repair may use the kit's delay cells (HBnxp67), which the platform
# bars with all its xp cells, and more buffers than the default share.
source [file join [file dirname [info script]] setup_repair.tcl]
with_setup_repair_cells {repair_timing_helper -setup}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 40

# legalise tree and repair cells
detailed_placement {*}[env_var_or_empty TREE_PLACEMENT_ARGS]
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_tree_stage $::level_clocks $::macro_clock_pins
