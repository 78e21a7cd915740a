# Picture of a level's placement with its spare clusters, and the clusters'
# places in the picture's pixels for the marks that make adds

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {max(1600, round([$die dx] / double($dbu) * 12))}]
set scale [expr {double($width) / [$die dx]}]
save_image -width $width \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(SPARE_PICTURE)

# one mark at each cluster's tie cell, with the cluster's radius in pixels
set stream [open $::env(SPARE_PICTURE).marks w]
set radius [expr {round(1.7 * $dbu * $scale)}]
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_1 [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $stream "[expr {round(($x - [$die xMin]) * $scale)}] [expr {round(([$die yMax] - $y) * $scale)}] $radius"
  }
}
close $stream
