# jimma_tiler constraints, times in ps and capacitance in fF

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

# The SRAM view is typical only, so it takes twice the derate.
set typical_only [get_lib_cells */fakeram_256x128]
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
set_driving_cell -lib_cell $port_driver -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Chains 0 to 15 run on core_clk, chain 16 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]

if {$mode eq "func"} {
  # primitive input, the setup unit adjoins
  set_input_delay {*}$core_outside -max $prim_budget [get_ports {prim_valid prim_data* prim_last}]
  set_input_delay {*}$core_outside -min 0 [get_ports {prim_valid prim_data* prim_last}]
  set_output_delay {*}$core_outside -max $prim_budget [get_ports prim_ready]
  set_output_delay {*}$core_outside -min 0 [get_ports prim_ready]

  # tile lists, the raster pipes are distant
  set_input_delay {*}$core_outside -max $tile_budget [get_ports tile_ready*]
  set_input_delay {*}$core_outside -min 0 [get_ports tile_ready*]
  set_output_delay {*}$core_outside -max $tile_budget [get_ports {tile_valid* tile_data*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {tile_valid* tile_data*}]

  # Scan ports carry nothing in functional mode, but the last flop of each
  # chain still drives its output, which lies on the west edge with the
  # inputs. The chains end on top registers in the west region.
  set_output_delay {*}$core_outside -max $prim_budget $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  if {$scan_func_budget eq "edge"} {
    set_input_delay {*}$core_outside -max $prim_budget $core_scan_in
    set_input_delay {*}$core_outside -min 0 $core_scan_in
    set_input_delay {*}$core_outside -max $prim_budget [get_ports scan_enable]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]
  } elseif {$scan_func_budget eq "shift"} {
    set_input_delay {*}$core_outside -max 4000 $core_scan_in
    set_input_delay {*}$core_outside -min 0 $core_scan_in
    set_input_delay {*}$core_outside -max 4000 [get_ports scan_enable]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]

    # The scan inputs run across the west region to u_slice0, and no register
    # captures them while scan_enable is 0. Sign-off's equivalence check,
    # with scan_enable held at 0, proves that: the netlists match the RTL,
    # where scan_in reaches no register. Their setup check moves to the edge
    # that shift timing would use, so that the long wire is held to the
    # tester's budget only. Hold stays at the launch edge.
    set shift_cycles [expr {int(ceil($ring_period / $core_period))}]
    set_multicycle_path -setup $shift_cycles -from $core_scan_in
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $core_scan_in
  } else {
    error "scan_func_budget must be edge or shift, not $scan_func_budget"
  }
} else {
  # the tester, at 100 MHz
  set tester_inputs [get_ports {prim_valid prim_data* prim_last tile_ready* scan_enable}]
  set tester_outputs [get_ports {prim_ready tile_valid* tile_data*}]
  set_input_delay {*}$core_outside -max 4000 $tester_inputs
  set_input_delay {*}$core_outside -min 0 $tester_inputs
  set_output_delay {*}$core_outside -max 4000 $tester_outputs
  set_output_delay {*}$core_outside -min 0 $tester_outputs
  set_input_delay {*}$core_outside -max 4000 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max 4000 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
}

# register ring, and the ring's own scan chain
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 [concat $ring_inputs $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs $ring_scan_in]
set_output_delay {*}$ring_outside -max 4000 [concat $ring_outputs $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $ring_scan_out]

# asynchronous resets

# Both resets assert asynchronously into their reset synchronisers, and
# core_rst_n also gates prim_ready directly, so that no transfer is accepted
# at the first edge after it falls. The bound covers both, from the pin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# Release is synchronised inside, so the reset pins have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The flow times scan_enable for setup by the shift period, as in shift, so
# that repair does not build a fast tree for it. Hold keeps the port budget.
if {!$mode_named} {
  set_max_delay $ring_period -from [get_ports scan_enable]
}

# clock domain crossings

# Configuration and status words cross by a four-phase handshake. The word
# waits in its hold register, and the destination loads it only after the
# request has passed a two-flop synchroniser, at least one core_clk period
# later. Bounding the word below that period (crossing_bound) keeps it ahead.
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
