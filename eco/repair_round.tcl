# The functional ECO's repair round (specification, section Release 1.2).
# It reads the filled database of eco/functional_eco.tcl with sign-off's own
# extraction of it (the parasitics check of kokum_cp-eco1, one SPEF a
# corner), and repairs the ECO's cells and nets alone where that extraction
# misses setup or hold by the margins below. Every cell of release 1.1 and
# every cell that the ECO placed and routed before keeps its place; the
# repair's cells are legalized alone and their nets routed again, then the
# fillers and metal fill come back. With nothing to repair the database
# passes unchanged. Run r022 repaired on the ECO's own extraction, which
# read +0.03 ns where sign-off read -0.865 ns; sign-off's extraction leaves
# no such gap.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_filled.odb 6_0_eco_filled.sdc

# The flow's session is interactive, where Tcl completes an unknown command
# name to any command that it begins, so a mistyped name would run another.
set ::tcl_interactive 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(ECO_SCRIPTS)/route_changed.tcl

# The flow's session reads setup 0.11 to 0.13 ns worse than sign-off on the
# same SPEF (run r022's database: -0.992 against -0.865 ns; the trial of
# commit 6bda036: +0.046 against +0.155 ns), so a margin of 0 here is about
# 0.1 ns at sign-off.
set setup_margin 0.0
set hold_margin 0.02

# release 1.1's cells, diodes and nets, as the functional ECO listed them
set start_places [dict create]
set start_diodes [dict create]
set start_nets [dict create]
set names [open $::env(RESULTS_DIR)/6_0_eco_start_names.txt r]
while {[gets $names line] >= 0} {
  # names keep the database's escapes, so the line is split, not read as a list
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set name [lindex $fields 1]
  switch $kind {
    cell {
      dict set start_places $name [lrange $fields 2 end]
    }
    diode {
      dict set start_diodes $name 1
    }
    net {
      dict set start_nets $name 1
    }
    default {
      utl::error FLW 1101 "unreadable line in 6_0_eco_start_names.txt: $line"
    }
  }
}
close $names
if {![dict size $start_places] || ![dict size $start_nets]} {
  utl::error FLW 1102 "6_0_eco_start_names.txt lists no cells or no nets"
}

# every cell's place at the start of the round
set round_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set round_places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict get $round_places $name] ne [dict get $start_places $name]} {
    utl::error FLW 1103 "release 1.1's cell $name moved, changed or went in the functional ECO"
  }
}

# sign-off's extraction, one SPEF a corner of the flow, with every net that
# it does not hold estimated. The estimator stops with EST-0104 (inconsistent
# parasitics state) after database edits that follow read_spef, so the
# extraction is read again once the fillers and fill have left, as
# flow/eco.tcl does.
proc read_signoff_extraction {} {
  estimate_parasitics -placement
  foreach {corner spef} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set file $::env(ECO_SPEF_DIR)/$spef.spef
    if {![file exists $file]} {
      utl::error FLW 1104 "no extraction $file from sign-off"
    }
    read_spef -corner $corner $file
  }
}
read_signoff_extraction

# The round judges the paths that the ECO made or changed: those through an
# output of a cell that it added, and those through the driver of a net of
# release 1.1 that it tapped. Release 1.1's other paths are as they were
# (run r021), and no repair here may touch them.
proc eco_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] || [dict exists $::start_diodes $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend pins "$name/[[$iterm getMTerm] getName]"
      } elseif {[dict exists $::start_nets [$net getName]]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}
proc eco_slacks {} {
  set setup 1e9
  set hold 1e9
  set pins [eco_pins]
  foreach name $pins {
    set pin [get_pins $name]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list [llength $pins] $setup $hold]
}
lassign [eco_slacks] pin_count setup hold
utl::info FLW 1105 [format "sign-off's extraction of the functional ECO: worst setup %.3f ns and hold %.3f ns through %d pins that the ECO added or tapped (whole design: setup %.3f ns at the slow corner, hold %.3f ns at the fast one)" \
  $setup $hold $pin_count [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

set rerouted_start [dict create]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  utl::info FLW 1106 "nothing to repair: the database passes unchanged"
} else {
  remove_fillers
  set fills [$block getFills]
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
  # Every cell and net of release 1.1 is dont_touch, so that the repair
  # buffers and sizes the ECO's own cells and nets alone.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[dict exists $start_places $name] || [dict exists $start_diodes $name]}]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $start_nets [$net getName]]
  }
  global_route -start_incremental
  read_signoff_extraction
  # Slew, capacitance and fanout are the functional ECO's repair's, on the
  # placement estimate: here repair_design stops with RSZ-3006 on a new net
  # whose loads include a cell of release 1.1, such as a scan link back into
  # release 1.1's chain (run r023, order_errors_count[0]).
  repair_timing -setup -setup_margin 0.1 -max_passes 20 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -max_passes 20
  lassign [eco_slacks] pin_count setup hold
  utl::info FLW 1110 [format "after the repair: worst setup %.3f ns and hold %.3f ns through the ECO's %d pins" $setup $hold $pin_count]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  # only the repair's cells move, since every other cell is routed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $round_places $name] || [lindex [dict get $round_places $name] end] ne [[$inst getMaster] getName]} {
      lappend changed $inst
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
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 1107 "$moved cells of release 1.1 moved or changed in the repair"
  }
  utl::info FLW 1108 "[llength $changed] cells new or resized by the repair on sign-off's extraction"
  if {[llength $changed]} {
    route_changed $changed 6_1_repair
  } else {
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  density_fill -rules $::env(FILL_CONFIG)
}
utl::info FLW 1109 "[dict size $rerouted_start] nets of release 1.1 routed again in the repair round"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
