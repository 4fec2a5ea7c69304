# macro inputs after the ECO
# The ECO repairs once (ECO_ROUNDS), and its round 1 extraction can still
# find macro inputs above their slew limit: in run r011 sign-off read
# 0.612 ns against 0.595 ns at three BIST data pins of lane 0's map, behind
# an sg13g2_buf_1 fanout buffer that an sg13g2_buf_2 fed over 0.14 pF of
# wire (0.468 ns at its input). A second round of repair stops with EST-0104
# (Kokum-CP run r009 and r011 records), so this stage runs no repair
# command: on a fresh extraction of the ECO's database, every weak buffer
# (sg13g2_buf_1 or sg13g2_buf_2) that drives a macro input above
# ECO_PIN_SLEW at the slow corner becomes an sg13g2_buf_4, and so does each
# weak buffer before it whose output is above ECO_PIN_UPSTREAM_SLEW. A delay
# cell above ECO_PIN_SLEW, which cannot be sized, gets a buffer after it.
# The new and resized cells are legalized with every other cell locked,
# their nets are routed again, and the fillers and metal fill are laid again
# as the ECO lays them. The ECO's own round sizes weak buffers from the same
# threshold (eco.tcl), so this stage routes only where the ECO's changes
# leave such a cell slow; with nothing to change it routes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set pin_slew [expr {[info exists ::env(ECO_PIN_SLEW)] ? $::env(ECO_PIN_SLEW) : 0.45}]
set upstream_slew [expr {[info exists ::env(ECO_PIN_UPSTREAM_SLEW)] ? $::env(ECO_PIN_UPSTREAM_SLEW) : 0.3}]

# fillers and metal fill leave until the nets are routed again
remove_fillers
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 990 "$fills metal fill shapes removed"

# extraction as in eco.tcl: the kit's rules and cut resistances in a session
# of its own, scaled to the slow and fast corners as sign-off scales them
set stem $::env(OBJECTS_DIR)/5_5_eco_pins
write_db $stem.odb
set ::env(EXTRACT_ODB) $stem.odb
set ::env(EXTRACT_SPEF) $stem.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(ECO_EXTRACT_TCL) > $::env(LOG_DIR)/5_5_eco_pins_extract.log 2>@1
dict for {corner scale} $::wire_corner_scale {
  set source [open $stem.spef r]
  set target [open $stem.$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $target "*C_UNIT $scale PF"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
}
file delete $stem.odb $stem.spef
estimate_parasitics -placement
dict for {corner scale} $::wire_corner_scale {
  read_spef -corner $corner $stem.$corner.spef
}

# weak buffers on the way to slow macro inputs
set strong_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
set weak {sg13g2_buf_1 sg13g2_buf_2}
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}
set chosen [dict create]
set slow_pins 0
foreach pin [get_pins -quiet -filter "direction == input" */u_macro/*] {
  set slew [get_property $pin slew_max]
  if {$slew <= $pin_slew} {
    continue
  }
  incr slow_pins
  set driver [driver_of $pin]
  utl::info FLW 991 [format "%s at %.3f ns, driven by %s (%s)" [get_full_name $pin] $slew \
    [expr {$driver eq "" ? "nothing" : [get_full_name $driver]}] [expr {$driver eq "" ? "-" : [get_property $driver ref_name]}]]
  # the driver, then each weak buffer before it with a slow output
  set first 1
  while {$driver ne "" && [get_property $driver ref_name] in $weak} {
    set output [get_pins -of_objects $driver -filter "direction == output"]
    if {!$first && [get_property $output slew_max] <= $upstream_slew} {
      break
    }
    dict set chosen [get_full_name $driver] $driver
    set first 0
    set driver [driver_of [get_pins -of_objects $driver -filter "direction == input"]]
  }
}
# slow delay cells, measured before any cell changes
set slow_delays {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slew [get_property $output slew_max]
  if {$slew <= $pin_slew} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {expr {double($value) / $dbu}}]
  lappend slow_delays $cell $slew $loads $location
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# delay cells with slow outputs
# The ECO's hold repair can put a delay cell, which comes in one drive
# strength only, in front of a long net or a macro input (run r029:
# sg13g2_dlygate4sd3_1 cells at 0.668 ns into a ring bank's BIST address
# pin and at 310.8 fF on a policy-unit net, against 0.595 ns and 300 fF at
# sign-off). Each delay cell whose output is above ECO_PIN_SLEW gets an
# sg13g2_buf_4 beside it that takes over all its loads, which only adds to
# the delay that the hold repair wanted.
set count 0
foreach {cell slew loads location} $slow_delays {
  utl::info FLW 995 [format "%s (%s) at %.3f ns into %d loads" [get_full_name $cell] [get_property $cell ref_name] \
    $slew [llength $loads]]
  set name eco_delay_output_$count
  insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location $location \
    -buffer_name ${name}_buffer -net_name $name
  incr count
}
utl::info FLW 996 "$count delay cells above $pin_slew ns given a buffer"

# The weak buffers are sized after the insertions. In run r034 one replace_cell ahead of
# them made the first insert_buffer stop with EST-0104 (inconsistent parasitics state),
# the estimator's rule against a repair command after a change made outside one.
dict for {name cell} $chosen {
  replace_cell $cell $strong_buffer
}
utl::info FLW 992 "[dict size $chosen] weak buffers sized up for $slow_pins macro inputs above $pin_slew ns"

# placement of the new and resized cells only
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

# wires of every net that touches a resized cell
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
utl::info FLW 993 "[llength $moved] cells new or resized, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
if {[llength $moved]} {
  set route_arguments {-verbose 1}
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_pins_drc.rpt {*}$route_arguments
  # antennas of the new wires, checked again after each repair's route
  for {set antenna_round 1} {1} {incr antenna_round} {
    set violations [check_antennas]
    utl::info FLW 994 "antenna round $antenna_round: $violations nets break the rule"
    if {!$violations || $antenna_round > 3} {
      break
    }
    repair_antennas -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route {*}$route_arguments
  }
}

# fillers and metal fill, as the ECO lays them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
