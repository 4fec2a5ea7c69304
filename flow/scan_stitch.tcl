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
  utl::error FLW 982 "port $port reaches no pad"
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
    utl::error FLW 983 "scan flop [$inst getName] is clocked from neither clock pad"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}
set sys_order {}
set core_order {}
foreach clock {clk_sys clk_core} {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend [expr {$clock eq "clk_sys" ? "sys_order" : "core_order"}] [list [lindex $entry 2] $clock]
  }
}
set total [expr {[llength $sys_order] + [llength $core_order]}]

# chain heads
# In func and mbist a scan flop times its scan input whatever scan_en is,
# so the path from each chain's scan pad must end on a clk_sys flop. Chains
# 1 to 7 therefore start on two flops of receiver 0 each, the westmost ones
# next to the port 0 pads, and chain 0 takes the other clk_sys flops. Each
# chain then passes one lock-up latch into its clk_core flops, so every
# chain starts on clk_sys and ends on clk_core.
set receiver {}
foreach member $sys_order {
  set name [[lindex $member 0] getName]
  if {[string match u_core/u_receiver0/* $name] && ![string match *stage* $name]} {
    lassign [[lindex $member 0] getLocation] x y
    lappend receiver [list $x $member]
  }
}
set head_length 2
set heads [lmap entry [lrange [lsort -integer -index 0 $receiver] 0 [expr {($chain_count - 1) * $head_length - 1}]] {
  lindex $entry 1
}]
if {[llength $heads] != ($chain_count - 1) * $head_length} {
  utl::error FLW 975 "receiver 0 has [llength $receiver] clk_sys flops for the chain heads"
}
set rest {}
foreach member $sys_order {
  if {$member ni $heads} {
    lappend rest $member
  }
}
# chain 0 starts on a register, not on a synchronizer stage
set first [lsearch -index 0 -not -glob [lmap member $rest {list [[lindex $member 0] getName]}] *stage*]
set rest [linsert [lreplace $rest $first $first] 0 [lindex $rest $first]]
if {[llength $rest] >= $total / $chain_count} {
  utl::error FLW 976 "[llength $rest] clk_sys flops leave chain 0 no clk_core flop"
}

# Chains of equal length, each its clk_sys flops first.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  if {$chain == 0} {
    set members $rest
  } else {
    set members [lrange $heads [expr {($chain - 1) * $head_length}] [expr {$chain * $head_length - 1}]]
  }
  set core_count [expr {$length - [llength $members]}]
  lappend members {*}[lrange $core_order $core_next [expr {$core_next + $core_count - 1}]]
  incr core_next $core_count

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
  if {[lindex $members 0 1] ne "clk_sys" || [lindex $members end 1] ne "clk_core"} {
    utl::error FLW 977 "chain $chain runs from [lindex $members 0 1] to [lindex $members end 1]"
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
# Eight loads a buffer, grouped in placement order so that every group lies
# close together. Repair sizes the tree later, since the flow's constraints
# leave scan_en free.
set order [concat $sys_order $core_order]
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
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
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
source [file join [file dirname [info script]] register_placement.tcl]
source [file join [file dirname [info script]] tie_merge.tcl]
