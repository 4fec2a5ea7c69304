set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# clock pin slew
# The tree builder can leave a few registers on a long wire from an upper
# level of its tree, where their clock slew is several times that of their
# neighbours. Registers over CLOCK_SLEW_TARGET are gathered in groups of up
# to eight within 50 um on their own net, and each group gets a buffer at
# its centre, with repeaters on the way where it lies far from the tree.
# Clock gates are left out, since they are hung on the tree below.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_clock_pins {target} {
  set pins {}
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $target} {
      lappend pins [list [get_property $pin slew_max] [sta::sta_to_db_pin $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $pins]
}

proc worst_clock_slew {} {
  set worst 0.0
  set name ""
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set name [get_full_name $pin]
    }
  }
  return [format "%.3f ns at %s" $worst $name]
}

# The new buffer takes the place of the tree buffer above the group, so it
# is fed from that buffer's input net where the fanout limit allows. The
# group then keeps its arrival.
proc slew_buffer_feed {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set above [$input getNet]
    set loads 0
    foreach other [$above getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {[$above getSigType] eq "CLOCK" && $loads < 8} {
      return $above
    }
  }
  return $net
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return {0 0}
}

set slew_target $::env(CLOCK_SLEW_TARGET)
utl::info FLW 926 [format "worst register clock pin slew %s, target %.3f ns" [worst_clock_slew] $slew_target]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set slow [slow_clock_pins $slew_target]
  if {![llength $slow]} {
    break
  }
  set by_net [dict create]
  foreach entry $slow {
    set iterm [lindex $entry 1]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {name iterms} $by_net {
    while {[llength $iterms]} {
      lassign [[[lindex $iterms 0] getInst] getLocation] seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) < 50 * $dbu} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # repeaters every 300 um from the feeding buffer
      set feed [slew_buffer_feed [$block findNet $name]]
      lassign [net_driver_location $feed] from_x from_y
      set steps [expr {max(1, int(ceil((abs($x - $from_x) + abs($y - $from_y)) / (300.0 * $dbu))))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set buffer [odb::dbInst_create $block $buffer_master clock_slew_${slew_buffers}_buffer]
        $buffer setLocation [expr {round($from_x + ($x - $from_x) * $step / double($steps))}] \
          [expr {round($from_y + ($y - $from_y) * $step / double($steps))}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_slew_$slew_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        set feed $net
        incr slew_buffers
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  global_connect
  estimate_parasitics -placement
}
utl::info FLW 927 "$slew_buffers clock slew buffers, worst register clock pin slew [worst_clock_slew]"

# taps on the clk_core tree
# Every buffer of the tree, up to the clock gates, with its output arrival.
set ::clock_taps {}
set nets [list [[[$block findInst pad_clk_core] findITerm p2c] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/X]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ::clock_taps [list $pin [get_property $pin arrival_max_rise] $x $y]
    lappend nets [$output getNet]
  }
}

# clock pins hung on the tree
# Memories and clock gates are fed from buffers of the register tree, each
# through a buffer of its own beside it, at the arrival that it needs. For
# each, the taps whose arrival plus an estimate of the path below comes
# nearest (five within 500 um and three beyond) are tried, and the one that
# measures nearest is kept.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc hang_buffer {name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $inst
}

proc connect_tap {hang pin} {
  set input [$hang findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

# the kit's fanout limit of eight holds on the clock nets too
proc tap_is_full {hang pin} {
  set loads 0
  foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $hang} {
      incr loads
    }
  }
  return [expr {$loads >= 8}]
}

proc rank_taps {hang target below} {
  lassign [$hang getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near {}
  set far {}
  foreach tap $::clock_taps {
    lassign $tap pin arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set entry [list $pin [expr {abs($arrival + $below + 0.0004 * $distance - $target)}]]
    if {[tap_is_full $hang $pin]} {
      continue
    } elseif {$distance < 500} {
      lappend near $entry
    } else {
      lappend far $entry
    }
  }
  return [lmap entry [concat [lrange [lsort -real -index 1 $near] 0 4] \
    [lrange [lsort -real -index 1 $far] 0 2]] {lindex $entry 0}]
}

# register clock pins below a net, through the buffers of its tree
proc tree_registers {net} {
  set registers {}
  set pins [get_pins -of_objects $net]
  while {[llength $pins]} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [llength $output_net]} {
      lappend pins {*}[get_pins -of_objects $output_net]
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  return $registers
}

# ungated registers, the reference for the clock gates
set gated {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  dict set gated [get_full_name $gate] [tree_registers [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
set ungated {}
set gated_names [dict create]
dict for {gate pins} $gated {
  foreach pin $pins {
    dict set gated_names [get_full_name $pin] 1
  }
}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![dict exists $gated_names [get_full_name $pin]] && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend ungated $pin
  }
}
set register_arrival [mean_arrival $ungated]

# each memory MEMORY_CLOCK_ADVANCE ahead of the registers on its read data
set memories {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set inst [sta::sta_to_db_inst $macro]
  set registers {}
  foreach output [get_pins -of_objects $macro -filter "direction == output"] {
    foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
      lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
    }
  }
  set target [expr {[mean_arrival $registers] - $::env(MEMORY_CLOCK_ADVANCE)}]

  # beside the pin edge, clear of the halo
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set px [$pin_box xCenter]
  set py [$pin_box yCenter]
  set box [$inst getBBox]
  set offset [expr {45 * $dbu}]
  set edges [list \
    [expr {abs($py - [$box yMax])}] [list $px [expr {[$box yMax] + $offset}]] \
    [expr {abs($py - [$box yMin])}] [list $px [expr {[$box yMin] - $offset}]] \
    [expr {abs($px - [$box xMax])}] [list [expr {[$box xMax] + $offset}] $py] \
    [expr {abs($px - [$box xMin])}] [list [expr {[$box xMin] - $offset}] $py]]
  lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] x y
  set loads {}
  foreach pin $::memory_clock_pins {
    if {[lindex $pin 0] eq [$inst getName]} {
      lappend loads [$inst findITerm [lindex $pin 1]]
    }
  }
  set hang [hang_buffer memory_clock_[llength $memories] $x $y $loads]
  lappend memories [list [get_full_name $macro] $hang [get_pins -of_objects $macro -filter "name == A_CLK"] $target 0.2]
}

# each clock gate so that its registers meet the ungated ones
set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set inst [sta::sta_to_db_inst $gate]
  lassign [$inst getLocation] x y
  set hang [hang_buffer gate_clock_[llength $gates] $x $y [list [$inst findITerm CLK]]]
  lappend gates [list [get_full_name $gate] $hang [dict get $gated [get_full_name $gate]] $register_arrival 1.0]
}
global_connect

# Clock gates are settled first, since they move the tree's arrivals, and
# the memories after them. The path below each is measured once it hangs
# on the tree.
proc choose_taps {entries} {
  foreach entry $entries {
    lassign $entry name hang pins target below
    connect_tap $hang [lindex [rank_taps $hang $target $below] 0]
  }
  estimate_parasitics -placement
  set ranked {}
  foreach entry $entries {
    lassign $entry name hang pins target below
    set tap [get_pins -of_objects [get_nets -of_objects [sta::find_pin [$hang getName]/A]] -filter "direction == output"]
    set below [expr {[mean_arrival $pins] - [get_property $tap arrival_max_rise]}]
    lappend ranked [list $name $hang $pins $target [rank_taps $hang $target $below]]
  }

  set chosen [dict create]
  for {set trial 0} {$trial < 8} {incr trial} {
    foreach entry $ranked {
      lassign $entry name hang pins target candidates
      if {$trial < [llength $candidates] && ![tap_is_full $hang [lindex $candidates $trial]]} {
        connect_tap $hang [lindex $candidates $trial]
      }
    }
    estimate_parasitics -placement
    foreach entry $ranked {
      lassign $entry name hang pins target candidates
      set error [expr {abs([mean_arrival $pins] - $target)}]
      set tap [get_pins -of_objects [get_nets -of_objects [sta::find_pin [$hang getName]/A]] -filter "direction == output"]
      if {![dict exists $chosen $hang] || $error < [lindex [dict get $chosen $hang] 1]} {
        dict set chosen $hang [list $tap $error]
      }
    }
  }
  dict for {hang choice} $chosen {
    if {![tap_is_full $hang [lindex $choice 0]]} {
      connect_tap $hang [lindex $choice 0]
    }
  }
}

choose_taps $gates
choose_taps $memories

# tree buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK" && [llength [[$output getNet] getITerms]] == 1
        && [llength [[$output getNet] getBTerms]] == 0} {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

detailed_placement
estimate_parasitics -placement
utl::info FLW 916 [format "ungated clk_core registers at %.3f ns" $register_arrival]
foreach entry [concat $gates $memories] {
  lassign $entry name hang pins target
  utl::info FLW 917 [format "%s: clock at %.3f ns, %.3f ns from its target" $name [mean_arrival $pins] \
    [expr {[mean_arrival $pins] - $target}]]
}

# clk_sys branches
# The latest branch (west, with most of the registers and the deepest tree)
# sets the mean arrival. The others are brought to it by delay cells in
# front of their branch buffers, added one at a time while a branch is more
# than 0.1 ns early.
set branches [dict create]
foreach branch {west north east} {
  dict set branches $branch [tree_registers [get_nets clk_sys_$branch]]
}
estimate_parasitics -placement
set latest 0.0
dict for {branch pins} $branches {
  set latest [expr {max($latest, [mean_arrival $pins])}]
}
for {set step 0} {$step < 12} {incr step} {
  set added 0
  dict for {branch pins} $branches {
    set early [expr {$latest - [mean_arrival $pins]}]
    if {$early < 0.1} {
      continue
    }
    set branch_buffer [$block findInst clk_sys_${branch}_buffer]
    set input [$branch_buffer findITerm A]
    set feed [$input getNet]
    set cell [expr {$early > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_sys_${branch}_delay_$step]
    $delay setLocation {*}[$branch_buffer getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_sys_${branch}_delayed_$step]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $net
    $input connect $net
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
dict for {branch pins} $branches {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  utl::info FLW 918 [format "clk_sys %s branch: %d registers, %.3f to %.3f ns" $branch [llength $pins] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

# late clk_sys registers
# A register far from its branch's leaves hangs on a chain of slew buffers
# (above), whose delay comes on top of its leaf's. In run r010, port 0's
# rx_data_sampled[0] sat at the end of four of them, 0.25 ns after every
# other clk_sys register, and set the skew to 0.640 ns against 0.6 (own
# check check-clk-sys; this step's estimate put it at 3.026 ns, 0.4 ns after
# the rest of its branch). The first buffer of such a chain is fed from one
# tree buffer higher at a time, while a register on the chain arrives more
# than CLK_SYS_LATE_LIMIT after the median clk_sys flop and the net above
# has room under the fanout limit of eight. Only the tree builder's own
# buffers (clkbuf_*) are climbed, so a chain never leaves its branch.
proc slew_chain_head {net} {
  set head ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_slew_*_buffer [$driver getName]]} {
      return $head
    }
    set head $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match clkbuf_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
        return ""
      }
      set above [[$driver findITerm A] getNet]
      if {$above eq "NULL" || [$above getSigType] ne "CLOCK"} {
        return ""
      }
      set loads 0
      foreach other [$above getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      return [expr {$loads < 8 ? $above : ""}]
    }
  }
  return ""
}

set late_limit $::env(CLK_SYS_LATE_LIMIT)
set moves 0
for {set step 0} {$step < 6} {incr step} {
  set arrivals {}
  foreach pin [all_registers -clock clk_sys -clock_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [sta::sta_to_db_pin $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  set heads [dict create]
  foreach entry $arrivals {
    lassign $entry arrival iterm
    if {$arrival <= $median + $late_limit} {
      continue
    }
    set head [slew_chain_head [$iterm getNet]]
    if {$head ne ""} {
      dict set heads $head [list $arrival [[$iterm getInst] getName]]
    }
  }
  set moved 0
  dict for {head entry} $heads {
    set input [$head findITerm A]
    set above [tree_parent_net [$input getNet]]
    if {$above eq ""} {
      utl::warn FLW 938 [format "%s at %.3f ns (median %.3f): no room higher in the tree for %s" \
        [lindex $entry 1] [lindex $entry 0] $median [$head getName]]
      continue
    }
    utl::info FLW 937 [format "%s at %.3f ns (median %.3f): %s moved from %s to %s" [lindex $entry 1] \
      [lindex $entry 0] $median [$head getName] [[$input getNet] getName] [$above getName]]
    $input disconnect
    $input connect $above
    incr moved
    incr moves
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 939 "$moves slew-buffer chains fed higher in the clk_sys tree"

# lock-up latches against the clk_sys flops
set latches {}
set flops {}
foreach pin [all_registers -clock clk_sys -clock_pins] {
  if {[string match */GATE_N [get_full_name $pin]]} {
    lappend latches [get_property $pin arrival_max_rise]
  } else {
    lappend flops [get_property $pin arrival_max_rise]
  }
}
set flops [lsort -real $flops]
set latches [lsort -real $latches]
utl::info FLW 928 [format "clk_sys flops %.3f to %.3f ns, %d lock-up latches %.3f to %.3f ns" \
  [lindex $flops 0] [lindex $flops end] [llength $latches] [lindex $latches 0] [lindex $latches end]]

source [file join [file dirname [info script]] cts_reset_tree.tcl]

# timing with the tree
# The constraints are read again so that the clocks are propagated and the
# port budgets count from the tree's latency.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# rebuffer chains
# Setup repair can string dozens of small buffers along one side path and
# then fail on it (one chain of 53 cost 1.9 ns in config_regs). Every
# rebuffer that drives or is driven by another is taken out, and those
# paths are repaired again by sizing alone, ahead of hold repair.
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set driver ""
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  set loads {}
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
  }
  if {[string match *rebuffer* $driver] || ([llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]])} {
    lappend chained [sta::find_instance [$inst getName]]
  }
}
utl::info FLW 919 "[llength $chained] chained rebuffers removed"

# remove_buffers with no argument strips every buffer, the clock tree too
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -match_cell_footprint
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 929 "worst register clock pin slew [worst_clock_slew] after repair"
