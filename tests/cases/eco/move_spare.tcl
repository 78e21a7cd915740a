# One spare cell of a routed ECO slice moved one site east

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match spare_*_nand_1 [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no spare NAND2 in $::env(CASE_DB)"
}
lassign [$moved getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
# spares are FIRM, which odb keeps from moving: free it, move it, fix it again
set status [$moved getPlacementStatus]
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
$moved setPlacementStatus $status
puts "move_spare: [$moved getName] moved from $x to [expr {$x + $site}]"
write_db $::env(CASE_OUT)
