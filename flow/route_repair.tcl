# antenna repair after detailed routing
# Diodes go where the fillers were, the fillers return around them, and the
# touched nets are routed again. Three rounds at most, and the route after
# the last one is checked too.
for {set round 1} {1} {incr round} {
  set violations [check_antennas]
  utl::info FLW 940 "antenna round $round: $violations nets break the rule"
  if {!$violations} {
    break
  }
  if {$round > 3} {
    utl::warn FLW 941 "$violations nets still break the antenna rule after three repairs"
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
