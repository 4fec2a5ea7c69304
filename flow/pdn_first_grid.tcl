# The first grid, as run r007 built it (commit 8364af0), kept to measure the
# grid fix against: make first-grid-ir puts it in place of the final grid on a
# copy of the final database (flow/pdn_replace.tcl) and runs sign-off's IR check
# on that copy. The flow itself builds flow/pdn.tcl. One line differs from
# run r007's script: macro rows less than a standard-cell row apart (R2 and R3
# across the well gap that the floorplan now keeps) share a band, as in the
# final grid.

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# channels between the macro rows
# The upright macros fall into three bands (R1, R2 with R3, R4), and the
# channels are the gaps between them, scoring channel first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] in {R0 MX}} {
    set box [$inst getBBox]
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set merged {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  if {[llength $merged] && $low - [lindex $merged end 1] < round(3.78 * $dbu)} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
if {[llength $merged] != 3} {
  utl::error FLW 947 "expected three macro bands, found [llength $merged]"
}
set channels [list [list [lindex $merged 0 1] [lindex $merged 1 0]] \
  [list [lindex $merged 1 1] [lindex $merged 2 0]]]

# Metal5 straps in one channel
# Every strap lies midway between two rails, clear of the rail via stacks,
# which pdngen otherwise spends many minutes cutting back.
proc channel_straps {grid base channel pitch_rows args} {
  global dbu core_bottom
  set row [expr {3.78 * $dbu}]
  lassign $channel low high
  set first [expr {$core_bottom + (ceil(double($low - $core_bottom) / $row) + 4.5) * $row}]
  set last [expr {$high - 4 * $row}]
  set pitch [expr {$pitch_rows * $row}]
  set count [expr {int(($last - $first) / $pitch) + 1}]
  add_pdn_stripe -grid $grid -layer Metal5 -width 1.6 -pitch [expr {$pitch / $dbu}] \
    -offset [expr {($first - $base) / $dbu}] -number_of_straps $count {*}$args
}

# scoring channel as a domain of its own on the same supplies
# Its grid has twice the TopMetal1 straps and their via stacks to the rails,
# and few Metal5 straps, because the crossbar and lane wiring needs Metal5.
# The region reaches 0.7 um past a row boundary at each end, or pdngen
# drops the vias of the rails on its edges.
set row [expr {round(3.78 * $dbu)}]
lassign [lindex $channels 0] low high
set region_low [expr {$core_bottom + int(ceil(double($low - $core_bottom) / $row)) * $row - 700}]
set region_high [expr {$core_bottom + int(floor(double($high - $core_bottom) / $row)) * $row + 700}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block scoring_channel]
odb::dbBox_create $region [$core xMin] $region_low [$core xMax] $region_high
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SCORING -power VDD -ground VSS -region scoring_channel

# core grid
# The ring takes the ten core supply pads. Metal1 rails meet the TopMetal1
# straps through via stacks, and TopMetal2 spreads the current across.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 3.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring

channel_straps core $core_bottom [lindex $channels 1] 10 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name scoring -voltage_domains SCORING
add_pdn_stripe -grid scoring -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid scoring -layer TopMetal1 -width 3.0 -pitch 25.0 -offset 12.5
channel_straps scoring $region_low [lindex $channels 0] 40
add_pdn_connect -grid scoring -layers {Metal1 TopMetal1}
add_pdn_connect -grid scoring -layers {Metal5 TopMetal1}
add_pdn_connect -grid scoring -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins are upright Metal4 bars, VDD! below and VDDARRAY!
# above the periphery, so horizontal Metal5 straps at 20 um cross both.
define_pdn_grid -name sram -macro -orient {R0 MX MY R180} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A rotated macro has its supply bars lying, so TopMetal1 straps cross them.
define_pdn_grid -name sram_rotated -macro -orient {R90 R270 MXR90 MYR90} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_rotated -layer TopMetal1 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_rotated -layers {TopMetal1 TopMetal2}
