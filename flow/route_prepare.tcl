set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# antenna diodes at the memories
# The memories' abstracts carry no antenna areas, so the router passes nets
# across their edges that break the rule in the layout. A diode goes beside
# every memory input and beside every gate that a memory output drives.
# Those at a memory stand clear of its halo, on the edge nearest the pin.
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
      lappend places [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $memory} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode memory_antenna_$count]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr count
    }
  }
}
utl::info FLW 930 "$count antenna diodes at the memories"
global_connect
detailed_placement
check_placement
