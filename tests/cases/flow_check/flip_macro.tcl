# Entry bank 0 of a slice database flipped from R180 to MX

# CASE_DB is rewritten in place unless CASE_OUT names another file.
set database $::env(CASE_DB)
set output $database
if {[info exists ::env(CASE_OUT)]} {
  set output $::env(CASE_OUT)
}

read_db $database
set macro [[ord::get_db_block] findInst {u_entries.g_bank\[0\].u_sram.u_macro}]
if {$macro eq "NULL"} {
  puts "flip_macro: no entry bank 0 in $database"
  exit 1
}
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation {*}$corner
$macro setPlacementStatus $status
puts "flip_macro: [$macro getName] now [$macro getOrient] at [[$macro getBBox] xMin] [[$macro getBBox] yMin]"
write_db $output
