set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a point just outside the halo on the macro edge nearest the pin
proc outside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr {round(($::env(MACRO_HALO) + 4) * $dbu)}]
  set pin [$iterm getBBox]
  set px [$pin xCenter]
  set py [$pin yCenter]
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [expr {abs($py - [$box yMax])}] [list $px [expr {[$box yMax] + $offset}]] \
    [expr {abs($py - [$box yMin])}] [list $px [expr {[$box yMin] - $offset}]] \
    [expr {abs($px - [$box xMax])}] [list [expr {[$box xMax] + $offset}] $py] \
    [expr {abs($px - [$box xMin])}] [list [expr {[$box xMin] - $offset}] $py]]
  return [lindex [lsort -real -stride 2 -index 0 $edges] 1]
}

proc place_centred {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

# registers on macro pins
# A register that loads a macro output on its D pin, or drives macro inputs
# from its Q pin, goes to the mean of those pins. Pins more than one
# channel apart in y belong to different macro rows, and such a register
# stays where global placement put it.
set targets [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      set name [[$other getMTerm] getName]
      if {([$iterm isOutputSignal] && $name eq "D") || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        dict lappend targets [$inst getName] [outside_pin $iterm]
      }
    }
  }
}

# A register may also reach macro inputs through one gate, such as an
# address multiplexer, that drives nothing else. It goes to those pins when
# it has no other load but the next scan input.
proc macro_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {![[$inst getMaster] isSequential] || [dict exists $targets [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set gate [$iterm getInst]
    set pins {}
    if {![[$gate getMaster] isSequential] && ![[$gate getMaster] isBlock]} {
      foreach gate_output [$gate getITerms] {
        if {[$gate_output isOutputSignal] && [$gate_output getNet] ne "NULL"} {
          set pins [macro_loads [$gate_output getNet]]
        }
      }
    }
    if {![llength $pins]} {
      set points {}
      break
    }
    lappend points {*}[lmap pin $pins {outside_pin $pin}]
  }
  if {[llength $points]} {
    dict set targets [$inst getName] $points
  }
}

set span_limit [expr {$::env(REGISTER_ROW_SPAN) * $dbu}]
set placed 0
set spread 0
dict for {name points} $targets {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit} {
    incr spread
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  place_centred [$block findInst $name] $x $y
  incr placed
}
utl::info FLW 932 "$placed registers placed at their macro pins, $spread left with pins in more than one row"

# clk_sys registers under the middle rows
# Port 0's lowest data pads lie beside the scoring channel, and global
# placement pulls their sampling flops under R2. Their clock then comes from
# the west branch round the middle rows through the spine, since the SRAMs
# leave only Metal5 across them (run r019: 1,832 um of wire between two slew
# buffers 374 um apart, 0.36 ns after every other clk_sys register). Each
# such flop goes straight north, clear of the halo of the rows above, to the
# west end of the window channel with the rest of the port.
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box getDX] > [$box getDY]} {
    lappend rows [$box yMin]
  }
}
set rows [lsort -unique -integer $rows]
set south_row [lindex $rows 0]
set north_row [lindex $rows end]
set macros {}
set middle {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box getDX] > [$box getDY] && [$box yMin] != $south_row && [$box yMin] != $north_row} {
    lappend middle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set clear [expr {round(($::env(MACRO_HALO) + 4) * $dbu)}]
set lifted 0
foreach iterm [[[[$block findInst pad_clk_sys] findITerm p2c] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target ""
  foreach macro $middle {
    lassign $macro left bottom right top
    if {$x >= $left && $x <= $right && $y < $bottom && ($target eq "" || $top + $clear < $target)} {
      set target [expr {$top + $clear}]
    }
  }
  if {$target eq ""} {
    continue
  }
  set climbed 1
  while {$climbed} {
    set climbed 0
    foreach macro $macros {
      lassign $macro left bottom right top
      if {$x >= $left - $clear && $x <= $right + $clear && $target >= $bottom - $clear && $target < $top + $clear} {
        set target [expr {$top + $clear}]
        set climbed 1
      }
    }
  }
  utl::info FLW 935 [format "%s moved north from %.1f to %.1f um" [$inst getName] \
    [expr {$y / double($dbu)}] [expr {$target / double($dbu)}]]
  place_centred $inst $x $target
  incr lifted
}
utl::info FLW 936 "$lifted clk_sys registers moved from under the middle rows"

# lock-up latches beside their launching flop
# A latch that takes D from a flop and opens on that flop's clock is one
# clock tree sink among that flop's neighbours, rather than a lone sink
# beside the next chain member of the other clock.
set moved 0
foreach latch [$block getInsts] {
  set gate [$latch findITerm GATE_N]
  set data [$latch findITerm D]
  if {$gate eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set launch ""
  foreach iterm [[$data getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"
        && [[$inst findITerm CLK] getNet] eq [$gate getNet]} {
      set launch $inst
    }
  }
  if {$launch eq ""} {
    continue
  }
  set box [$launch getBBox]
  set x [expr {[$box xMax] + [[$latch getBBox] getDX] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  place_centred $latch $x $y
  set reset [[$latch findITerm RESET_B] getNet]
  if {$reset ne "NULL"} {
    foreach iterm [$reset getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        place_centred [$iterm getInst] $x $y
      }
    }
  }
  incr moved
}
utl::info FLW 933 "$moved lock-up latches placed beside their launching flops"

# clock gates among their registers
# A clock gate's clock input hangs on the root net, so global placement pulls
# it toward the middle of the die, up to 700 um from the lane it gates (run
# r008 tree: lane 0's enable net 164 fF, slew 2.2 ns, setup -1.31 ns at the
# gate). Each goes to the mean of the registers on its gated clock, beside
# its enable logic, and the tree builder then drives it from there.
set gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || ![[$inst getMaster] isSequential]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    continue
  }
  place_centred $gate [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr gates
}
utl::info FLW 934 "$gates clock gates placed among their registers"
