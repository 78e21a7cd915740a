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
$moved setDoNotTouch 0
$moved setLocation [expr {$x + $site}] $y
puts "move_spare: [$moved getName] moved from $x to [expr {$x + $site}]"
write_db $::env(CASE_OUT)
