set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# frozen outline
# The die and core are fixed in config.mk and never follow the netlist.
lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
foreach {name value step} [list "core x" $core_x1 $site_width "core width" $core_width $site_width \
    "core y" $core_y1 $row_height "core height" $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    utl::error FLW 906 "$name $value um is off the grid of $step um"
  }
}
if {$core_x1 <= $die_x1 || $core_y1 <= $die_y1 || $core_x2 >= $die_x2 || $core_y2 >= $die_y2} {
  utl::error FLW 907 "core $::env(CORE_AREA) does not lie inside the die $::env(DIE_AREA)"
}

# cell and macro area of the netlist
# Buffers are left out, because the flow removes the synthesis buffers
# before placement and repair puts its own back. Each flop is counted at the
# area of its scan twin.
set scan_growth [expr {[master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1]}]
set macro_area 0.0
set cell_area 0.0
set flops 0
set bank_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $width * $height}]
    if {[string match RM_IHPSG13_1P_256x64_* [$master getName]]} {
      set bank_width $width
      set macro_height $height
    }
  } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $width * $height}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      incr flops
    }
  }
}
set cell_area [expr {$cell_area + $flops * $scan_growth}]
if {$bank_width == 0.0} {
  utl::error FLW 901 "no RM_IHPSG13_1P_256x64 macro in the netlist"
}

# macro rows
# Two 256x64 macros and the spine fill the width. The four rows, the well
# gap between R2 and R3, the scoring channel and the calibration table with
# its halos set the least height.
set spine [expr {$core_width - 2 * $bank_width}]
if {abs($spine - $::env(SPINE_WIDTH)) > $site_width} {
  utl::error FLW 908 [format "core width %.2f um leaves a spine of %.2f um, not %s um" \
    $core_width $spine $::env(SPINE_WIDTH)]
}
set least_height [expr {4 * $macro_height + $::env(MACRO_WELL_SPACE) + $::env(SCORING_CHANNEL) + 416.64 \
  + 2 * $::env(MACRO_HALO)}]
if {$core_height < $least_height} {
  utl::error FLW 904 [format "core height %.2f um is below the %.2f um that the macro rows need" \
    $core_height $least_height]
}

# utilization that the netlist gives in the outline
set core_area [expr {$core_width * $core_height}]
set grown_area [expr {$cell_area * $::env(CORE_CELL_GROWTH)}]
set synthesized [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($grown_area + $macro_area) / $core_area}]
utl::info FLW 902 [format "cells %.0f um2 with scan, %.0f um2 grown, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $grown_area $macro_area $core_width $core_height]
utl::info FLW 909 [format "core utilization %.1f%% synthesized, %.1f%% with the growth of %s (target %s +- %s%%)" \
  $synthesized $projected $::env(CORE_CELL_GROWTH) $::env(CORE_UTILIZATION_TARGET) \
  $::env(CORE_UTILIZATION_TOLERANCE)]
if {abs($projected - $::env(CORE_UTILIZATION_TARGET)) > $::env(CORE_UTILIZATION_TOLERANCE)} {
  utl::warn FLW 903 [format "projected utilization %.1f%% is outside the target, and the outline stays frozen" \
    $projected]
}
utl::info FLW 905 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
