# Three in ten logic cells of a database swapped to their SLVT twins

# CASE_DB is rewritten in place unless CASE_OUT names another file.
set database $::env(CASE_DB)
set output $database
if {[info exists ::env(CASE_OUT)]} {
  set output $::env(CASE_OUT)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}

read_db $database
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $flow_home/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Tap, fill and decap cells keep their masters, because the targets script
# leaves them out of the share.
set logic 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  incr logic
  if {$logic % 10 >= 3 || ![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue

  # Spare cells are dont_touch, which refuses a new master.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
  $inst setDoNotTouch $held
}
puts "slvt_share: $swapped of $logic logic cells swapped to SLVT"
write_db $output
