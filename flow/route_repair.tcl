# antenna repair after detailed routing
# Diodes go where the fillers were, the fillers return around them, and the
# touched nets are routed again. Three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  utl::info FLW 940 "antenna round $round: $violations nets break the rule"
  if {!$violations} {
    break
  }
  remove_fillers
  repair_antennas -ratio_margin 10
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route {*}$::all_args
}
