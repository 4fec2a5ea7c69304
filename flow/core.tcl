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

# core width
# Two 256x64 macros and the spine, on the site grid.
set core_width [expr {ceil((2 * $bank_width + $::env(SPINE_WIDTH)) / $site_width) * $site_width}]

# core height
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set grown_area [expr {$cell_area * $::env(CORE_CELL_GROWTH)}]
set core_height [expr {($grown_area + $macro_area) / ($utilization * $core_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
utl::info FLW 902 [format "cells %.0f um2 with scan, %.0f um2 grown, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $grown_area $macro_area $core_width $core_height]

# The four macro rows, the scoring channel and the calibration table with
# its halos set the least height.
set least_height [expr {4 * $macro_height + $::env(SCORING_CHANNEL) + 416.64 + 2 * $::env(MACRO_HALO)}]
if {$core_height < $least_height} {
  utl::warn FLW 904 [format "core height %.2f um raised to %.2f um for the macro rows, so utilization falls below target" \
    $core_height $least_height]
  set core_height [expr {ceil($least_height / $row_height) * $row_height}]
}

# die
# The pad ring and the band for the core ring and the I/O routes lie around
# the core. The die is square and never smaller than the pad-limited side.
set pad_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin [expr {$pad_depth + $::env(CORE_RING_BAND)}]
set die [expr {max($::env(DIE_LEAST), $core_width + 2 * $margin, $core_height + 2 * $margin)}]
set die [expr {ceil($die / 10.0) * 10.0}]

# centred in the die, on the site grid
set core_x [expr {round(($die - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2.0 / $row_height) * $row_height}]
set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
utl::info FLW 905 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
