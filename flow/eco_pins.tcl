# the ECO's last misses and macro inputs after the ECO
# The ECO repairs once (ECO_ROUNDS), and its round 1 extraction can still
# miss setup or hold, or find macro inputs above their slew limit: in run
# r011 sign-off read 0.612 ns against 0.595 ns at three BIST data pins of
# lane 0's map, behind an sg13g2_buf_1 fanout buffer that an sg13g2_buf_2
# fed over 0.14 pF of wire (0.468 ns at its input). A second round of
# repair in the ECO's session stops with EST-0104 (Kokum-CP run r009 and r011
# records), so this stage repairs in a session of its own, on a fresh
# extraction of the ECO's database. It first repairs the setup and hold
# misses that the extraction finds (below). Then every weak buffer
# (sg13g2_buf_1 or sg13g2_buf_2) that drives a macro input above
# ECO_PIN_SLEW at the slow corner becomes an sg13g2_buf_4, and so does each
# weak buffer before it whose output is above ECO_PIN_UPSTREAM_SLEW. A delay
# cell above ECO_PIN_SLEW, which cannot be sized, gets a buffer after it.
# The new and resized cells are legalized with every other cell locked,
# their nets and every routed net whose pins changed are routed again, and
# the fillers and metal fill are laid again as the ECO lays them. The ECO's
# own round sizes weak buffers from the same threshold (eco.tcl), so this
# stage normally has little to route; with nothing to change it routes
# nothing.
# The stage runs ECO_PINS_PASSES times, each pass in a session of its own
# on a fresh extraction of the previous pass's database (ECO_PINS_PASS
# counts from 1): the repairs below time the nets that they change on the
# placement estimate, and only the next extraction shows what they gained
# (run r038: the estimate read +0.015 ns of setup after the one pass, and
# sign-off -0.0104 ns). The first pass reads the ECO's database and the
# last writes 6_1_fill.
set pass $::env(ECO_PINS_PASS)
set passes $::env(ECO_PINS_PASSES)
set pass_input [expr {$pass == 1 ? "5_4_eco" : "5_5_eco_pins_[expr {$pass - 1}]"}]
set pass_output [expr {$pass == $passes ? "6_1_fill" : "5_5_eco_pins_$pass"}]
utl::info FLW 997 "pass $pass of $passes: $pass_input to $pass_output"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $pass_input.odb $pass_input.sdc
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
set stem $::env(OBJECTS_DIR)/5_5_eco_pins_$pass
write_db $stem.odb
set ::env(EXTRACT_ODB) $stem.odb
set ::env(EXTRACT_SPEF) $stem.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(ECO_EXTRACT_TCL) > $::env(LOG_DIR)/5_5_eco_pins_${pass}_extract.log 2>@1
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

# the ECO's last misses
# The ECO repairs once, and its round 1 extraction can still miss setup or
# hold (a clean build of commit b0eb4ef: setup -0.343 ns at the slow corner
# and hold -0.062 ns at the fast one at sign-off). Its worst setup path ran
# through a delay cell (0.654 ns) that the ECO's hold repair had put in
# series on it. On this fresh
# extraction, a delay cell on the worst path of a setup endpoint below
# ECO_STOP_MARGIN becomes a buffer where hold allows it, the setup repair
# then sizes without new buffers, and the hold repair puts delay only on
# the loads whose hold needs it and whose setup allows it. The routed nets
# whose pins change are routed again (below, as in eco.tcl).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
utl::info FLW 984 [format "extracted: setup %.3f ns (TNS %.2f ns), hold %.3f ns" \
  $setup [sta::total_negative_slack -max -corner slow] $hold]
# Delay cells of the earlier hold repairs on the worst path of each setup
# endpoint below ECO_STOP_MARGIN, whose hold slack at the fast corner keeps
# ECO_HOLD_MARGIN without them: a delay cell is taken as 0.3 ns there
# (sg13g2_dlygate4sd3_1 read 0.245 to 0.259 ns at the fast corner on run
# r035's final database, extracted as here), and its buffer as nothing.
# There three delay cells stood in series on one record-builder path with
# 0.489 ns of hold slack at the fast corner and -0.369 ns of setup at the
# slow one (sign-off: -0.259 ns). Each
# pass reads the worst paths again, since a path freed of one cell can
# show another.
# A removed buffer's two nets cannot be joined in the incremental global
# route where a net's route does not reach the buffer's pin (GRT-0703), so
# each such delay cell becomes an sg13g2_buf_2 on the same nets. The
# extraction is read again after each pass's edits, as in eco.tcl after the
# diodes leave their nets, since a repair command after an edit made outside
# one stops with EST-0104 (inconsistent parasitics state).
set fast_buffer [lindex [get_lib_cells */sg13g2_buf_2] 0]
set delay_allowance 0.3

# Buffers with slow outputs on paths within ECO_SETUP_MARGIN are sized up,
# read on this extraction before any repair: the repair times each net
# that it touches on the placement estimate, which misses a long routed net
# (run r036: an sg13g2_buf_4 of the record builder drove 0.400 pF at 0.622
# ns of slew on the pair FIFO's worst path, read at +0.087 ns on the
# estimate and -0.253 ns once extracted). From 0.3 ns of slew at the slow
# corner, an sg13g2_buf_1 or sg13g2_buf_2 becomes an sg13g2_buf_4, as in
# the ECO (eco.tcl), and an sg13g2_buf_4 or sg13g2_buf_8 an sg13g2_buf_16.
set slow_buffers {}
foreach {master larger} {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4
                         sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16} {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $::env(ECO_SETUP_MARGIN)
        && [get_property $pin slew_max] > 0.3} {
      lappend slow_buffers $cell $larger [get_property $pin slew_max] $slack
    }
  }
}
foreach {cell larger slew slack} $slow_buffers {
  utl::info FLW 989 [format "%s (%s) at %.3f ns of slew on a path of %.3f ns becomes an %s" \
    [get_full_name $cell] [get_property $cell ref_name] $slew $slack $larger]
  replace_cell $cell [lindex [get_lib_cells */$larger] 0]
}
if {[llength $slow_buffers]} {
  estimate_parasitics -placement
  dict for {corner scale} $::wire_corner_scale {
    read_spef -corner $corner $stem.$corner.spef
  }
}
# Gates with slow outputs on failing setup paths
# A gate whose output is above 0.3 ns of slew at the slow corner on the
# worst path of a setup endpoint below ECO_STOP_MARGIN gets an sg13g2_buf_4
# beside it that takes over all its loads, so that the gate drives a short
# net and the buffer the long one. In run r038 every setup endpoint below
# 0.1 ns at sign-off but one ran through one sg13g2_a22oi_1 of the record
# builder, the largest size of its cell, at 0.547 ns of slew into 39.3 fF
# of wire (0.464 ns). Gates of the sizes that the setup repair can choose
# get the buffer too, since the wire and not the gate sets their delay.
# Buffers, inverters, delay cells, storage cells, clock gates, ties, pads
# and macros are left to the other rules. The gates are chosen here, on the
# extraction, and get their buffers after the repairs (below): a gate's net
# keeps its extracted wire once its loads have left it, and the buffer's
# new net is estimated over the same length, so a repair after the
# insertion would time the long wire twice.
set slow_gate_names [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $::env(ECO_STOP_MARGIN)] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [regexp {^sg13g2_(buf|inv|dly|sdf|df|dl|slgcp|lgcp|tie|IO|antenna|fill|decap)} $master]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > 0.3 && ![dict exists $slow_gate_names [get_full_name $cell]]} {
      dict set slow_gate_names [get_full_name $cell] [list $slew [get_property $path slack]]
    }
  }
}
# The buffer adds delay on every path through the gate, so a gate whose
# output has less than ECO_HOLD_MARGIN + 0.1 ns of hold slack keeps its net,
# 0.1 ns being allowed for the buffer. The paths are read whole before any
# hold slack is asked for (below).
set slow_gates [dict create]
dict for {name figures} $slow_gate_names {
  lassign $figures slew path_slack
  set cell [get_cells $name]
  set hold_slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
  if {![string is double -strict $hold_slack] || $hold_slack < $::env(ECO_HOLD_MARGIN) + 0.1} {
    utl::info FLW 998 [format "%s (%s) at %.3f ns of slew on a setup path of %.3f ns keeps its net: hold slack %s ns" \
      $name [get_property $cell ref_name] $slew $path_slack $hold_slack]
    continue
  }
  utl::info FLW 998 [format "%s (%s) at %.3f ns of slew on a setup path of %.3f ns, hold slack %.3f ns, is chosen for an sg13g2_buf_4" \
    $name [get_property $cell ref_name] $slew $path_slack $hold_slack]
  dict set slow_gates $name $cell
}

set setup_delays [dict create]
for {set delay_pass 1} {$delay_pass <= 10} {incr delay_pass} {
  # The paths are read whole before any hold slack is asked for, since that
  # search frees the paths that find_timing_paths returned.
  set path_delays {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_STOP_MARGIN)] {
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match sg13g2_dlygate* [get_property $cell ref_name]]
          && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
    if {[llength $cells]} {
      lappend path_delays [get_property $path slack] $cells
    }
  }
  set chosen_delays [dict create]
  foreach {path_slack cells} $path_delays {
    foreach name $cells {
      # a path through a cell already chosen waits for the next pass
      if {[dict exists $chosen_delays $name]} {
        break
      }
      set cell [get_cells $name]
      set hold_slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
      if {$hold_slack - $delay_allowance >= $::env(ECO_HOLD_MARGIN)} {
        dict set chosen_delays $name $cell
        utl::info FLW 985 [format "pass %d: %s (%s), hold slack %.3f ns, on a setup path of %.3f ns becomes an sg13g2_buf_2" \
          $delay_pass $name [get_property $cell ref_name] $hold_slack $path_slack]
        break
      }
    }
  }
  if {![dict size $chosen_delays]} {
    break
  }
  dict for {name cell} $chosen_delays {
    replace_cell $cell $fast_buffer
    dict set setup_delays $name $cell
  }
  estimate_parasitics -placement
  dict for {corner scale} $::wire_corner_scale {
    read_spef -corner $corner $stem.$corner.spef
  }
}
if {$setup < $::env(ECO_STOP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -match_cell_footprint
}
if {[dict size $setup_delays] || [sta::worst_slack -min -corner fast] < $::env(ECO_STOP_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
}
utl::info FLW 986 [format "%d delay cells made buffers; after the repair, on the estimate for changed nets: setup %.3f ns, hold %.3f ns" \
  [dict size $setup_delays] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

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
  set name eco_pins_${pass}_delay_output_$count
  insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location $location \
    -buffer_name ${name}_buffer -net_name $name
  incr count
}
utl::info FLW 996 "$count delay cells above $pin_slew ns given a buffer"

# the chosen gates' buffers, beside each gate, with the loads that the
# gate has after the repairs
set count 0
dict for {name cell} $slow_gates {
  set cell [get_cells $name]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {expr {double($value) / $dbu}}]
  set net_name eco_pins_${pass}_gate_output_$count
  insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location $location \
    -buffer_name ${net_name}_buffer -net_name $net_name
  incr count
}
utl::info FLW 999 "$count gates with slow outputs given a buffer"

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
set rejoined 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr rejoined
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 993 "[llength $moved] cells new or resized, [dict size $touched] nets routed again, $rejoined of them with pins changed on unchanged cells"
global_connect

# signal nets that the ECO left with no route
# The ECO's incremental global route can drop a net that its repair made,
# and the net then has neither a guide nor a wire (run r035:
# u_core/u_config_regs/net20595, driven by a rebuffer of the ECO's
# buffering pass; which edit lost it was not traced). An incremental global
# route of its own does not route such a net when one of its pins is only
# disconnected and connected again, so each is made again under its own
# name with the same pins, which the incremental route then routes, as it
# routes the nets that a repair makes.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"
      || [llength [$net getGuides]] || [dict exists $touched [$net getName]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set name [$net getName]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net rename ${name}_unrouted
  set remade [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $remade
  }
  odb::dbNet_destroy $net
  dict set touched $name $remade
  incr unrouted
  utl::info FLW 987 "$name had no route and is made again with its [llength $iterms] pins"
}
utl::info FLW 988 "$unrouted signal nets without a route made again"
global_route -end_incremental
if {[dict size $touched]} {
  set route_arguments {-verbose 1}
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_pins_${pass}_drc.rpt {*}$route_arguments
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
write_db $::env(RESULTS_DIR)/$pass_output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$pass_output.sdc
