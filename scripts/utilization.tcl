read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# target and tolerance, a later settings file overriding an earlier one
foreach file $::env(UTILIZATION_CONFIG) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+CORE_UTILIZATION_(TARGET|TOLERANCE)\s*[:?]?=\s*([0-9.]+)} $line -> key value]} {
      set setting($key) $value
    }
  }
  close $stream
}
if {![info exists setting(TARGET)] || ![info exists setting(TOLERANCE)]} {
  puts "UTILIZATION FAIL: no CORE_UTILIZATION_TARGET or CORE_UTILIZATION_TOLERANCE in $::env(UTILIZATION_CONFIG)"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
            && ![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core %.0f um2, %d standard cells %.0f um2, macros %.0f um2" $core_area $cells $cell_area $macro_area]
puts [format "core utilization %.1f%%, target %s%% +- %s" $utilization $setting(TARGET) $setting(TOLERANCE)]
if {abs($utilization - $setting(TARGET)) > $setting(TOLERANCE)} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
