# Held nets back to their own wires after the route stage

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] held_nets.tcl]
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

set held [held_names]
dict for {name entry} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "held net $name was routed in the route stage"
  }
  release_net $net [lindex $entry 0] 1
}

# Every held wire must come back with the patch rectangles that it had at
# the hold.
set patch_total 0
set lost {}
dict for {name entry} $held {
  set patch_count [wire_patch_count [[$block findNet $name] getWire]]
  incr patch_total $patch_count
  if {$patch_count < [lindex $entry 1]} {
    lappend lost "$name ($patch_count of [lindex $entry 1])"
  }
}
if {[llength $lost]} {
  error "held_release: [llength $lost] wires lost patch rectangles, first [lindex $lost 0]"
}

set guides [restore_guides $held]
puts "held_release: [dict size $held] held nets back to their own wires with $guides guides and\
  $patch_total patch rectangles"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
