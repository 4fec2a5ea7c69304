# Routing of the cells that an ECO round adds or changes, shared by the
# functional ECO (eco/functional_eco.tcl) and its repair round
# (eco/repair_round.tcl). Every net that reaches one of the cells is routed
# again whole, with incremental global routing and detailed routing; then
# antenna rounds run, each with a repair whose diodes are legalized with
# every other cell locked, until no net breaks the rule. The nets of
# release 1.1 that are routed again are counted in ::rerouted_start, by the
# names in ::start_nets.
proc route_changed {cells stem} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      if {[dict exists $::start_nets $name]} {
        dict set ::rerouted_start $name 1
      }
      incr rerouted
    }
  }
  utl::info FLW 1023 "$stem: [dict size $touched] nets to route, $rerouted of them routed before"
  global_connect
  global_route -end_incremental
  set route_arguments {-verbose 1}
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt {*}$route_arguments

  # antennas of the new wires, checked again after each repair's route;
  # the diodes are legalized with every other cell locked
  for {set antenna_round 1} {1} {incr antenna_round} {
    set violations [check_antennas]
    utl::info FLW 1024 "$stem: antenna round $antenna_round: $violations nets break the rule"
    if {!$violations} {
      break
    }
    if {$antenna_round > 3} {
      utl::error FLW 1025 "$violations nets still break the antenna rule after three repairs"
    }
    set before [dict create]
    foreach inst [$::block getInsts] {
      dict set before [$inst getName] 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas -ratio_margin 10
    detailed_placement
    foreach inst [$::block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
      }
    }
    global_connect
    detailed_route {*}$route_arguments
  }
}
