# Procedures of the slice ECO

set ::eco_copied [dict create]
set ::eco_copies [dict create]
set ::eco_new_insts {}
set ::eco_matched 0
set ::eco_reused [dict create]

proc eco_is_boundary {master} {
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc eco_is_fill {master} {
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

proc eco_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {from to} {
  if {[llength $from] == 1} {
    set from [eco_point $from]
  }
  if {[llength $to] == 1} {
    set to [eco_point $to]
  }
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Where a net's driving pin is
proc eco_driver_point {net} {
  foreach bterm [$net getBTerms] {
    return [eco_point $bterm]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        return [list $x $y]
      }
      return [eco_point [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

# Violations in a detailed router's report, which is empty when clean
proc eco_drc_count {path} {
  if {![file exists $path]} {
    error "no routing report $path"
  }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc eco_figures {report label drc} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_fill [$inst getMaster]]} {
      incr cells
    }
  }
  set line [format "%s: cells %d, setup WNS %.1f ps at WC" $label $cells \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene WC] max]]]
  foreach scene {WC BC} {
    append line [format ", hold %.1f ps at %s" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
  }
  append line ", DRC $drc"
  puts $report $line
  puts $line
}

# Each signal net's pins, with their cells' places and masters, so that a
# change to any of them shows
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [eco_net_pins $net]
    }
  }
  return $pins
}

proc eco_touched_nets {snapshot} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [eco_net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# The net that carries an input port inside the block: the output of the
# port's input buffer where it has one
proc eco_port_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

# Signatures: each net's value over 2,048 random patterns of the registers,
# macro outputs and ports, which are drawn once for each name, so that equal
# functions in the two netlists get equal signatures.
set ::eco_bits 2048
set ::eco_mask [expr {(1 << $::eco_bits) - 1}]
set ::eco_sources [dict create]
set ::eco_functions [dict create]
set ::eco_by_signature [dict create]
expr {srand(7)}

proc eco_source_value {name} {
  if {![dict exists $::eco_sources $name]} {
    set value 0
    for {set word 0} {$word < $::eco_bits / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    dict set ::eco_sources $name $value
  }
  return [dict get $::eco_sources $name]
}

# A cell output's Liberty function as a procedure of its input pins
proc eco_function {master pin} {
  set key [$master getName]/$pin
  if {[dict exists $::eco_functions $key]} {
    return [dict get $::eco_functions $key]
  }
  set port [lindex [get_lib_pins -quiet */$key] 0]
  set result ""
  if {$port ne "" && [$port function] ne ""} {
    set function [$port function]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {* & + | ! ~} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$\0} body
    regsub -all {\m1\M} $body {$::eco_mask} body
    set name ::eco_function_[dict size $::eco_functions]
    proc $name $inputs "expr {($body) & \$::eco_mask}"
    set result [list $name $inputs]
  }
  dict set ::eco_functions $key $result
  return $result
}

proc eco_signature {tag net} {
  upvar #0 eco_signatures_$tag signatures
  if {[info exists signatures($net)]} {
    return $signatures($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set signatures($net) [eco_source_value port/[$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[eco_is_boundary [$inst getMaster]]} {
      return [set signatures($net) [eco_source_value [$inst getName]/$pin]]
    }
    lassign [eco_function [$inst getMaster] $pin] function inputs
    if {$function eq ""} {
      break
    }
    set values {}
    foreach input $inputs {
      set input_net [[$inst findITerm $input] getNet]
      lappend values [expr {$input_net eq "NULL" ? 0 : [eco_signature $tag $input_net]}]
    }
    return [set signatures($net) [$function {*}$values]]
  }
  return [set signatures($net) [eco_source_value $tag/[$net getName]]]
}

# Whether a signature tells functions apart: one that is nearly always 0 or
# always 1 could match a different function, so such a net is copied.
proc eco_telling {signature} {
  set ones 0
  for {set word 0} {$word < 8} {incr word} {
    incr ones [regexp -all 1 [format %b [expr {($signature >> (32 * $word)) & 0xffffffff}]]]
  }
  return [expr {$ones >= 8 && $ones <= 248}]
}

# Signal nets of the database by signature. Where nets share one, the net
# nearest its source is kept, rather than a repair buffer's output.
proc eco_index_signatures {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set signature [eco_signature base $net]
    if {![eco_telling $signature]} {
      continue
    }
    set driver [$net getFirstOutput]
    set buffered [expr {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]}]
    if {![dict exists $::eco_by_signature $signature]
        || ([lindex [dict get $::eco_by_signature $signature] 1] && !$buffered)} {
      dict set ::eco_by_signature $signature [list $net $buffered]
    }
  }
}

# Database net for a net of the ECO netlist. Registers, macros and ports are
# found by name, a net with the function of an existing one is that net, the
# other gates are copied, and synthesis buffers are left out for repair to
# redo on the placed cells.
proc eco_copy_net {eco_net} {
  if {[dict exists $::eco_copied $eco_net]} {
    return [dict get $::eco_copied $eco_net]
  }
  set block [ord::get_db_block]
  foreach bterm [$eco_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set net [eco_port_net [$block findBTerm [$bterm getName]]]
      dict set ::eco_reused [$net getName] 1
      dict set ::eco_copied $eco_net $net
      return $net
    }
  }

  set driver ""
  foreach iterm [$eco_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net [$eco_net getName] of the ECO netlist has no driver"
  }
  set eco_inst [$driver getInst]
  set master [$eco_inst getMaster]
  set pin [[$driver getMTerm] getName]

  if {[eco_is_boundary $master]} {
    set target [$block findInst [$eco_inst getName]]
    if {$target eq "NULL"} {
      error "[$eco_inst getName] of the ECO netlist is not in the database"
    }
    set net [[$target findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_[$eco_net getName]"]
      [$target findITerm $pin] connect $net
    } else {
      dict set ::eco_reused [$net getName] 1
    }
  } elseif {[string match BUF* [$master getName]]} {
    set net [eco_copy_net [[$eco_inst findITerm A] getNet]]
  } elseif {[dict exists $::eco_by_signature [set signature [eco_signature eco $eco_net]]]} {
    set net [lindex [dict get $::eco_by_signature $signature] 0]
    dict set ::eco_reused [$net getName] 1
    incr ::eco_matched
  } else {
    if {![dict exists $::eco_copies $eco_inst]} {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster [$master getName]] "eco_[$eco_inst getName]"]
      dict set ::eco_copies $eco_inst $copy
      lappend ::eco_new_insts $copy
      foreach iterm [$eco_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [eco_copy_net [$iterm getNet]]
        }
      }
    }
    set net [odb::dbNet_create $block "eco_[$eco_net getName]"]
    [[dict get $::eco_copies $eco_inst] findITerm $pin] connect $net
  }
  dict set ::eco_copied $eco_net $net
  return $net
}

# Register sinks of a clock leaf net
proc eco_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Detailed placement that moves only the given cells: every other placed
# cell is locked for the call and released after it.
proc eco_legalise {cells} {
  set movable [dict create]
  foreach cell $cells {
    dict set movable [$cell getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
