# Metal-only ECO of the 1066.7 MHz slice: the end-of-bin record takes the
# bin's final bound and its flag, built from the grade's spare cells

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $here/../eco_procs.tcl
source $here/held_nets.tcl

set base $::env(ECO_BASE)
set report [open $::env(REPORTS_DIR)/eco.rpt w]
log_cmd read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE)
set snapshot [eco_snapshot]

# The global router keeps every untouched net's guides and routes the
# touched ones again when the change ends.
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

proc fail {message} {
  utl::error FLW 9501 "metal_only: $message"
}

# registers by their RTL name, as synthesis left it before the cell suffix
proc register {name} {
  set stem [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $stem || [string first "$stem\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# A register's stored value as a signature: the inverse of its QN output
proc stored {inst} {
  expr {~[eco_signature base [pin_net $inst QN]] & $::eco_mask}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spares

# Free spares by function. A gate is free while every input hangs on its
# cluster's tie net; a flop, while its D input does.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> function]} {
    continue
  }
  if {$function eq "tie"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free $function $inst
  }
}
dict for {function insts} $free {
  puts $report "free spares: [llength $insts] $function"
}

# clusters by their tie cell
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie_1$} [$inst getName] -> number]} {
    dict set clusters $inst $number
  }
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A free spare of a function in the cluster that the current form prefers
# (::cluster), or an empty string
proc in_cluster {function} {
  if {![info exists ::cluster]} {
    return ""
  }
  foreach inst [expr {[dict exists $::free $function] ? [dict get $::free $function] : {}}] {
    if {[string match "spare_${::cluster}_*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# nearest free spare of a function to a point, and its distance; one in the
# preferred cluster first
proc nearest {function point} {
  set inst [in_cluster $function]
  if {$inst ne ""} {
    return [list $inst [distance [centre $inst] $point]]
  }
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $::free $function] ? [dict get $::free $function] : {}}] {
    set distance [distance [centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# One spare gate: the nearest free one of the function to the point, its
# inputs taken off the tie net and put on the given nets, its output on a
# new net. The new net's signature comes from the gate's Liberty function.
set used {}
proc gate {function inputs point label} {
  lassign [nearest $function $point] inst distance
  if {$inst eq ""} {
    fail "no free $function spare left for $label"
  }
  dict set ::free $function [lsearch -all -inline -not -exact [dict get $::free $function] $inst]
  lappend ::used [list $inst $label [expr {double($distance) / $::dbu}]]
  take_spare $inst
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_tie [[$iterm getNet] getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] left on its tie net"
    }
  }
  set output [odb::dbNet_create [ord::get_db_block] eco_$label]
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}

# A spare and its tie net are dont_touch, so that the flow's repair leaves
# them alone. The ECO frees the spare that it takes, and the tie net keeps
# the cluster's other spares.
proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 0
      set ::tie_nets([$net getName]) $net
    }
  }
}

# Every new net is checked against the function that the RTL change asks
# for, over the random patterns of the registers and ports, or over those
# among them that a mask leaves.
proc expect {net signature label {mask ""}} {
  upvar #0 eco_signatures_base signatures
  array unset signatures
  if {$mask eq ""} {
    set mask $::eco_mask
  }
  if {([eco_signature base $net] ^ $signature) & $mask} {
    fail "$label does not have the function that the change asks for"
  }
}

# Patterns in which the phase register is one-hot, as in every state that
# the walker reaches
set phases {}
for {set index 0} {$index < 4} {incr index} {
  lappend phases [stored [register "u_readout.phase\[$index\]"]]
}
lassign $phases p0 p1 p2 p3
set one_hot [expr {($p0 | $p1 | $p2 | $p3) & ~(($p0 & $p1) | ($p0 & $p2) | ($p0 & $p3) | ($p1 & $p2) | ($p1 & $p3) | ($p2 & $p3)) & $::eco_mask}]

# The readout's phase register is one-hot. The word register's bits 31 and 30
# take the type code, whose bits are the inverses of at_header and at_entry,
# so the phase bits that mean header and entry are found from the D inputs
# of the skid register's bits 31 and 30, compared where the phase is one-hot.
proc lane0 {name} {
  register "u_lanes.g_lane\[0\].u_skid.$name"
}
set in_ready [stored [lane0 in_ready]]
foreach bit {31 30} state {header entry} {
  set skid [lane0 "skid_data\[$bit\]"]
  set signature [eco_signature base [pin_net $skid D]]
  set held [stored $skid]
  set found {}
  for {set index 0} {$index < 4} {incr index} {
    set phase [stored [register "u_readout.phase\[$index\]"]]
    set word [expr {~$phase & $::eco_mask}]
    if {!(($signature ^ (($in_ready & $word) | (~$in_ready & $held))) & $one_hot)} {
      lappend found $index
    }
  }
  if {[llength $found] != 1} {
    fail "the phase bit of $state is not found from skid_data\[$bit\] ($found)"
  }
  set phase_bit($state) [register "u_readout.phase\[[lindex $found 0]\]"]
  puts $report "phase: $state is [$phase_bit($state) getName]"
}

set ahead_valid [register u_readout.ahead_valid]
set in_ready_register [lane0 in_ready]
set out_valid_register [lane0 out_valid]
set skid_valid_register [lane0 skid_valid]
set out_ready_net [eco_port_net [$block findBTerm {lane_out_ready[0]}]]

# places: the readout's bound registers and lane 0's word register
proc mean {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}
set ahead_bounds {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend ahead_bounds [register "u_readout.ahead_bound\[$bit\]"]
}
set readout_point [mean [lrange $ahead_bounds 0 13]]
set word_registers {}
for {set bit 0} {$bit <= 20} {incr bit} {
  lappend word_registers [lane0 "skid_data\[$bit\]"] [lane0 "out_data\[$bit\]"]
}
set word_point [mean $word_registers]

# skip_bound already holds the bound's top six bits. It is on the pointer
# chase, so each of its flops drives a spare buffer beside it, which carries
# the bit to the word register, and the chase's nets gain only that buffer's
# pin. The buffers are taken first, while the walker's nearest are free.
set skip_copies {}
for {set bit 0} {$bit < 6} {incr bit} {
  set skip [register "u_readout.skip_bound\[$bit\]"]
  lappend skip_copies [gate buffer [list A [pin_net $skip QN]] [centre $skip] skip_bound_copy_$bit]
}

# A net that many spare gates read gets a spare BUFx4 near its loads, since
# an xp33 gate driving 14 to 21 loads across 30 um gave 0.95 ns of slew in
# run GE1.
proc buffered {net point label} {
  gate buffer [list A $net] $point $label
}

# The copy of a net nearest a point: the net itself or one behind its buffers
# and inverters, with its polarity (1 for an inverted copy)
proc nearest_copy {net point} {
  set best [list $net 0]
  set best_distance [distance [centre [[$net getFirstOutput] getInst]] $point]
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry copy inverted
      foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set polarity [expr {$kind eq "INV" ? !$inverted : $inverted}]
        lappend next [list $output $polarity]
        set distance [distance [centre $inst] $point]
        if {$distance < $best_distance} {
          set best [list $output $polarity]
          set best_distance $distance
        }
      }
    }
    set front $next
  }
  return $best
}

# header_accept = at_header & ahead_valid & word_ready, beside the readout,
# in both polarities for the bound register's hold multiplexers. word_ready
# is lane 0's in_ready, which the walker already receives, so the copy of it
# nearest the walker feeds the new gate and in_ready gains no long branch.
set header_valid [gate nor [list A [pin_net $phase_bit(header) QN] B [pin_net $ahead_valid QN]] $readout_point header_valid]
lassign [nearest_copy [pin_net $in_ready_register QN] $readout_point] ready_copy inverted_copy
if {$inverted_copy} {
  set ready $ready_copy
} else {
  set ready [gate inverter [list A $ready_copy] $readout_point word_ready]
}
set header_not_accepted [gate nand [list A $header_valid B $ready] $readout_point header_not_accepted_local]
set header_accepted [buffered [gate inverter [list A $header_not_accepted] $readout_point header_accepted_local] \
  $readout_point header_accepted]
set header_not_accepted [buffered $header_not_accepted $readout_point header_not_accepted]
set accept_signature [expr {[stored $phase_bit(header)] & [stored $ahead_valid] & $in_ready}]
expect $header_accepted $accept_signature header_accepted

# The bound's low 14 bits: spare flops beside the ahead register, each loaded
# through an AOI22 that selects between the inverted outputs, which gives the
# true value.
set bound_flops {}
for {set bit 0} {$bit < 14} {incr bit} {
  set ahead [lindex $ahead_bounds $bit]
  lassign [nearest flop [centre $ahead]] flop distance
  if {$flop eq ""} {
    fail "no free spare flop for final_bound_low\[$bit\]"
  }
  dict set free flop [lsearch -all -inline -not -exact [dict get $free flop] $flop]
  take_spare $flop
  lappend used [list $flop "final_bound_low\[$bit\]" [expr {double($distance) / $dbu}]]
  set flop_output [pin_net $flop QN]
  set next [gate aoi22 [list A1 $header_accepted A2 [pin_net $ahead QN] B1 $header_not_accepted B2 $flop_output] \
    [centre $ahead] final_bound_low_next_$bit]
  set data [$flop findITerm D]
  $data disconnect
  $data connect $next
  expect $next [expr {($accept_signature & [stored $ahead]) | (~$accept_signature & [stored $flop])}] \
    "final_bound_low\[$bit\] next state"
  lappend bound_flops $flop
}

# The record's value bits, inverted: the new flops and the buffered copies
# of skip_bound.
set inverted_values {}
foreach flop $bound_flops {
  lappend inverted_values [pin_net $flop QN]
}
lappend inverted_values {*}$skip_copies

# Loads of the record, beside the word register. The readout offers the
# record whenever it is neither at a header nor at an entry. The skid
# register loads the offered word while in_ready is high, and the output
# register while it is free and the skid register is empty.
# The phase flops sit in the walker and are on its pointer chase, so the
# record's offer is decoded beside them and a spare buffer drives it across
# to the word register.
set record [gate nand [list A [pin_net $phase_bit(header) QN] B [pin_net $phase_bit(entry) QN]] \
  [centre $phase_bit(header)] record_not_offered_local]
set record [buffered $record [centre $phase_bit(header)] record_not_offered]
set record_offered [gate inverter [list A $record] $word_point record_offered]
set skid_load [gate nand [list A $record_offered B [gate inverter [list A [pin_net $in_ready_register QN]] $word_point skid_ready]] \
  $word_point skid_not_loading_record]
set offered_signature [expr {~[stored $phase_bit(header)] & ~[stored $phase_bit(entry)] & $::eco_mask}]
set load_signature(skid_data) [expr {$in_ready & $offered_signature}]
set output_free [expr {(~[stored $out_valid_register] | [eco_signature base $out_ready_net]) & $::eco_mask}]
set load_signature(out_data) [expr {$output_free & ~[stored $skid_valid_register] & $offered_signature & $::eco_mask}]
expect $skid_load [expr {~$load_signature(skid_data)}] skid_not_loading_record
set not_loading(skid_data) [buffered $skid_load $word_point skid_not_loading_record_buffered]

# The output register's load waits for lane_out_ready, which arrives 488.5 ps
# into the cycle, and before the change its flops had 62 to 107 ps of setup
# slack (run GS4). So the late edge passes one new gate only: the base's own
# net of the output register's hold (output not free), found by its function
# among the nets that feed the flops' D inputs, meets the early rest of the
# term (empty skid register, offered record, value) in a NOR2 beside each
# flop, and an XOR2 adds the term to D with one gate on the old path. While
# the flop loads the record, D is 0 in every state that the walker reaches,
# so the XOR serves as the OR there.
set output_holds ""
set busy_signature [expr {~$output_free & $::eco_mask}]
foreach bit {0 10 20} {
  set front [list [pin_net [lane0 "out_data\[$bit\]"] D]]
  for {set depth 0} {$depth < 3 && $output_holds eq ""} {incr depth} {
    set next {}
    foreach net $front {
      if {[eco_signature base $net] == $busy_signature} {
        set output_holds $net
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
}
if {$output_holds eq ""} {
  fail "no net of the output register's hold found in front of lane 0's out_data flops"
}
# The base's buffer on that net already drives the lane's 64 output flops,
# so the new gates take a copy from the net in front of it, through a spare
# buffer of their own (GE3 slowed the base's buffer to 120 ps).
set hold_driver [[$output_holds getFirstOutput] getInst]
if {[string match BUF* [[$hold_driver getMaster] getName]]} {
  set output_holds [[$hold_driver findITerm A] getNet]
}
set output_holds [buffered $output_holds $word_point output_holds]
expect $output_holds $busy_signature output_holds
puts $report "output register hold: a copy of [[[$hold_driver findITerm Y] getNet] getName] from [$hold_driver getName]'s input"
set output_waits [buffered [gate nand [list A [pin_net $skid_valid_register QN] B $record_offered] $word_point \
  output_waits_local] $word_point output_waits]
expect $output_waits [expr {~(~[stored $skid_valid_register] & $offered_signature) & $::eco_mask}] output_waits

# Each word register flop that takes bit 0 to 19 of the record gets
# D | (load & value), and bit 20, the flag, D | load. Of the forms below,
# each flop takes the one whose spares lie nearest in sum. An inverter can
# also be a NAND2 with both inputs on its net, whichever is nearer. The
# value comes inverted from the flops' QN outputs, and the forms that need it
# true, or the load true, share one inverter for each bit or load.
proc forms {flag} {
  if {$flag} {
    return {
      nand {inverter nand}
      nor {nor inverter}
    }
  }
  return {
    oai22 {inverter oai22}
    aoi22 {aoi22 inverter}
    nor {nor nor inverter}
  }
}

# nearest free spare that can invert, and its function
proc nearest_inverter {point} {
  foreach function {inverter nand} {
    set inst [in_cluster $function]
    if {$inst ne ""} {
      return [list $function [distance [centre $inst] $point]]
    }
  }
  lassign [nearest inverter $point] inverter inverter_distance
  lassign [nearest nand $point] nand nand_distance
  if {$inverter ne "" && ($nand eq "" || $inverter_distance <= $nand_distance)} {
    return [list inverter $inverter_distance]
  }
  if {$nand eq ""} {
    return {}
  }
  list nand $nand_distance
}

proc invert {net point label} {
  set choice [nearest_inverter $point]
  if {![llength $choice]} {
    fail "no free inverter or NAND2 spare left for $label"
  }
  if {[lindex $choice 0] eq "inverter"} {
    return [gate inverter [list A $net] $point $label]
  }
  gate nand [list A $net B $net] $point $label
}

# nets built once and shared: a key and a script that builds the net
proc shared {key script} {
  if {![info exists ::shared_nets($key)]} {
    set ::shared_nets($key) [uplevel 1 $script]
  }
  return $::shared_nets($key)
}

proc build {form kind bit data inverted_value point label} {
  set not_load $::not_loading($kind)
  switch $form {
    oai22 {
      set inverted_data [invert $data $point ${label}_inverted]
      return [gate oai22 [list A1 $not_load A2 $inverted_value B1 $inverted_data B2 $inverted_data] $point $label]
    }
    aoi22 {
      set load [shared load_$kind {buffered [invert $not_load $point ${kind}_loading_record_local] $point ${kind}_loading_record}]
      set value [shared value_$bit {invert $inverted_value $point record_value_$bit}]
      set inverted [gate aoi22 [list A1 $load A2 $value B1 $data B2 $data] $point ${label}_inverted]
      return [invert $inverted $point $label]
    }
    nand {
      set inverted_data [invert $data $point ${label}_inverted]
      return [gate nand [list A $inverted_data B $not_load] $point $label]
    }
    nor {
      if {$inverted_value eq ""} {
        set term [shared load_$kind {buffered [invert $not_load $point ${kind}_loading_record_local] $point ${kind}_loading_record}]
      } else {
        set term [gate nor [list A $not_load B $inverted_value] $point ${label}_term]
      }
      set either [gate nor [list A $data B $term] $point ${label}_neither]
      return [invert $either $point $label]
    }
  }
}

proc cheapest {flag point} {
  set best ""
  set best_cost 0
  dict for {form functions} [forms $flag] {
    set cost 0
    set counts [dict create]
    foreach function $functions {
      dict incr counts $function
    }
    set possible 1
    dict for {function count} $counts {
      set places {}
      set pools [expr {$function eq "inverter" ? {inverter nand} : [list $function]}]
      foreach pool $pools {
        foreach inst [expr {[dict exists $::free $pool] ? [dict get $::free $pool] : {}}] {
          lappend places [distance [centre $inst] $point]
        }
      }
      if {[llength $places] < $count} {
        set possible 0
        break
      }
      foreach distance [lrange [lsort -integer $places] 0 [expr {$count - 1}]] {
        incr cost $distance
      }
    }
    if {$possible && ($best eq "" || $cost < $best_cost)} {
      set best $form
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no spares left for a word register flop"
  }
  return $best
}

# The nearest cluster that holds free spares for every function of a form,
# so that a flop's new gates stand together and their nets stay short (in
# GE4 a form's gates lay in four clusters, and its NAND2 took 182 ps). An
# inverter can be a NAND2. Returns the cluster's number, or an empty string.
proc cluster_for {functions point} {
  set counts [dict create]
  foreach function $functions {
    dict incr counts $function
  }
  set best ""
  set best_distance 0
  foreach tie [dict keys $::clusters] {
    set number [dict get $::clusters $tie]
    set enough 1
    dict for {function count} $counts {
      set found 0
      foreach pool [expr {$function eq "inverter" ? {inverter nand} : [list $function]}] {
        foreach inst [expr {[dict exists $::free $pool] ? [dict get $::free $pool] : {}}] {
          if {[string match "spare_${number}_*" [$inst getName]]} {
            incr found
          }
        }
      }
      if {$found < $count} {
        set enough 0
        break
      }
    }
    if {!$enough} {
      continue
    }
    set distance [distance [centre $tie] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $number
      set best_distance $distance
    }
  }
  return $best
}

# the output register's form: term = load & value, then D ^ term
proc output_form {bit data inverted_value point label} {
  set waits $::output_waits
  if {$inverted_value ne ""} {
    set early [gate nor [list A $waits B $inverted_value] $point ${label}_early]
    set waits [invert $early $point ${label}_waits]
  }
  set term [gate nor [list A $::output_holds B $waits] $point ${label}_term]
  gate xor [list A $data B $term] $point $label
}

# The output flops come first, from bit 20, which had the least slack, so
# that they take the nearest spares, and the skid register's flops, which had
# 133 ps or more (run GS4), take the rest.
set forms [dict create]
foreach kind {out_data skid_data} {
  for {set bit 20} {$bit >= 0} {incr bit -1} {
    set flop [lane0 "$kind\[$bit\]"]
    set data [pin_net $flop D]
    set old_signature [eco_signature base $data]
    set flag [expr {$bit == 20}]
    set inverted_value [expr {$flag ? "" : [lindex $inverted_values $bit]}]
    set point [centre $flop]
    if {$kind eq "out_data"} {
      dict incr forms xor
      set ::cluster [cluster_for [expr {$flag ? {nor xor} : {nor nor inverter xor}}] $point]
      set next [output_form $bit $data $inverted_value $point ${kind}_${bit}_next]
    } else {
      set form [cheapest $flag $point]
      dict incr forms $form
      set ::cluster [cluster_for [dict get [forms $flag] $form] $point]
      set next [build $form $kind $bit $data $inverted_value $point ${kind}_${bit}_next]
    }
    unset ::cluster
    set pin [$flop findITerm D]
    $pin disconnect
    $pin connect $next
    set value [expr {$flag ? $::eco_mask : ~[eco_signature base $inverted_value] & $::eco_mask}]
    expect $next [expr {$old_signature | ($load_signature($kind) & $value)}] "$kind\[$bit\] next state" $one_hot
  }
}
foreach name [array names tie_nets] {
  $tie_nets($name) setDoNotTouch 1
}
puts $report "word register flops: [join [lmap {form count} $forms {format {%d %s} $count $form}] {, }]"

# report of the spares taken
puts $report "spares used: [llength $used]"
foreach entry $used {
  lassign $entry inst label distance
  puts $report [format "  %-24s %-22s %s, %.1f um from its point" $label [$inst getName] [[$inst getMaster] getName] $distance]
}
set touched [eco_touched_nets $snapshot]
puts $report "nets touched: [llength $touched]"
set stream [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
foreach net $touched {
  puts $stream [$net getName]
}
close $stream
log_cmd global_route -end_incremental

# In the held route, the touched nets lose their wires and keep their new
# global route, and every other signal net is held with its wire as a
# special net, so that the router routes the touched nets around them. In
# the full route, every signal net is routed again over its guides, which
# are new only for the touched nets. Either way every cell, fill included,
# stays where it is.
if {$::env(ECO_ROUTE) eq "held"} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "nets held with their wires: [hold_nets]"
} elseif {$::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  fail "ECO_ROUTE is $::env(ECO_ROUTE), neither held nor full"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
