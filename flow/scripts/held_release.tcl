# Held nets back to their own wires after the route stage

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] held_nets.tcl]
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

set held [held_names]
dict for {name wire} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "held net $name was routed in the route stage"
  }
  release_net $net $wire 1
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

set guides [restore_guides $held]
puts "held_release: [dict size $held] held nets back to their own wires with $guides guides,\
  [llength $branches] clock branches joined to their leaves"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
