# tiler_slice clock tree at 1066.7 MHz: the base grade's, with one more step

source [file join [file dirname [info script]] .. tiler_slice cts.tcl]

# The builder can hang a register on a branch net, beside the buffers that
# it drives, and that register then gets the branch's wire and slew. In the
# grade's first run one such setup-slot flop sat 35 um from its branch buffer
# and saw 86 ps of clock slew at TT, over the 60 ps limit. Each register on a
# branch net moves to the output net of the nearest buffer on that branch.
proc move_registers_to_leaves {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && [string match clkbuf_* [$inst getName]]} {
        lappend leaves [list [[$inst findITerm Y] getNet] [inst_center_dbu $inst]]
      } elseif {[$master findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || ![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      lassign [inst_center_dbu [$iterm getInst]] x y
      set nearest {}
      set best 0
      foreach leaf $leaves {
        lassign $leaf leaf_net position
        set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf_net
          set best $distance
        }
      }
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
  puts "Moved $moved registers from branch nets to the nearest buffer below"
}

proc inst_center_dbu {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

rename complete_clock_tree complete_base_clock_tree
proc complete_clock_tree {} {
  move_registers_to_leaves
  complete_base_clock_tree
}
