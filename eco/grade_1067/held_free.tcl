# Held nets named in the router's remaining violations, routed again

# The router leaves a violation where a routed net has no room beside a held
# wire. Each held signal net that such a violation names loses its wire and
# goes back to the router with its own global route. Clock nets stay held,
# because the clock tree is frozen.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] held_nets.tcl]
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set held [held_names]

set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set named [dict create]
foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $stream]] {
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $held $name]} {
      dict set named $name 1
    }
  }
}
close $stream

set freed [dict create]
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    puts "held_free: $name is a clock net and stays held"
    continue
  }
  release_net $net [lindex [dict get $held $name] 0] 0
  dict unset held $name
  dict set freed $name 1
}
if {![dict size $freed]} {
  error "no held signal net is named in the remaining violations"
}
restore_guides $freed

write_held_names $held
set stream [open $::env(RESULTS_DIR)/freed_nets.txt a]
puts $stream [join [dict keys $freed] \n]
close $stream
puts "held_free: [dict size $freed] held nets routed again: [join [dict keys $freed] {, }]"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
