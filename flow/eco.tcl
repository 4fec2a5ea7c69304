# Timing and electrical ECO on the routed database, with sign-off's own
# extracted parasitics. It ends with the fillers back in the rows and the
# metal fill, and writes the database that the final report reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics of the routed nets
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

# cells as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# clock pins with slow edges
# A far sink of a leaf net gets a buffer of its own beside it, and a leaf
# driver smaller than the largest buffer is sized up first. The limit is
# sign-off's 150 ps, read here at the slow corner.
set clock_buffer [get_lib_cells */sg13g2_buf_16]
set count 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.15} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_cell [get_cells -of_objects $driver]
  if {[get_property $driver_cell ref_name] ne "sg13g2_buf_16" && [string match sg13g2_buf_* [get_property $driver_cell ref_name]]} {
    replace_cell $driver_cell $clock_buffer
  } elseif {[get_property $pin slew_max] > 0.15} {
    set name eco_clock_$count
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [lmap value [$sink getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
      -buffer_name ${name}_buffer -net_name $name
    incr count
  }
}
utl::info FLW 950 "$count clock sinks given a buffer of their own"

# slew, capacitance and fanout, then setup and hold
# The margins cover the slow corner's 12% more wire capacitance than the
# nominal extraction rules give.
repair_design -slew_margin 15 -cap_margin 15 -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
report_worst_slack -max
report_worst_slack -min
report_tns

# placement of new and resized cells only
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 951 "[llength $moved] cells new or resized"

# wires of every net that touches a changed cell
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 952 "[dict size $touched] nets routed again"
global_connect
global_route -end_incremental
set route_arguments {-verbose 1}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_arguments

# antennas of the new wires, as after the first route
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  utl::info FLW 953 "antenna round $round: $violations nets break the rule"
  if {!$violations} {
    break
  }
  repair_antennas -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route {*}$route_arguments
}

# fillers and metal fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
