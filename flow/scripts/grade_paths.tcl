# Failing setup paths of a routed level at a grade's period, by unit

# Run in the grade's flow environment (GRADE_BUDGETS and its libraries) on a
# routed database, GRADE_PATHS_RESULTS/6_final.odb with its SPEF. Only the
# slow corner is loaded. Each failing endpoint's worst path is read, and its
# cells are counted by the unit that their name starts with. The cells on
# those paths are then swapped to their SLVT twins and timed again, which
# bounds the SLVT share that setup repair would need, and shows the paths
# that SLVT alone cannot close.
set results $::env(GRADE_PATHS_RESULTS)
set slvt_swap [expr {[info exists ::env(GRADE_PATHS_SWAP)] && $::env(GRADE_PATHS_SWAP)}]
set path_limit 20000

foreach library $::env(WC_LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb

# The base grade's database holds no SLVT cell masters.
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
read_spef $results/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(GRADE_BUDGETS)
puts [format "grade_paths: %s at %.2f ps, SS, func" [current_design] $grade_period]
report_worst_slack -max -digits 1
report_tns -digits 1

# Cells are counted in the unit of the endpoint that they lead to, since
# synthesis leaves most of them without their module's name.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return "(other)"
}

proc is_logic {master} {
  expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" &&
        ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]] &&
        ![string match TAP* [$master getName]]}
}

set block [ord::get_db_block]
set logic_cells 0
foreach inst [$block getInsts] {
  if {[is_logic [$inst getMaster]]} {
    incr logic_cells
  }
}

# failing endpoints and the cells on their worst paths
proc failing_paths {} {
  return [find_timing_paths -path_delay max -group_path_count $::path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
}

proc read_paths {paths} {
  set cells [dict create]
  set ends [dict create]
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set end_name [get_full_name [$path pin]]
    set unit [unit_of $end_name]
    if {![dict exists $ends $unit]} {
      dict set ends $unit [list 0 0.0 0.0]
    }
    lassign [dict get $ends $unit] count worst total
    dict set ends $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    foreach pin [[$path path] pins] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0} continue
      set name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || ![is_logic [$inst getMaster]]} continue
      if {![dict exists $cells $name]} {
        dict set cells $name $unit
      }
    }
  }
  return [list $ends $cells]
}

proc report {label paths} {
  lassign [read_paths $paths] ends cells
  set total [llength $paths]
  set tns 0.0
  set wns 0.0
  dict for {unit figures} $ends {
    set tns [expr {$tns + [lindex $figures 2]}]
    set wns [expr {min($wns, [lindex $figures 1])}]
  }
  puts [format "grade_paths %s: %d failing endpoints, WNS %.1f ps, TNS %.1f ps, %d cells on their worst paths (%.1f %% of %d logic cells)" \
    $label $total $wns $tns [dict size $cells] [expr {100.0 * [dict size $cells] / $::logic_cells}] $::logic_cells]
  set by_unit [dict create]
  dict for {name unit} $cells {
    dict incr by_unit $unit
  }
  puts [format "  %-22s %9s %9s %11s %7s" unit endpoints "WNS ps" "TNS ps" cells]
  foreach unit [lsort [dict keys [dict merge $ends $by_unit]]] {
    lassign [expr {[dict exists $ends $unit] ? [dict get $ends $unit] : {0 0.0 0.0}}] count worst total
    set count_cells [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0}]
    puts [format "  %-22s %9d %9.1f %11.1f %7d" $unit $count $worst $total $count_cells]
  }
  return $cells
}

set paths [failing_paths]
if {[llength $paths] >= $path_limit} {
  error "more than $path_limit failing endpoints, raise path_limit"
}
set cells [report "as built" $paths]
report_checks -path_delay max -group_path_count 5 -format end

# every cell on those paths swapped to its SLVT twin
if {$slvt_swap && [dict size $cells]} {
  set swapped 0
  dict for {name unit} $cells {
    set master [[$block findInst $name] getMaster]
    set twin [regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL]
    if {$twin eq [$master getName]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} continue
    [$block findInst $name] swapMaster $twin_master
    incr swapped
  }
  puts [format "grade_paths: %d cells swapped to SLVT (%.1f %% of logic cells)" $swapped [expr {100.0 * $swapped / $logic_cells}]]
  report "with SLVT" [failing_paths]
  report_checks -path_delay max -group_path_count 10 -format full -fields {fanout}
}
