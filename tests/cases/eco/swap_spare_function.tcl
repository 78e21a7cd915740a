# Every spare AOI22 of the grade's slice given an OAI22 master, as a spare
# library whose cell names and functions disagree would

read_db $::env(CASE_DB)
set master [[ord::get_db] findMaster OAI22xp33_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_aoi22_* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    incr swapped
  }
}
if {!$swapped} {
  error "no spare AOI22 in $::env(CASE_DB)"
}
puts "swap_spare_function: $swapped spare AOI22 cells now OAI22"
write_db $::env(CASE_OUT)
