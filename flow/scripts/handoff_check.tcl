# Reads a level's hand-off views back and stops on the first that does not load or match

set name $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)

# netlist on the kit's LEFs, and at the top on the slice's own abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners SS FF
foreach {corner library_set} {SS WC FF BC} {
  foreach library $::env(${library_set}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  if {$::env(HANDOFF_BLOCK) ne ""} {
    read_liberty -corner $corner $::env(HANDOFF_BLOCK)_$corner.lib
  }
}
read_verilog $views/$name.v
link_design $name
set ports [lsort [lmap port [get_ports *] {get_name $port}]]

# parasitics
read_spef $views/$name.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count"
}

# A driver without loads (a dummy load of the clock tree, an unused SRAM
# output) has no parasitics, so only loaded drivers count.
set missing 0
foreach driver [regexp -all -inline -line {^ \S+$} $annotation] {
  set driver [string trim $driver]
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr missing
  }
}
if {$missing || $partial} {
  error "$views/$name.spef leaves $missing loaded drivers and $partial partially unannotated"
}
puts "SPEF annotates every loaded driver"

# constraints of the mode, and the worst slacks over SS and FF for comparison
# with the sign-off run
read_sdc $views/${name}_$mode.sdc

# OpenSTA passes no edge through the kit's clock gate while its SE pin is held
# at 1, so in shift every flop behind a gate would show as unclocked. The
# endpoints are checked with scan_enable released for that reason.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
}
with_output_to_variable issues {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}

# The asynchronous resets are bounded by set_max_delay rather than by an
# input delay.
with_output_to_variable undelayed {
  check_setup -verbose -no_input_delay
}
set resets {}
foreach port [regexp -all -inline -line {^  \S+$} $undelayed] {
  set port [string trim $port]
  if {![string match *_rst_n $port]} {
    append issues $undelayed
    break
  }
  lappend resets $port
}
if {[string trim $issues] ne ""} {
  puts $issues
  error "${name}_$mode.sdc leaves the timing incomplete"
}
puts "${name}_$mode.sdc: check_setup clean, no input delay on [expr {[llength $resets] ? $resets : "any port"}]"
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_enable]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The abstract and each timing model must carry exactly the netlist's ports,
# and a model must have timing arcs. write_timing_model gives the supplies as
# plain inputs, so the abstract's supply pins are left out of the comparison.
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "$views/$name.lef has no macro $name"
}
set pins {}
set supplies {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supplies [$terminal getName]
  } else {
    lappend pins [$terminal getName]
  }
}
if {[lsort $pins] ne $ports} {
  error "$views/$name.lef has [llength $pins] signal pins, the netlist [llength $ports] ports"
}
puts "$name.lef: [llength $pins] signal pins, supplies $supplies"

foreach corner {SS TT FF} {
  read_liberty -corner SS $views/${name}_$corner.lib
  set cell [get_lib_cells ${name}_$corner/$name]
  set pins [lmap port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [get_name $port] in $supplies} continue
    get_name $port
  }]
  if {[lsort $pins] ne $ports} {
    error "${name}_$corner.lib has [llength $pins] pins, the netlist [llength $ports] ports"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} {
    error "${name}_$corner.lib has no timing arc"
  }
  puts "${name}_$corner.lib: [llength $pins] pins, $arcs timing arcs"
}
