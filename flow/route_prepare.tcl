set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# margins of the repair that follows global routing (backend.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)

# antenna diodes at the memories
# The memories' abstracts carry no antenna areas, so the router passes nets
# across their edges that break the rule in the layout. A diode goes beside
# every memory input and beside every gate that a memory output drives.
# Those at a memory stand clear of its halo, on the edge nearest the pin.
# They are placed here and joined to the net of their pin only after the
# repair that follows global routing (route_antennas.tcl), because
# repair_design counts them against the fanout limit of eight and sign-off
# does not.
set ::memory_diodes {}
set count 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  set offset [expr {45 * $dbu}]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set px [$pin xCenter]
      set py [$pin yCenter]
      set edges [list \
        [expr {abs($py - [$box yMax])}] [list $px [expr {[$box yMax] + $offset}]] \
        [expr {abs($py - [$box yMin])}] [list $px [expr {[$box yMin] - $offset}]] \
        [expr {abs($px - [$box xMax])}] [list [expr {[$box xMax] + $offset}] $py] \
        [expr {abs($px - [$box xMin])}] [list [expr {[$box xMin] - $offset}] $py]]
      lappend places [list [lindex [lsort -real -stride 2 -index 0 $edges] 1] $iterm]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $memory} {
          lappend places [list [[$load getInst] getLocation] $load]
        }
      }
    }
    foreach entry $places {
      lassign $entry place pin
      set inst [odb::dbInst_create $block $diode memory_antenna_$count]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      lappend ::memory_diodes [list [$inst getName] [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$memory getName] [[$iterm getMTerm] getName]]
      incr count
    }
  }
}
utl::info FLW 942 "$count antenna diodes at the memories"
global_connect
detailed_placement
check_placement
