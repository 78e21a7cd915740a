# Flat timing of the top with its four slices, one corner and mode a session

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set results $root/build/flow

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting FLAT_CORNER WC]
set mode [setting FLAT_MODE func]
set tag "flat_timing $corner $mode"

proc stop {message} {
  puts "$::tag: FAIL ($message)"
  exit 1
}

set failures 0
proc judge {passed line} {
  if {$passed} {
    puts "$::tag $line: PASS"
  } else {
    puts "$::tag $line: FAIL"
    incr ::failures
  }
}
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# inputs
if {$corner ni {WC BC}} {
  stop "FLAT_CORNER must be WC or BC"
}
if {$mode ni {func shift}} {
  stop "FLAT_MODE must be func or shift"
}
set liberty_files [setting FLAT_LIBERTY {}]
if {![llength $liberty_files]} {
  stop "FLAT_LIBERTY names no Liberty file"
}
set top_netlist [setting FLAT_TOP_NETLIST $results/jimma_tiler/results/asap7/jimma_tiler/base/6_final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $results/tiler_slice/results/asap7/tiler_slice/base/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $results/jimma_tiler/results/asap7/jimma_tiler/base/6_final.spef]
set slice_spef [setting FLAT_SLICE_SPEF $results/tiler_slice/results/asap7/tiler_slice/base/6_final.spef]
set sdc [setting FLAT_SDC $root/constraints/jimma_tiler.sdc]
set budgets [setting GRADE_BUDGETS {}]
if {$budgets eq ""} {
  stop "GRADE_BUDGETS names no budget file"
}
set missing {}
foreach file [concat $liberty_files [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc $budgets]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

sta::set_thread_count 2

# design
define_corners $corner
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design jimma_tiler]} {
  stop "link_design jimma_tiler failed"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || [get_property $instance ref_name] ne "tiler_slice"} {
    stop "$slice is not a tiler_slice"
  }
}

# parasitics
proc read_parasitics {} {
  if {![read_spef $::top_spef]} {
    stop "read_spef $::top_spef failed"
  }
  foreach slice $::slices {
    if {![read_spef -path $slice $::slice_spef]} {
      stop "read_spef -path $slice $::slice_spef failed"
    }
  }
}
read_parasitics

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick on extracted arrivals, so the parasitics come
# first. A load set after read_spef is timed wrongly until the SPEF is read
# again, so they are read once more after the constraints.
#
# That mean is the top's own registers, as in the top's sign-off, where the
# slices are timing views. Flat, the slices' flops would join it and move
# every port budget by the slices' offset from the top (20 ps in run T14), so
# the constraints see the top's registers only while they are read.
proc top_registers_only {command code result operation} {
  if {![string match */signoff/sdc.tcl [lindex $command end]]} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::every_latency $skip] {
      dict for {pin corners} $pins {
        if {![string match u_slice* [get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
trace add execution source leave top_registers_only
read_sdc $sdc
trace remove execution source leave top_registers_only
if {[info commands ::clock_arrival::every_latency] eq ""} {
  stop "$sdc did not source the port budget helper"
}
rename ::clock_arrival::latencies {}
rename ::clock_arrival::every_latency ::clock_arrival::latencies
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  if {[string match u_slice* $pin]} {
    stop "the $clock port budgets count from $pin, inside a slice"
  }
  puts "$tag $clock port budgets count from $pin"
}
set_propagated_clock [all_clocks]

# The slices' own exceptions, as the slice constraints give them, once for
# each copy, with the grade's crossing bound. The SRAM views are typical only
# and take twice the derate.
source $budgets
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
foreach slice $slices {
  # Mirror words wait in their hold register until a synchronised request
  # loads them, so the crossing bound holds the word and the hold check has
  # no meaning.
  set crossing_hold [get_cells $slice/*.hold*]
  set crossing_load [get_cells $slice/*.destination_data*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $crossing_hold -to $crossing_load
  set_false_path -hold -from $crossing_hold -to $crossing_load

  # Request and acknowledge enter the other clock at a synchroniser's first
  # stage's data pin, under the crossing bound, and may change at any time
  # against its clock.
  set synchroniser_cells [get_cells "$slice/*.u_request_sync.first_stage* $slice/*.u_acknowledge_sync.first_stage*"]
  set synchroniser_inputs [get_pins -of_objects $synchroniser_cells -filter "lib_pin_name == D"]
  set_max_delay $crossing_bound -ignore_clock_latency -to $synchroniser_inputs
  set_false_path -hold -to $synchroniser_inputs
}

read_parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no count"
}

# A driver without loads (an unread input, an unused SRAM output, a dummy load
# of the clock tree) has no parasitics to annotate, so it is left out.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "report_parasitic_annotation named $name, which is neither a pin nor a port"
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}
set names [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {set name}]
set loaded {}
foreach name $names {
  if {[has_loads $name]} {
    lappend loaded $name
  }
}
set shown ""
if {[llength $loaded]} {
  set shown " ([join [lrange $loaded 0 4] {, }][expr {[llength $loaded] > 5 ? ", ..." : ""}])"
}
judge [expr {[llength $loaded] == 0 && $partial == 0}] \
  "[llength $loaded] unannotated drivers with loads$shown and $partial partially annotated, of $unannotated unannotated"

# Setup is timed at SS only; hold at SS and FF.
set checks {min hold}
if {$corner eq "WC"} {
  set checks {max setup min hold}
}
foreach {side name} $checks {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    stop "no $name path found"
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
  set endpoint [get_full_name [[$worst path] pin]]
  set slack [$worst slack]
  judge [expr {$slack >= 0.0}] "$name WNS [ps $slack] ps at $endpoint"
}

# Clock arrival, counted as the port budgets count it (the mean of early and
# late latency), at the top's registers on functional ports and at the slices'
# flops. The top's tree must keep its port registers and each slice's mean,
# which holds the slice's own insertion delay, within 30 ps of their mean.
set window 30e-12
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {*_rst_n} [get_name $port]] && ![string match {scan_*} [get_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match {scan_*} [get_name $port]]} {
    lappend functional_outputs $port
  }
}
set port_instances {}
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}

set latencies [::clock_arrival::latencies]
set clocked 0
dict for {clock pins} $latencies {
  incr clocked [dict size $pins]
}
set registers [llength [all_registers -clock_pins]]
judge [expr {$clocked == $registers}] "$clocked of $registers registers clocked"

foreach clock {core_clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    stop "$clock reaches no register"
  }
  set groups {}
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    set time [lindex [dict values $corners] 0]
    set instance [file dirname $name]
    if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
      dict lappend groups $slice $time
    } elseif {[dict exists $port_instances $instance]} {
      dict lappend groups top $time
    }
  }
  set samples {}
  foreach group [concat top $slices] {
    if {![dict exists $groups $group]} {
      stop "$clock reaches no register in the group $group"
    }
    set times [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$group eq "top"} {
      set samples [concat $samples $times]
      set label "top port registers"
    } else {
      lappend samples $mean
      set label "$group flops"
    }
    puts "$tag $clock arrival at [llength $times] $label: mean [ps $mean] ps, [ps $low] to [ps $high] ps"
  }
  set mean [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
  set spread 0.0
  foreach time $samples {
    set spread [expr {max($spread, abs($time - $mean))}]
  }
  judge [expr {$spread <= $window}] \
    "$clock arrival within [ps $spread] ps of the mean [ps $mean] ps, window [ps $window] ps"
}

if {$failures} {
  puts "$tag: FAIL ($failures)"
  exit 1
}
puts "$tag: PASS"
