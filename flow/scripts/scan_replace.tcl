# Plain flops become scan flops, so that placed timing includes the scan mux

# Yosys maps every flop to DFFHQN, which has a scan twin of the same drive in
# SDFH. The twin keeps the instance name, SE goes to scan_enable, and SI stays
# open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan_replace: [llength $plain_flops] flops replaced by scan flops"

# Exceptions that named a replaced flop have lost it, so the constraints are
# read again on the new cells.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
