# Scan input of one flop on chain 5 of a database left open

# The chain file is read from beside CASE_DB, which is rewritten in place
# unless CASE_OUT names another file.
set database $::env(CASE_DB)
set output $database
if {[info exists ::env(CASE_OUT)]} {
  set output $::env(CASE_OUT)
}

read_db $database
set block [ord::get_db_block]

# the hundredth flop of chain 5
set stream [open [file dirname $database]/scan_chains.txt]
set flops {}
foreach line [split [read $stream] "\n"] {
  lassign [regexp -all -inline {\S+} $line] chain clock kind stages element
  if {$chain eq "5" && $kind eq "flop"} {
    lappend flops $element
  }
}
close $stream
set inst [$block findInst [lindex $flops 99]]
if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
  puts "open_link: no hundredth scan flop on chain 5 in $database"
  exit 1
}

[$inst findITerm SI] disconnect
puts "open_link: SI of [$inst getName] on chain 5 left open"
write_db $output
