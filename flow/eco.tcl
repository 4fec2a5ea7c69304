source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)

# A Verilog netlist cannot hold a net and an instance of one name, which the
# reset trees of runs up to r008 gave each buffer and its output net.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
    incr renamed
  }
}
utl::info FLW 959 "$renamed nets renamed apart from the instance of the same name"

# extraction of the routed database
# Each round writes the database and extracts it in a session of its own,
# with the kit's rules and cut resistances as sign-off extracts, because
# extract_parasitics drops the router's patches from the database that it
# reads. Sign-off scales the capacitance to the slow and fast corners by the
# SPEF's unit, and the copies read here are scaled the same way. Nets that
# a repair changes are estimated, by the placement model of
# LAYER_PARASITICS_FILE, until the next extraction.
proc scale_spef {input output scale} {
  set source [open $input r]
  set target [open $output w]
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

proc extract_routed {round} {
  set stem $::env(OBJECTS_DIR)/5_4_eco_$round
  write_db $stem.odb
  set ::env(EXTRACT_ODB) $stem.odb
  set ::env(EXTRACT_SPEF) $stem.spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(ECO_EXTRACT_TCL) > $::env(LOG_DIR)/5_4_eco_extract_$round.log 2>@1
  dict for {corner scale} $::wire_corner_scale {
    scale_spef $stem.spef $stem.$corner.spef $scale
  }
  file delete $stem.odb $stem.spef
  read_extracted $round
}

# A round's extraction, with every net that it does not hold estimated. The
# estimator stops with EST-0104 (inconsistent parasitics state) when a net's
# pins change by a database edit after read_spef, which the diodes' leaving
# is (run r009), so the extraction is read again after that edit.
proc read_extracted {round} {
  set stem $::env(OBJECTS_DIR)/5_4_eco_$round
  estimate_parasitics -placement
  dict for {corner scale} $::wire_corner_scale {
    read_spef -corner $corner $stem.$corner.spef
  }
}

# nets over the fanout limit when their antenna diodes are counted
# Sign-off leaves antenna diodes out of the fanout of a net, and
# repair_design counts them, so on these nets the diodes leave while the
# repair runs. Each returns to the net of the input pin nearest to
# it, which is the gate or memory pin that it protects.
proc detach_diodes {} {
  set detached {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $diodes] || ![llength $loads] || [llength $loads] + [llength $diodes] <= 8} {
      continue
    }
    foreach diode $diodes {
      lassign [$diode getAvgXY] found x y
      set nearest ""
      foreach load $loads {
        lassign [$load getAvgXY] found lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $shortest} {
          set nearest $load
          set shortest $distance
        }
      }
      $diode disconnect
      lappend detached [list $diode $nearest]
    }
  }
  return $detached
}

proc attach_diodes {detached} {
  foreach entry $detached {
    lassign $entry diode load
    $diode connect [$load getNet]
  }
}

# violations as sign-off counts them, fanout without the diodes
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    incr count [expr {$loads > 8}]
  }
  return $count
}

# pins of every routed signal net
# A routed net keeps its wire through the repair. Where the repair changes
# which pins the net joins without new or resized cells on it, the wire no
# longer reaches them: repair_timing swaps the inputs of a gate, and
# remove_buffers joins a buffer's two nets. Each such net is routed again.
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

proc routed_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# rounds of repair
# A round extracts the layout, stops when the slow corner's setup and the
# fast corner's hold keep ECO_STOP_MARGIN and no pin breaks a slew,
# capacitance or fanout limit, and otherwise repairs with the larger repair
# margins and routes the changed nets again.
set round 0
while 1 {
  extract_routed $round
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [fanout_violations]
  utl::info FLW 954 [format "round %d extracted: setup %.3f ns (TNS %.2f ns), hold %.3f ns, %d slew, %d capacitance, %d fanout violations" \
    $round $setup [sta::total_negative_slack -max -corner slow] $hold $slew $capacitance $fanout]
  report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3
  report_checks -path_delay min -corner fast -fields {cap slew fanout} -digits 3
  if {($setup >= $::env(ECO_STOP_MARGIN) && $hold >= $::env(ECO_STOP_MARGIN) && $slew + $capacitance + $fanout == 0)
      || $round == $::env(ECO_ROUNDS)} {
    break
  }
  set extracted $round
  incr round

  # cells and routed nets as they stand before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [routed_net_pins]
  global_route -start_incremental

  # Antenna diodes leave their nets until the repair has ended, then each
  # returns to the net of the input pin nearest to it. The repair times the
  # nets without the diodes' pin capacitance, which the next round's
  # extraction holds again; the extraction names the diodes' pins, which
  # read_spef then reports as not on their nets (STA-1651).
  set detached [detach_diodes]
  utl::info FLW 955 "[llength $detached] antenna diodes out of their nets during the repair"
  suppress_message STA 1651
  read_extracted $extracted
  unsuppress_message STA 1651

  # clock pins with slow edges
  # A far sink of a leaf net gets a buffer of its own beside it, and a leaf
  # driver smaller than the largest buffer is sized up first. The limit is
  # sign-off's 150 ps, read here at the slow corner.
  set clock_buffer [lindex [get_lib_cells */sg13g2_buf_16] 0]
  set sink_buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.15} {
      continue
    }
    set driver_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set driver_type [get_property $driver_cell ref_name]
    if {$driver_type ne "sg13g2_buf_16" && [string match sg13g2_buf_* $driver_type]} {
      replace_cell $driver_cell $clock_buffer
    } else {
      set name eco_clock_${round}_$count
      set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      insert_buffer -buffer_cell $sink_buffer -load_pins $pin \
        -location [lmap value [$sink getLocation] {expr {double($value) / $dbu}}] \
        -buffer_name ${name}_buffer -net_name $name
      incr count
    }
  }
  utl::info FLW 948 "$count clock sinks given a buffer of their own"

  # macro inputs with slow edges
  # repair_design leaves the long nets from the placement's fanout buffers
  # to the macros' BIST data and bit-mask pins, and the tie cells' nets to
  # constant data pins, above the macros' limits (run r009: 457 macro pins
  # above 0.5 ns at the slow corner, 415 of them behind sg13g2_buf_1, and
  # up to 1.114 ns behind tie cells, against 0.595 ns at the slow corner and
  # 0.38 ns at the fast one). A weak buffer driving such a net is sized up;
  # any other driver gets a buffer beside each such pin. A tie net with a
  # macro pin above 0.3 ns gives every macro pin on it a buffer, because the
  # fast corner's limit is met at about 0.8 times the slow slew behind a tie
  # cell, and a tie net rerouted for one pin left others at up to 1.022 ns
  # (run r009's sign-off). A weak buffer is sized up from ECO_PIN_SLEW
  # (0.45 ns), the macro-pin stage's threshold, and so is each weak buffer
  # before it whose output is above ECO_PIN_UPSTREAM_SLEW, since in run
  # r013 every pin that the macro-pin stage then sized (11 pins behind 5
  # fanout buffers, up to 0.577 ns after the ECO) had read 0.462 to 0.488 ns
  # on this round's extraction, under the 0.5 ns at which the ECO began, and
  # the stage's route of 8 nets took 27 minutes.
  set pin_slew [expr {[info exists ::env(ECO_PIN_SLEW)] ? $::env(ECO_PIN_SLEW) : 0.45}]
  set upstream_slew [expr {[info exists ::env(ECO_PIN_UPSTREAM_SLEW)] ? $::env(ECO_PIN_UPSTREAM_SLEW) : 0.3}]
  set weak {sg13g2_buf_1 sg13g2_buf_2}
  set strong_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
  set pin_buffer [lindex [get_lib_cells */sg13g2_buf_2] 0]
  set macro_pins {}
  set tie_nets [dict create]
  foreach pin [get_pins -quiet -filter "direction == input" */u_macro/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver_cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {$driver_cell eq ""} {
      continue
    }
    set tied [string match sg13g2_tie* [get_property $driver_cell ref_name]]
    set slew [get_property $pin slew_max]
    if {$tied && $slew > 0.3} {
      dict set tie_nets [get_full_name $net] 1
    }
    lappend macro_pins [list $pin $driver_cell $tied $slew [get_full_name $net]]
  }
  set resized 0
  set count 0
  foreach entry $macro_pins {
    lassign $entry pin driver_cell tied slew net
    set driver_type [get_property $driver_cell ref_name]
    if {$tied ? ![dict exists $tie_nets $net] : $slew <= $pin_slew} {
      continue
    }
    if {!$tied && $driver_type in $weak} {
      # the driver, then each weak buffer before it with a slow output,
      # read before any of them is sized
      set chain [list $driver_cell]
      set upstream $driver_cell
      while 1 {
        set input [get_pins -of_objects $upstream -filter "direction == input"]
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net eq ""} {
          break
        }
        set upstream [get_cells -quiet -of_objects [get_pins -quiet -of_objects $input_net -filter "direction == output"]]
        if {$upstream eq "" || [get_property $upstream ref_name] ni $weak
            || [get_property [get_pins -of_objects $upstream -filter "direction == output"] slew_max] <= $upstream_slew} {
          break
        }
        lappend chain $upstream
      }
      foreach cell $chain {
        replace_cell $cell $strong_buffer
        incr resized
      }
    } elseif {$tied || ($slew > 0.5 && $driver_type ne "sg13g2_buf_4")} {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found x y
      set name eco_macro_pin_${round}_$count
      insert_buffer -buffer_cell $pin_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_buffer -net_name $name
      incr count
    }
  }
  utl::info FLW 956 "macro pins above $pin_slew ns behind weak buffers, above 0.5 ns or on tie cells: $resized buffers sized up, $count pins given a buffer of their own"

  # weak buffers on long routed nets
  # The placement's fanout buffers on the operand crossbar are mostly
  # sg13g2_buf_1, sized for estimated wires, and drive up to 0.2 pF of routed
  # wire (run r009: the worst paths of rounds 0 and 1 ran through five of them
  # at 0.4 to 0.7 ns of slew). Each on a path within the setup margin is
  # sized up ahead of repair_timing, which reads what it touches on the
  # estimate and so does not see them.
  set sized 0
  foreach master {sg13g2_buf_1 sg13g2_buf_2} {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $pin slew_max] > 0.3 && [get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
        replace_cell $cell $strong_buffer
        incr sized
      }
    }
  }
  utl::info FLW 957 "$sized buffers above 0.3 ns of slew on paths within the setup margin sized up"

  # slew, capacitance and fanout, then setup and hold
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint

  # Buffers are never removed here. Joining the two nets of a removed buffer
  # in the incremental global route fails (GRT-0703) where the route of a
  # net does not reach the buffer's pin.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -match_cell_footprint

  # New buffers only where sizing leaves a miss. In run r017 sizing alone
  # reached +0.239 ns on the estimate, and the buffering pass gained 0.01 ns
  # there by a chain of 21 rebuffers on one policy-unit path, which read
  # -0.397 ns once routed and extracted.
  if {[sta::worst_slack -max -corner slow] < 0.0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
      -match_cell_footprint

    # new rebuffer chains
    # In run r034 this pass strung about 50 sg13g2_buf_1 rebuffers along the pair FIFO's
    # full-flag path, which the estimate passed and the extraction read at -2.590 ns. A new
    # rebuffer that drives or is driven by another new one is taken out again, and those paths
    # are repaired by sizing alone. Only buffers of this pass are removed; the routed net
    # that a removal joins to another is routed again below, as its pins have changed.
    set chained {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] || ![string match *rebuffer* [$inst getName]]} {
        continue
      }
      set driver ""
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
          }
        }
      }
      set loads {}
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
          }
        }
      }
      set new_driver [expr {$driver ne "" && ![dict exists $before $driver] && [string match *rebuffer* $driver]}]
      set new_load [expr {[llength $loads] == 1 && ![dict exists $before [lindex $loads 0]] \
        && [string match *rebuffer* [lindex $loads 0]]}]
      if {$new_driver || $new_load} {
        lappend chained [sta::find_instance [$inst getName]]
      }
    }
    utl::info FLW 949 "[llength $chained] new chained rebuffers removed"
    if {[llength $chained]} {
      remove_buffers {*}$chained
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
        -skip_buffer_removal -match_cell_footprint
    }
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  attach_diodes $detached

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
  if {![llength $moved]} {
    global_route -end_incremental
    break
  }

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
  utl::info FLW 952 "[dict size $touched] nets routed again, $rejoined of them with pins changed on unchanged cells"
  global_connect
  global_route -end_incremental
  set route_arguments {-verbose 1}
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_arguments

  # antennas of the new wires, as after the first route
  # Every route is checked, the one after the third repair too.
  for {set antenna_round 1} {1} {incr antenna_round} {
    set violations [check_antennas]
    utl::info FLW 953 "antenna round $antenna_round: $violations nets break the rule"
    if {!$violations} {
      break
    }
    if {$antenna_round > 3} {
      utl::warn FLW 958 "$violations nets still break the antenna rule after three repairs"
      break
    }
    repair_antennas -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route {*}$route_arguments
  }
}

# fillers and metal fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
