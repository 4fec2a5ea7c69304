read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set supply $::env(MBIST_DROP_SUPPLY)
set frequency [expr {1e9 / $::env(MBIST_DROP_PERIOD_NS)}]
set limit_pct 1.6

# Each macro draws its largest clock-pin access energy from Liberty at every
# core edge, plus leakage, because the March test accesses one macro a cycle.
foreach file $::env(MBIST_DROP_LIBERTY) {
  set stream [open $file]
  set cell ""
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set energy($cell) 0.0
      set leakage($cell) 0.0
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)} $line -> group name]} {
      set pin $name
    } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set leakage($cell) $value
    } elseif {$pin in {A_CLK A_BIST_CLK} && [regexp {^\s*values\s*\(\s*([0-9.eE+-]+)\s*\)} $line -> value]} {
      set energy($cell) [expr {max($energy($cell), $value)}]
    }
  }
  close $stream
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match $::env(MBIST_DROP_MACROS) [$inst getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "MBIST DROP FAIL: no macro matches $::env(MBIST_DROP_MACROS)"
  exit 1
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Static drop is linear in current, so all macros drawing their MBIST
# current at once give an upper bound on the drop at each macro's pins when
# it is tested alone, in one solve per net.
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![info exists energy($master)] || $energy($master) == 0.0} {
    puts "MBIST DROP FAIL: no access energy for $master in $::env(MBIST_DROP_LIBERTY)"
    exit 1
  }
  set name [string map {\\ {}} [$inst getName]]
  set power($name) [expr {$energy($master) * 1e-12 * $frequency + $leakage($master) * 1e-9}]
  psm::set_inst_power $inst [sta::cmd_scene] $power($name)
}

set worst 0.0
foreach net $::env(MBIST_DROP_NETS) {
  set file $::env(CHECK_WORK)/$net.voltage.csv
  file delete $file
  analyze_power_grid -net $net -voltage_file $file
  set nominal [expr {[[$block findNet $net] getSigType] eq "POWER" ? $supply : 0.0}]
  array unset drop
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    set value [expr {abs([lindex $fields end] - $nominal)}]
    if {[info exists power($name)] && (![info exists drop($name)] || $value > $drop($name))} {
      set drop($name) $value
    }
  }
  close $stream
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists drop($name)]} {
      puts "MBIST DROP FAIL: no voltage at $name on $net"
      exit 1
    }
    set pct [expr {100.0 * $drop($name) / $supply}]
    set worst [expr {max($worst, $pct)}]
    puts [format "%s %s: %.2f mW, %s drop %.3f mV (%.3f%%)" $name [[$inst getMaster] getName] \
      [expr {$power($name) * 1e3}] $net [expr {$drop($name) * 1e3}] $pct]
  }
}

puts [format "estimate: worst static drop at a macro under MBIST %.3f%% of %.2f V (limit %.1f%%)" $worst $supply $limit_pct]
if {$worst > $limit_pct} {
  puts "MBIST DROP FAIL"
  exit 1
}
puts "MBIST DROP PASS"
