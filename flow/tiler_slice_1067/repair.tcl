# tiler_slice repair on the routed database at 1066.7 MHz

# A metal-only ECO cannot resize, and routing the slice again moved untouched
# coverage paths by 3.8 to 9.6 ps in the base's ECOs. Setup is repaired 25 ps
# beyond the constraints so that the slice signs off with at least 15 ps.
set setup_margin 25

# The second slew repair stopped in GS5 on a three-pin net whose pins share
# one global-route cell, after the first had passed it:
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin
#   '_33696_/Y' and net '_14844_' ...: found route to 1 pins, expected 2
# Routing the changed nets globally again after hold repair did not help. A
# slew repair that stops so is run again on placement estimates, and the
# parasitics go back to the global routes for the repairs after it.
rename repair_design stock_repair_design
proc repair_design {args} {
  if {![catch {stock_repair_design {*}$args} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "repair_routed: slew repair stopped on RSZ-0074, run again on placement estimates"
  estimate_parasitics -placement
  stock_repair_design {*}$args
  estimate_parasitics -global_routing
}
