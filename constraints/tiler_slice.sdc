# tiler_slice constraints, times in ps and capacitance in fF

# Sign-off names the mode (func or shift). The flow leaves it unset and runs
# func timing with scan_enable free, so the scan inputs of the flops get hold repair.
set mode func
set mode_named 0
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set mode_named 1
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
  set mode_named 1
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}

# The speed grade's period and budgets come from its own file, which the flow
# and sign-off name in GRADE_BUDGETS.
if {![info exists ::env(GRADE_BUDGETS)] || ![file isfile $::env(GRADE_BUDGETS)]} {
  error "GRADE_BUDGETS must name the speed grade's budget file"
}
source $::env(GRADE_BUDGETS)

# clocks
if {$mode eq "func"} {
  set core_period $grade_period
} else {
  set core_period 10000.0
}
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# scan mode

# Scan shift is off in functional mode. In shift, scan_enable stays free with
# the tester's budget, so its tree is timed at every scan-enable pin, clock
# gate test enable and SRAM enable, for setup and for hold.
if {$mode_named && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}

# port drivers and loads
set port_driver BUFx4_ASAP7_75t_R
# Timing views are written without the clock drivers, because the model
# would count them into every arc.
if {![info exists ::ideal_clock_drivers] || !$::ideal_clock_drivers} {
  set_driving_cell -lib_cell $port_driver -pin Y [get_ports {core_clk ring_clk}]
}
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets
#
# Every chain, lane, status, reset, ring and scan port is registered on both
# sides of the boundary, so a path between neighbouring slices (or between the
# top and a slice) runs from a register in one block through its port, the
# channel and the other block's port to a register there. Each block gets the
# same share S of the cycle, and the port delay is what the other block and the
# margin use, D = T - U - S, so that a block's own part is never longer than S.
# Put together, 2 S + channel + skew <= T - U must hold.
#
#   core_clk, func: S is the grade's block_share. At 937.5 MHz, T = 1066.67,
#     U = 32 and S = 480, so D = 555 ps and T - U - 2 S = 74.67 ps remain for
#     the 5.6 um channel (under 10 ps) and the skew between neighbouring
#     slices. Each slice's mean lies within 30 ps of the top's mean, so two
#     slices can be 60 ps apart. At 1066.7 MHz, T = 937.5 and S = 417, so
#     D = 488.5 ps and 71.5 ps remain for the same channel and 60 ps.
#   core_clk, shift, and ring_clk: T = 10000, S = 4000, so D = 5968 ps
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
if {$mode eq "func"} {
  set core_share $block_share
} else {
  set core_share 4000.0
}
set ring_share 4000.0
set core_delay [expr {$core_period - 32.0 - $core_share}]
set ring_delay [expr {$ring_period - 32.0 - $ring_share}]

# core_clk interfaces
set core_inputs [get_ports {core_rst_in_n chain_in* lane_in_valid* lane_in_data* lane_out_ready* status_in* scan_enable}]
set core_outputs [get_ports {core_rst_out_n chain_out* lane_in_ready* lane_out_valid* lane_out_data* status_out*}]
set_input_delay {*}$core_outside -max $core_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Chains 0 to 15 run on core_clk, chain 16 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $core_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# ring_clk interfaces
set ring_inputs [get_ports {ring_rst_in_n ring_in_valid ring_in_data* scan_in[16]}]
set ring_outputs [get_ports {ring_rst_out_n ring_out_valid ring_out_data* scan_out[16]}]
set_input_delay {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# static inputs

# slice_id is tied at the top and never changes. It reaches registers on both
# clocks (the ring node number too), so a plain bound replaces the clock check
# on all its paths, the crossing ones included. The zero input delay only
# gives its endpoints a clock.
set_input_delay {*}$core_outside 0 [get_ports slice_id*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports slice_id*]

# A tied input has no hold requirement.
set_false_path -hold -from [get_ports slice_id*]

# The flow times scan_enable for setup by the shift period, as in shift, so
# that repair does not build a fast tree for it. Hold keeps the port budget.
if {!$mode_named} {
  set_max_delay $ring_period -from [get_ports scan_enable]
}

# clock domain crossings

# The ring mirror passes each word by a four-phase handshake. The word waits
# in its hold register, and the destination loads it only after the request
# has passed a two-flop synchroniser, at least one core_clk period later.
# Bounding the word below that period (crossing_bound) keeps it ahead of the
# request.
set crossing_hold [get_cells *.hold*]
set crossing_load [get_cells *.destination_data*]
set_max_delay $crossing_bound -ignore_clock_latency -from $crossing_hold -to $crossing_load

# The loading register samples the word only while it is held still, so the
# hold check between the clocks has no meaning.
set_false_path -hold -from $crossing_hold -to $crossing_load

# Request and acknowledge enter the other clock through the data pin of the
# first stage of a two-flop synchroniser. The bound keeps their wire delay
# inside one period of the faster clock, so the handshake latency stays as
# counted. The stage's scan enable and scan input are timed as in any flop.
set synchroniser_cells [get_cells {*.u_request_sync.first_stage* *.u_acknowledge_sync.first_stage*}]
set synchroniser_inputs [get_pins -of_objects $synchroniser_cells -filter "lib_pin_name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchroniser_inputs

# A synchroniser input may change at any time relative to its clock, which is
# what the second stage is there for, so it has no hold check.
set_false_path -hold -to $synchroniser_inputs
