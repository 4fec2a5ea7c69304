foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

set arrivals {}
foreach pin [all_registers -clock clk_sys -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "CLK_SYS FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  puts "CLK_SYS FAIL: no clk_sys registers"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set skew [expr {$latest - $earliest}]

# arrivals carry the constraints' late derate
puts [format "clk_sys at the slow corner, %d register clock pins" [llength $arrivals]]
puts [format "insertion delay %.3f to %.3f ns from the clk_sys pad (limit 3.5 ns)" $earliest $latest]
puts [format "skew %.3f ns (limit 0.6 ns)" $skew]
puts "latest:"
foreach entry [lrange [lreverse $arrivals] 0 4] {
  puts [format "  %.3f ns  %s" {*}$entry]
}
puts "earliest:"
foreach entry [lrange $arrivals 0 2] {
  puts [format "  %.3f ns  %s" {*}$entry]
}
if {$latest > 3.5 || $skew > 0.6} {
  puts "CLK_SYS FAIL"
  exit 1
}
puts "CLK_SYS PASS"
