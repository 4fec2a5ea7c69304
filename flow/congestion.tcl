read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion

# regions: macro rows and the channels between them
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] in {R0 MX}} {
    set box [$inst getBBox]
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set merged {}
foreach band [lsort -real -index 0 $bands] {
  lassign $band low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
if {[llength $merged] < 3} {
  utl::error FLW 970 "expected at least three macro bands, found [llength $merged]"
}
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
lassign [list [lindex $merged 0 1] [lindex $merged 1 0]] scoring_low scoring_high
lassign [list [lindex $merged end-1 1] [lindex $merged end 0]] window_low window_high
set middle_low [lindex $merged 1 0]
set middle_high [lindex $merged end-1 1]
lassign [lindex $merged 0] south_low south_high
lassign [lindex $merged end] north_low north_high

# the spine: the gap between the west and east macros of R3
set spine_left $left
set spine_right $right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y < $middle_low || $y >= $middle_high} {
    continue
  }
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$x1 - $left < 1.0} {
    set spine_left [expr {max($spine_left, $x2)}]
  } elseif {$right - $x2 < 1.0} {
    set spine_right [expr {min($spine_right, $x1)}]
  }
}

# region: name, x range, y range
# The pad bands lie between the pad cells and the core, beside the macro
# rows, where the pad nets of port 0 and the pair port run.
set pad_west $die_left
set pad_east $die_right
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$y1 > [$die yMin] / double($dbu) + $x1 - $die_left && $y2 < [$die yMax] / double($dbu) - ($x1 - $die_left) \
      && $x2 < $left} {
    set pad_west [expr {max($pad_west, $x2)}]
  } elseif {$y1 > [$die yMin] / double($dbu) + $die_right - $x2 && $y2 < [$die yMax] / double($dbu) - ($die_right - $x2) \
      && $x1 > $right} {
    set pad_east [expr {min($pad_east, $x1)}]
  }
}
if {$pad_west == $die_left || $pad_east == $die_right} {
  utl::error FLW 979 "no pad cells found on the west or east side"
}
if {$spine_left == $left || $spine_right == $right} {
  utl::error FLW 969 "no macro pair found at the core edges of row R3"
}
set west_band [list $pad_west $left]
set east_band [list $right $pad_east]
set regions [list \
  "scoring channel" $left $right $scoring_low $scoring_high \
  "scoring channel, 60 um beside R1" $left $right $scoring_low [expr {$scoring_low + 60}] \
  "scoring channel, 60 um beside R2" $left $right [expr {$scoring_high - 60}] $scoring_high \
  "window channel" $left $right $window_low $window_high \
  "window channel, middle third" $left $right [expr {$window_low + ($window_high - $window_low) / 3.0}] \
    [expr {$window_high - ($window_high - $window_low) / 3.0}] \
  "spine through R2 and R3" $spine_left $spine_right $middle_low $middle_high \
  "west pad band beside R1" {*}$west_band $south_low $south_high \
  "west pad band beside R2 and R3" {*}$west_band $middle_low $middle_high \
  "west pad band beside R4" {*}$west_band $north_low $north_high \
  "east pad band beside R1" {*}$east_band $south_low $south_high \
  "east pad band beside R2 and R3" {*}$east_band $middle_low $middle_high \
  "east pad band beside R4" {*}$east_band $north_low $north_high]
utl::info FLW 978 [format "spine %.2f to %.2f um, pad bands %.2f to %.2f and %.2f to %.2f um" \
  $spine_left $spine_right {*}$west_band {*}$east_band]

# usage of each global-route cell, per layer
# A cell counts as congested at 80% of its tracks or more.
set report [open $::env(CONGESTION_OUT)/congestion.txt w]
set line [format "%-36s" region]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  append line [format "%22s" "$layer mean, >=80%"]
}
puts $report $line
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set file $::env(CONGESTION_OUT)/$layer.csv
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $file
  set stream [open $file]
  gets $stream
  set cells($layer) {}
  while {[gets $stream row] >= 0} {
    lassign [split $row ,] x0 y0 x1 y1 usage
    lappend cells($layer) [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $usage
  }
  close $stream
}
foreach {name x_low x_high low high} $regions {
  set line [format "%-36s" $name]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set count 0
    set sum 0.0
    set hot 0
    foreach {x y usage} $cells($layer) {
      if {$x >= $x_low && $x < $x_high && $y >= $low && $y < $high} {
        incr count
        set sum [expr {$sum + $usage}]
        if {$usage >= 80.0} {
          incr hot
        }
      }
    }
    if {$count == 0} {
      utl::error FLW 971 "no global-route cells in $name"
    }
    append line [format "%14.1f%% %5.1f%%" [expr {$sum / $count}] [expr {100.0 * $hot / $count}]]
  }
  puts $report $line
}
close $report
