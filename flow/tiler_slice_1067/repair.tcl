# tiler_slice repair on the routed database at 1066.7 MHz

# A metal-only ECO cannot resize, and routing the slice again moved untouched
# coverage paths by 3.8 to 9.6 ps in the base's ECOs. Setup is repaired 25 ps
# beyond the constraints so that the slice signs off with at least 15 ps.
set setup_margin 25

# Slew repair after the first hold repair stopped once on a net that hold
# repair had changed, whose global route no longer reached its loads:
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin
#   '_33696_/Y' and net '_14844_' ...: found route to 1 pins, expected 2
# Each hold repair is therefore followed by a global route of the nets that
# it changed, in a new incremental session.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper {*}$args
  if {"-hold" in $args} {
    global_route -end_incremental
    global_route -start_incremental
  }
}
