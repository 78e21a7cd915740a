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

# An ECO's clock branch joins its leaf: the branch's wire is appended to the
# leaf's wire, which stays as it was, and its pins go back to the leaf.
set branches {}
if {[file exists $::env(RESULTS_DIR)/eco_branches.txt]} {
  set stream [open $::env(RESULTS_DIR)/eco_branches.txt]
  set branches [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
}
foreach entry $branches {
  lassign $entry leaf_name branch_name
  set leaf [$block findNet $leaf_name]
  set branch [$block findNet $branch_name]
  if {[$branch getWire] eq "NULL"} {
    error "clock branch $branch_name has no wire after the route stage"
  }
  [$leaf getWire] append [$branch getWire]
  foreach iterm [$branch getITerms] {
    $iterm disconnect
    $iterm connect $leaf
  }
  odb::dbNet_destroy $branch
}

# Every held wire must come back with the patch rectangles that it had at
# the hold. A clock leaf may have more, from its appended branch.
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
  $patch_total patch rectangles, [llength $branches] clock branches joined to their leaves"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
