set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# memory clock pins
# They leave the clock net until the register tree is built, and are then
# joined to that tree ahead of the registers (cts_finish.tcl). The tree
# builder would otherwise give them a macro tree of their own.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_*CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 914 "[llength $::memory_clock_pins] memory clock pins taken off the clock net"

# macro rows, south to north, without the upright calibration table
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box getDX] > [$box getDY]} {
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set rows [lsort -unique -integer -index 0 $rows]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set south_row_top [lindex $rows 0 1]
set north_row_bottom [lindex $rows end 0]
set window_bottom [lindex [lsort -integer -index 1 [lrange $rows 0 end-1]] end 1]
set centre_y [expr {($window_bottom + $north_row_bottom) / 2}]

# clk_sys trunk
# One buffer in the spine gap of the south row drives the trunk up the spine,
# unbuffered across the scoring channel and the middle rows, to the central
# buffer in the window channel. Three branch buffers at equal distance from
# it feed the west, north and east registers.
set pad_net [[[$block findInst pad_clk_sys] findITerm p2c] getNet]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set reach [expr {min(([$core xMax] - [$core xMin]) / 4, $north_row_bottom - $centre_y - 40 * $dbu)}]
set places [dict create \
  trunk [list $spine_x [expr {$south_row_top - 20 * $dbu}]] \
  centre [list $spine_x $centre_y] \
  west [list [expr {$spine_x - $reach}] $centre_y] \
  north [list $spine_x [expr {$centre_y + $reach}]] \
  east [list [expr {$spine_x + $reach}] $centre_y]]
dict for {name place} $places {
  set inst [odb::dbInst_create $block $buffer clk_sys_${name}_buffer]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_sys_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
}
[[$block findInst clk_sys_trunk_buffer] findITerm A] connect $pad_net
[[$block findInst clk_sys_centre_buffer] findITerm A] connect [$block findNet clk_sys_trunk]
foreach branch {west north east} {
  [[$block findInst clk_sys_${branch}_buffer] findITerm A] connect [$block findNet clk_sys_centre]
}

# each register goes to the nearest branch
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach branch {west north east} {
    lassign [dict get $places $branch] bx by
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $branch
      set shortest $distance
    }
  }
  $iterm disconnect
  $iterm connect [$block findNet clk_sys_$nearest]
}
foreach branch {west north east} {
  utl::info FLW 915 "clk_sys $branch branch: [expr {[llength [[$block findNet clk_sys_$branch] getITerms]] - 1}] sinks"
}
global_connect

# nets for the tree builder
# With an explicit list it buffers only these nets and leaves the trunk as
# placed. Every gated clock must be listed, or it gets no tree. The builder
# splits the list at spaces and reads database names, escapes included.
set clock_nets [list [[[$block findInst pad_clk_core] findITerm p2c] getNet]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach branch {west north east} {
  lappend clock_nets [$block findNet clk_sys_$branch]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [lmap net $clock_nets {$net getName}]]]]
