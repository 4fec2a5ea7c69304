# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# channels between the macro rows
# The upright macros fall into bands (R1, R2 with R3, R4), and the channels
# are the gaps between them, scoring channel lowest and window channel
# highest. Macros less than a row apart, as R2 and R3 across their well gap,
# share a band.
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
if {[llength $merged] < 3} {
  utl::error FLW 930 "expected at least three macro bands, found [llength $merged]"
}
set channels {}
foreach lower [lrange $merged 0 end-1] upper [lrange $merged 1 end] {
  lappend channels [list [lindex $lower 1] [lindex $upper 0]]
}

# core grid
# The ring takes the ten core supply pads. Metal1 rails meet the TopMetal1
# straps through via stacks, and TopMetal2 spreads the current across.
# Ring and TopMetal2 carry no signal, so they are made wide: most of the
# drop at the virus load lies between the pads and the core edge.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 20.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring

# Metal5 straps in the window channel only
# The crossbar and the map reads need Metal5 in the scoring channel, so it
# has none. Every strap lies midway between two rails, clear of the rail
# via stacks, which pdngen otherwise spends many minutes cutting back.
set row [expr {3.78 * $dbu}]
lassign [lindex $channels end] low high
set first [expr {$core_bottom + (ceil(($low - $core_bottom) / $row) + 4.5) * $row}]
set last [expr {$high - 4 * $row}]
set pitch [expr {10 * $row}]
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch [expr {$pitch / $dbu}] \
  -offset [expr {($first - $core_bottom) / $dbu}] -number_of_straps [expr {int(($last - $first) / $pitch) + 1}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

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
