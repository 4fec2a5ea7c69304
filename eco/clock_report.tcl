foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(CHECK_PARASITICS)
set block [ord::get_db_block]

proc fail {message} {
  puts "ECO CLOCK FAIL: $message"
  exit 1
}

# the clock path of a register, back to the clock pad through buffers,
# inverters and clock gates
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend path [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    lappend path [[$driver getMaster] getName]
    set net [$input getNet]
  }
  return $path
}

# The timing graph is built before the first pin's arrival is read: without
# it, get_property on a pin crashes OpenROAD (run r022).
report_worst_slack -max

proc arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  return [get_property $pin arrival_max_rise]
}

# the new registers of each module against the registers of release 1.1
# on the leaves of the same parent net
set report {}
foreach {module patterns neighbour} $::env(ECO_CLOCK_GROUPS) {
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
      }
    }
  }
  if {![llength $registers]} {
    fail "no register of $module matches $patterns"
  }
  set reference [$block findInst $neighbour]
  if {$reference eq "NULL"} {
    fail "no neighbour $neighbour"
  }
  set arrivals {}
  foreach inst $registers {
    set path [clock_path $inst]
    foreach step $path {
      if {[string match *packet_clock* $step] || [string match sg13g2_*lgcp* $step]} {
        fail "[$inst getName] is clocked through [lindex $path 0], behind the configuration clock gate"
      }
    }
    if {![string match *clk_core* [join $path]]} {
      fail "[$inst getName] has no clk_core in its clock path [join $path { <- }]"
    }
    lappend arrivals [arrival $inst]
  }
  set leaf [[$reference findITerm CLK] getNet]
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set neighbours {}
  foreach iterm [$parent getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match *sdfrbpq* [[[$sink getInst] getMaster] getName]]} {
        lappend neighbours [arrival [$sink getInst]]
      }
    }
  }
  lappend neighbours [arrival $reference]
  set new_min [tcl::mathfunc::min {*}$arrivals]
  set new_max [tcl::mathfunc::max {*}$arrivals]
  set old_min [tcl::mathfunc::min {*}$neighbours]
  set old_max [tcl::mathfunc::max {*}$neighbours]
  set skew [expr {max($new_max, $old_max) - min($new_min, $old_min)}]
  puts [format "%s: %d new registers at %.3f to %.3f ns, %d registers of release 1.1 on the leaves beside %s at %.3f to %.3f ns, skew %.3f ns (slow corner)" \
    $module [llength $registers] $new_min $new_max [llength $neighbours] [$leaf getName] $old_min $old_max $skew]
  puts "  clock path of [[lindex $registers 0] getName]: [join [clock_path [lindex $registers 0]] { <- }]"
}
puts "ECO CLOCK PASS"
