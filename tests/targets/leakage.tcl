# Standard-cell leakage of a level's final database at one corner

# Run in a level's flow environment with LEAKAGE_CORNER set to WC or TC. Only
# that corner's libraries are loaded. Leakage does not depend on activity, so
# the default activity serves. Macros are left out, since their views hold a
# typical estimate only.
set corner $::env(LEAKAGE_CORNER)
set level $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/6_final.odb
if {$corner ni {WC TC}} {
  puts "leakage $level: FAIL (LEAKAGE_CORNER must be WC or TC)"
  exit 1
}
if {![file exists $database]} {
  puts "leakage $level: FAIL (database $database missing)"
  exit 1
}
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}
read_db $database

with_output_to_variable report {
  report_power -digits 6
}
set groups {}
foreach line [split $report \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 6 && [lindex $fields 0] in {Sequential Combinational Clock Macro Pad Total}} {
    dict set groups [lindex $fields 0] [lindex $fields 3]
  }
}
foreach group {Total Macro} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    puts "leakage $level: FAIL (report_power gave no $group leakage)"
    exit 1
  }
}
set leakage [expr {[dict get $groups Total] - [dict get $groups Macro]}]
puts [format "leakage %s %s: %.4f mW of standard cells" $level $corner [expr {$leakage * 1e3}]]
