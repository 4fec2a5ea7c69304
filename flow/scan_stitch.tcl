set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock net, remembered for each net because clock
# nets have thousands of pins
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {![info exists clock_ports($name)]} {
    set clock_ports($name) [trace_clock $net]
  }
  return $clock_ports($name)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn {
        return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      }
      sg13g2_slgcp* - sg13g2_lgcp* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf* - sg13g2_inv* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  utl::error FLW 970 "port $port reaches no pad"
}

# scan flops by clock, in serpentine order over bands of 60 um
set band [expr {60 * $dbu}]
set flops {clk_sys {} clk_core {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 971 "scan flop [$inst getName] is clocked from neither clock pad"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}
set order {}
foreach clock {clk_sys clk_core} {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend order [list [lindex $entry 2] $clock]
  }
}

# Equal shares of one sequence, clk_sys first, so that at most one chain
# changes clock and does so once.
set total [llength $order]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]

  # A chain may not end on the first stage of a synchronizer, so such a
  # flop trades places with the nearest flop of the same clock before it.
  set end [expr {[llength $members] - 1}]
  if {[string match *stage1* [[lindex $members $end 0] getName]]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      if {[lindex $members $k 1] eq [lindex $members $end 1] &&
          ![string match *stage1* [[lindex $members $k 0] getName]]} {
        set swap [lindex $members $k]
        lset members $k [lindex $members $end]
        lset members $end $swap
        break
      }
    }
  }

  set previous [pad_net "rx0_data\[$chain\]" p2c]
  set previous_clock ""
  set latches 0
  foreach member $members {
    lassign $member inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # lock-up latch, open while the launching clock is low
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr latches
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # chain end on the test-mode mux of pair_data[chain]
  set mux [[driver_of [pad_net "pair_data\[$chain\]" c2p]] getInst]
  if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    utl::error FLW 972 "pair_data\[$chain\] is not driven by a scan mux"
  }
  set select [$mux findITerm A1]
  set old [$select getNet]
  $select disconnect
  $select connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "chain %d: %d flops, %d lock-up latch, rx0_data\[%d\] %s ... %s pair_data\[%d\]" \
    $chain [llength $members] $latches $chain [[lindex $members 0 0] getName] \
    [[lindex $members end 0] getName] $chain]
}
close $report

# scan enable tree
# The flow's constraints hold scan_en at 0, so repair leaves its net alone.
# It gets a tree of buffers here, eight loads each, grouped in the order of
# the chains so that every group lies close together.
set scan_enable [[lindex $order 0 0] findITerm SCE]
set scan_enable [$scan_enable getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set loads {}
foreach member $order {
  lappend loads [[lindex $member 0] findITerm SCE]
}
set level 0
while {[llength $loads] > 8} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set name "scan_enable_${level}_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    set group [lrange $loads $first [expr {$first + 7}]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
utl::info FLW 974 "scan enable buffered in $level levels"
global_connect
utl::info FLW 973 "$total scan flops stitched into $chain_count chains"
