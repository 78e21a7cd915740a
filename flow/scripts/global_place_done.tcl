# After global placement: supplies for the placer's buffers, then the scan chains
set here [file dirname [file normalize [info script]]]
source $here/connect_supplies.tcl

# registers that the level fixed at their pins may now be sized and legalised
if {[info exists ::pre_placed_registers]} {
  foreach inst $::pre_placed_registers {
    $inst setPlacementStatus PLACED
  }
}

source $here/scan_stitch.tcl
