# tiler_slice repair on the routed database at 1066.7 MHz

# A metal-only ECO cannot resize, and routing the slice again moved untouched
# coverage paths by 3.8 to 9.6 ps in the base's ECOs. Setup is repaired 25 ps
# beyond the constraints so that the slice signs off with at least 15 ps.
set setup_margin 25

# The pending end-of-bin change adds a spare XOR2 and its wire to the D path
# of lane 0's output register flops for bits 20 to 0, whose load waits for
# lane_out_ready. Before the change they had 62 to 107 ps of setup (run
# GS4), and the change cost 156 ps more than that (GE3). This step repairs
# those flops and the skid register's beside them as if their clock came
# 100 ps early. The constraints are read again after this step, so the
# reserve goes on each time they are read.
# The constraints give every clock 32 ps of setup uncertainty, and a pin's
# own value replaces the clock's, so the pins get 32 + 100 ps.
set ::word_register_uncertainty [expr {32.0 + 100.0}]
proc word_register_reserve {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_lanes\.g_lane\\\[0\\\]\.u_skid\.(out|skid)_data\\\[([0-9]+)\\\]} [$inst getName] -> kind bit] && $bit <= 20} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  if {[llength $pins] != 42} {
    error "word register reserve: [llength $pins] clock pins found, 42 expected"
  }
  set_clock_uncertainty -setup $::word_register_uncertainty $pins

  # Bit 20 of the header carries slice_id[1], which the constraints bound by
  # set_max_delay alone, so the clock's reserve misses that path, and GE3
  # missed the 0.9 ns bound on it by 144 ps. Its bound here is 100 ps tighter.
  set data_pins {}
  foreach pin $pins {
    lappend data_pins [sta::find_pin [string range [get_full_name $pin] 0 end-4]/D]
  }
  source $::env(GRADE_BUDGETS)
  set_max_delay [expr {$crossing_bound - 100.0}] -ignore_clock_latency -from [get_ports slice_id*] -to $data_pins
}
rename read_sdc stock_read_sdc
proc read_sdc {args} {
  stock_read_sdc {*}$args
  word_register_reserve
}
