# memory diodes
# Each joins the net that its pin has after the repair (route_prepare.tcl),
# or the memory pin's net where the repair removed the gate.
set block [ord::get_db_block]
global_route -start_incremental
foreach entry $::memory_diodes {
  lassign $entry diode inst pin memory memory_pin
  set gate [$block findInst $inst]
  if {$gate eq "NULL"} {
    set gate [$block findInst $memory]
    set pin $memory_pin
  }
  [[$block findInst $diode] findITerm A] connect [[$gate findITerm $pin] getNet]
}
global_route -end_incremental
utl::info FLW 946 "[llength $::memory_diodes] memory antenna diodes joined to their nets"

# antenna repair
# Diodes are sized for a ratio 10% below the rule, so that the detailed
# router's longer wires seldom need another round.
repair_antennas -ratio_margin 10 -iterations 5
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
