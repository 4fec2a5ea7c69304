foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)

# clocks are propagated once the tree is built
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
source $::env(CHECK_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

set registers [get_cells $::env(CLOSE_LOOP_REGISTERS)]
if {[llength $registers] == 0} {
  puts "CLOSE LOOP FAIL: no register matches $::env(CLOSE_LOOP_REGISTERS) in the database"
  exit 1
}
set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "CLOSE LOOP FAIL: no timed path from the decision registers back to them"
  exit 1
}
set count [llength $paths]
set slack [get_property [lindex $paths 0] slack]
foreach path $paths {
  set slack [expr {min($slack, [get_property $path slack])}]
}
report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded -digits 3
puts [format "close loop: %d endpoints, worst setup slack %.3f ns at the slow corner (clock tree %s)" \
  $count $slack [expr {$::clock_tree_built ? "built" : "ideal"}]]
if {$slack <= 0.0} {
  puts "CLOSE LOOP FAIL"
  exit 1
}
puts "CLOSE LOOP PASS"
