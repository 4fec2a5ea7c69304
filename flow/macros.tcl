set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set edge_halo [expr {round($::env(MACRO_EDGE_HALO) * $dbu)}]

# macros by master and hierarchical name
# Flattened names keep the hierarchy as / or . and may escape the brackets
# of the lane generate block, so the patterns allow both.
set maps {}
set banks {}
set table {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match RM_IHPSG13_1P_* $master]} {
    continue
  }
  if {[regexp {u_scoring_array[/.]g_lane\\?\[(\d+)\\?\][/.]u_lane[/.]u_map[/.]u_macro$} $name -> lane]} {
    dict set maps $lane $inst
  } elseif {[regexp {u_ring_bank(\d+)[/.]u_macro$} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[regexp {u_calibration[/.]u_table[/.]u_macro$} $name]} {
    set table $inst
  } else {
    utl::error FLW 920 "macro $name ($master) has no place in the floorplan"
  }
}
# Five or six lanes need a third map row, which this floorplan does not have.
set lanes [dict size $maps]
if {$lanes < 3 || $lanes > 4 || [lsort -integer [dict keys $maps]] ne [lrange {0 1 2 3} 0 [expr {$lanes - 1}]]} {
  utl::error FLW 921 "map copies [lsort [dict keys $maps]] do not fit rows R1 and R2"
}
if {[dict size $banks] != 4 || $table eq ""} {
  utl::error FLW 922 "expected ring banks 0 to 3 and the calibration table"
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Hard blockages on the four sides of a macro, each as deep as given, with
# the corners filled, clipped to the core. A depth of 0 leaves a side open.
proc keep_out {inst south west north east} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - $west)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $east)}]
  set strips [list \
    $x1 [expr {[$box yMin] - $south}] $x2 [$box yMin] \
    $x1 [$box yMax] $x2 [expr {[$box yMax] + $north}] \
    $x1 [$box yMin] [$box xMin] [$box yMax] \
    [$box xMax] [$box yMin] $x2 [$box yMax]]
  foreach {left bottom right top} $strips {
    set bottom [expr {max([$core yMin], $bottom)}]
    set top [expr {min([$core yMax], $top)}]
    if {$left < $right && $bottom < $top} {
      odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top
    }
  }
}

# rows
# With three lanes R2 holds map copy 2 alone, west of the spine. R3 stands
# MACRO_WELL_SPACE above R2, because the SRAM NWell and Metal2 reach the
# edges that face there (NW.b1 and M2.b); the gap comes out of the channels.
set sram [[dict get $maps 0] getMaster]
set macro_width [$sram getWidth]
set macro_height [$sram getHeight]
set well_space [expr {round($::env(MACRO_WELL_SPACE) * $dbu)}]
set west_x $core_left
set east_x [expr {$core_right - $macro_width}]
set spine_left [expr {$west_x + $macro_width}]
set spine_right $east_x

# The two channels share the core height left by the four rows and the gap
# in the proportion of their planned heights.
set channels [expr {$core_top - $core_bottom - 4 * $macro_height - $well_space}]
set share [expr {double($::env(SCORING_CHANNEL)) / ($::env(SCORING_CHANNEL) + $::env(WINDOW_CHANNEL))}]
set row_height [expr {round(3.78 * $dbu)}]
set scoring [expr {round($channels * $share / $row_height) * $row_height}]
utl::info FLW 925 [format "scoring channel %.2f um, window channel %.2f um, well gap %.2f um" \
  [expr {double($scoring) / $dbu}] [expr {double($channels - $scoring) / $dbu}] [expr {double($well_space) / $dbu}]]
set r1_y $core_bottom
set r2_y [expr {$r1_y + $macro_height + $scoring}]
set r3_y [expr {$r2_y + $macro_height + $well_space}]
set r4_y [expr {$core_top - $macro_height}]
set map_3 [expr {$lanes > 3 ? [dict get $maps 3] : ""}]
set placed {}
foreach {row west east y} [list \
    R1 [dict get $maps 0] [dict get $maps 1] $r1_y \
    R2 [dict get $maps 2] $map_3 $r2_y \
    R3 [dict get $banks 0] [dict get $banks 1] $r3_y \
    R4 [dict get $banks 2] [dict get $banks 3] $r4_y] orient $::env(MACRO_ROW_ORIENTS) {
  foreach inst [list $west $east] side {west east} x [list $west_x $east_x] {
    if {$inst ne ""} {
      place_at $inst $x $y $orient
      dict set placed $row $side $inst
      utl::info FLW 923 "$row: [$inst getName], $orient"
    }
  }
}

# keep-outs
# The pin edge has the halo and the spine edge a narrow one. Every other
# edge that faces the core keeps MACRO_WELL_SPACE, so that no standard-cell
# NWell comes within NW.b1 of the macro's, corners included. R2's strip
# fills the well gap, and R3 has none where R2 stands below it.
dict for {row macros} $placed {
  dict for {side inst} $macros {
    set depth [dict create south $well_space north $well_space west $well_space east $well_space]
    if {[$inst getOrient] in {MX R180}} {
      dict set depth north $halo
    } else {
      dict set depth south $halo
    }
    dict set depth [expr {$side eq "west" ? "east" : "west"}] $edge_halo
    if {$row eq "R3" && [dict exists $placed R2 $side]} {
      dict set depth south 0
    }
    keep_out $inst [dict get $depth south] [dict get $depth west] [dict get $depth north] [dict get $depth east]
  }
}

# calibration table at the west end of the window channel, pins east
set window_bottom [expr {$r3_y + $macro_height}]
set window_top $r4_y
set table_height [[$table getMaster] getWidth]
set table_y [expr {($window_bottom + $window_top - $table_height) / 2}]
place_at $table $core_left $table_y $::env(CALIBRATION_ORIENT)
utl::info FLW 924 "calibration table [$table getName], $::env(CALIBRATION_ORIENT)"
keep_out $table $edge_halo 0 $edge_halo $halo

# spine
# The gaps in the macro rows stay free of logic for the wires that cross
# between the channels. Soft blockages keep the global placer out and still
# let clock and repair buffers in.
foreach {y1 y2} [list $r1_y [expr {$r1_y + $macro_height}] $r2_y [expr {$r3_y + $macro_height}] \
    $r4_y $core_top] {
  set spine [odb::dbBlockage_create $block [expr {$spine_left + $edge_halo}] $y1 \
    [expr {$spine_right - $edge_halo}] $y2]
  $spine setSoft
}
