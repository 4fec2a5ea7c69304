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
lassign [list [lindex $merged 0 1] [lindex $merged 1 0]] scoring_low scoring_high
lassign [list [lindex $merged end-1 1] [lindex $merged end 0]] window_low window_high
set regions [list \
  "scoring channel" $scoring_low $scoring_high \
  "scoring channel, 60 um beside R1" $scoring_low [expr {$scoring_low + 60}] \
  "scoring channel, 60 um beside R2" [expr {$scoring_high - 60}] $scoring_high \
  "window channel" $window_low $window_high \
  "window channel, middle third" [expr {$window_low + ($window_high - $window_low) / 3.0}] \
    [expr {$window_high - ($window_high - $window_low) / 3.0}]]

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
foreach {name low high} $regions {
  set line [format "%-36s" $name]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set count 0
    set sum 0.0
    set hot 0
    foreach {x y usage} $cells($layer) {
      if {$x >= $left && $x < $right && $y >= $low && $y < $high} {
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
