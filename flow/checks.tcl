source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints as written, read afresh
# Every message while reading counts, because a pattern that matches
# nothing is only a warning to the timer.
utl::redirectStringBegin
set status [catch {read_sdc $::env(SDC_FILE)} error]
set messages [utl::redirectStringEnd]
if {$status} {
  fail "constraints: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

# unconstrained endpoints and unclocked registers
# Only these two kinds are judged. rst_n has no input delay on purpose,
# because it is asynchronous and bounded by a maximum delay, and the
# remaining kinds of check_setup warn about such choices of the
# constraints rather than about paths left untimed.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [utl::redirectStringEnd]]
if {$report ne ""} {
  foreach line [split $report "\n"] {
    fail "check_setup: $line"
  }
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} error]} {
    fail "power grid $net: $error"
  }
}

if {$failures} {
  utl::error FLW 950 "$failures checks failed"
}
puts "design checks passed"
