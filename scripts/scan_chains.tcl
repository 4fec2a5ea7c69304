read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chain_count 8

proc pad_pin_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port reaches no pad"
}

# chain inputs on a net, looking through buffers that repair may have added
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend loads $iterm
    } elseif {[string match sg13g2_dl* $master] && $pin eq "D"} {
      lappend loads $iterm
    } elseif {[string match sg13g2_mux2* $master] && $pin eq "A1" && [string match u_scan_mux* [$inst getName]]} {
      lappend loads $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

set lengths {}
set failed 0
set output [open $::env(SCAN_CHAINS_OUT) w]
set order [open $::env(SCAN_ORDER_OUT) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_pin_net "rx0_data\[$chain\]" p2c]
  set flops 0
  set latches 0
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      puts "chain $chain: [llength $loads] scan loads on net [$net getName] after $flops flops"
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      set end [$inst getName]
      break
    }
    if {[string match sg13g2_sdf* $master]} {
      puts $order "$chain $flops [$inst getName]"
      incr flops
    } else {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $flops > 100000} {
      break
    }
  }
  if {$end ne "u_scan_mux$chain"} {
    puts "chain $chain: does not reach u_scan_mux$chain"
    set failed 1
    continue
  }
  set mux [[ord::get_db_block] findInst $end]
  set mux_net [[$mux findITerm X] getNet]

  # repair may buffer the mux output on its way to the pad
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set mux_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {[$mux_net getName] ne [[pad_pin_net "pair_data\[$chain\]" c2p] getName]} {
    puts "chain $chain: u_scan_mux$chain does not drive the pair_data\[$chain\] pad"
    set failed 1
  }
  puts [format "chain %d: %d flops, %d lock-up latches, rx0_data\[%d\] to pair_data\[%d\]" $chain $flops $latches $chain $chain]
  puts $output "$chain $flops"
  lappend lengths $flops
}
close $output
close $order

# balance as the spread over the longest chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  puts [format "chains: %d to %d flops, spread %.1f%% (limit 10%%), %d of %d scan flops on chains" \
    $shortest $longest $spread [expr [join $lengths +]] $scan_flops]
  if {$spread > 10.0} {
    set failed 1
  }
  if {[expr [join $lengths +]] != $scan_flops} {
    puts "scan flops left off the chains: [expr {$scan_flops - [join $lengths +]}]"
    set failed 1
  }
}
if {$failed} {
  puts "SCAN CHAINS FAIL"
  exit 1
}
