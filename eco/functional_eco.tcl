source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc

# The flow's session is interactive, where Tcl completes an unknown command
# name to any command that it begins, so a mistyped name would run another.
set ::tcl_interactive 0
package require json
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# setup slack on the placement estimate at every input pin within two gates
# of the response-data register's D pins, before any change
estimate_parasitics -placement
set start_slacks [dict create]
proc record_slacks {iterm depth} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict set ::start_slacks $iterm [get_property $pin slack_max]
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL"} {
    return
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      foreach input [[$other getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          record_slacks $input [expr {$depth - 1}]
        }
      }
    }
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  record_slacks [[$block findInst "u_core/u_config_regs/response_data\\\[$bit\\\]\$_DFFE_PN0P_"] findITerm D] 3
}

# start state
# Every cell's place is kept to prove after each legalization that none of
# them moved.
set start_places [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_diodes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    dict set start_diodes [$inst getName] 1
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] 1
  }
}
utl::info FLW 1001 "[dict size $start_places] cells of the start database kept in place"

# fillers and metal fill leave, and come back at the end
remove_fillers
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
utl::info FLW 1002 "[llength $fills] metal fill shapes removed"
global_route -start_incremental

# helpers
proc db_name {path name} {
  return "$path/[string map {[ \\[ ] \\]} $name]"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1003 "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1004 "[$inst getName]/$pin is not connected"
  }
  return $net
}

set new_insts {}
proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1005 "no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 1006 "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

# A Verilog netlist cannot hold a net and an instance of one name, so new
# nets never take the name of an instance.
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    utl::error FLW 1007 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Loads of a start net are connected at the end, all through one tap buffer
# where a net takes more than one, so that each tapped net gains exactly one
# load.
set taps [dict create]
proc tap {inst pin net} {
  dict lappend ::taps [$net getName] [list $inst $pin]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1008 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# new registers and their cones
# The cones come from the reference netlist (eco/cones.py). Registers keep
# the reference's names under their module's instance path, and take the
# scan flop that the flow gives every register of release 1.1.
set cones [json::json2dict [read [open $::env(ECO_CONES)]]]
set register_master sg13g2_sdfrbpq_1
set new_registers [dict create]
set group_registers [dict create]
dict for {path cone} $cones {
  set nets [dict create]
  foreach register [dict get $cone registers] {
    set name [db_name $path [dict get $register name]]
    set inst [new_inst $register_master $name]
    set q_name [db_name $path [dict get $register Q]]
    set q_net [new_net $q_name]
    connect $inst Q $q_net
    dict set nets [dict get $register Q] $q_net
    dict set new_registers $name $inst
    dict lappend group_registers $path $inst
  }
  dict set cones $path nets $nets
}

# Registers and input ports of each cone, as nets of the start database or
# of the ECO. The window former's idle close is its window_open register
# falling: that register rises only on a decision and falls only on an idle
# close, which never comes with a decision, so window_open & !D is the
# reference's idle_close_now.
set window_open [find_inst {u_core/u_window_former/window_open$_DFFE_PN0P_}]
set mbist_select [find_inst {u_core/u_config_regs/mbist_select_register$_DFFE_PN0P_}]
set idle_close [new_inst sg13g2_nor2b_1 u_core/eco1_idle_close]
set idle_close_net [new_net u_core/eco1_idle_close_net]
tap $idle_close A [pin_net $window_open D]
tap $idle_close B_N [pin_net $window_open Q]
connect $idle_close Y $idle_close_net
set discard [new_inst sg13g2_or2_1 u_core/eco1_discard_previous]
set discard_net [new_net u_core/eco1_discard_previous_net]
connect $discard A $idle_close_net
tap $discard B [pin_net $mbist_select Q]
connect $discard X $discard_net

set order_error_net [[dict get $new_registers {u_core/u_time_merge/order_error_pulse$_DFF_PN0_} ] findITerm Q]
set order_error_net [$order_error_net getNet]
set input_nets [dict create \
  u_core/u_time_merge [dict create out_ready [$block findNet u_core/merged_ready] discard_previous $discard_net] \
  u_core/u_config_regs [dict create order_error_pulse $order_error_net]]

set cone_cells 0
dict for {path cone} $cones {
  set nets [dict get $cone nets]
  dict for {ref_net register} [dict get $cone existing_registers] {
    dict set nets $ref_net [list start [pin_net [find_inst [db_name $path $register]] Q]]
  }
  foreach port [dict get $cone inputs] {
    if {![dict exists $input_nets $path $port] || [dict get $input_nets $path $port] eq "NULL"} {
      utl::error FLW 1009 "input $port of $path has no net in the database"
    }
    dict set nets $port [list start [dict get $input_nets $path $port]]
  }
  if {[llength [dict get $cone constants]]} {
    utl::error FLW 1010 "the cone of $path reads constants, which the ECO does not tie"
  }

  foreach cell [dict get $cone cells] {
    set inst [new_inst [dict get $cell type] [db_name $path eco1[dict get $cell name]]]
    dict set cell_insts $path [dict get $cell name] $inst
    incr cone_cells
  }
  foreach cell [dict get $cone cells] {
    set inst [dict get $cell_insts $path [dict get $cell name]]
    dict for {pin ref_net} [dict get $cell pins] {
      if {![dict exists $nets $ref_net]} {
        dict set nets $ref_net [new_net [db_name $path eco1_$ref_net]]
      }
      set net [dict get $nets $ref_net]
      if {[lindex $net 0] eq "start"} {
        tap $inst $pin [lindex $net 1]
      } else {
        connect $inst $pin $net
      }
    }
  }
  foreach register [dict get $cone registers] {
    set inst [dict get $new_registers [db_name $path [dict get $register name]]]
    set net [dict get $nets [dict get $register D]]
    if {[lindex $net 0] eq "start"} {
      tap $inst D [lindex $net 1]
    } else {
      connect $inst D $net
    }
  }
  dict set cones $path nets $nets
}
utl::info FLW 1011 "[dict size $new_registers] registers and $cone_cells cells of the reference's cones created"

# read of 0x1A and the new identifier
# The response-data register loads read_value in the capture state, where
# release 1.1 reads 0 at 0x1A and 0x4B435031 at 0x00. Each bit is forced to
# 1 while 0x1A is captured with its counter bit set, bit 1 also while 0x00
# is captured, and bit 0 to 0 while 0x00 is captured (bit 0 falls and bit 1
# rises, so this is not an OR alone). A bit is forced where its timing
# allows: at the D pin, or at early inputs of the gates before it, which
# keeps the gate off the late load-enable path (sign-off of run r021: 0.175
# to 0.232 ns at five D pins).
set state {}
foreach bit {0 1 2} {
  lappend state [pin_net [find_inst "u_core/u_config_regs/packet_state\\\[$bit\\\]\$_DFFE_PN0P_"] Q]
}
set address {}
foreach bit {0 1 2 3 4 5} {
  lappend address [pin_net [find_inst "u_core/u_config_regs/packet_address\\\[$bit\\\]\$_DFFE_PN0P_"] Q]
}

proc gate {master name inputs output} {
  set inst [new_inst $master u_core/u_config_regs/$name]
  foreach {pin net} $inputs {
    if {[dict exists $::start_nets [$net getName]]} {
      tap $inst $pin $net
    } else {
      connect $inst $pin $net
    }
  }
  set net [new_net u_core/u_config_regs/${name}_net]
  connect $inst $output $net
  return $net
}

# capture is packet_state 5, 0x1A is 011010
set capture_n [gate sg13g2_nand3b_1 eco1_capture_n [list A_N [lindex $state 1] B [lindex $state 2] C [lindex $state 0]] Y]
set ones_1a_n [gate sg13g2_nand3_1 eco1_address_1a_ones_n [list A [lindex $address 4] B [lindex $address 3] C [lindex $address 1]] Y]
set zeros_1a [gate sg13g2_or3_1 eco1_address_1a_zeros_n [list A [lindex $address 5] B [lindex $address 2] C [lindex $address 0]] X]
set zeros_high [gate sg13g2_or3_1 eco1_address_00_high_n [list A [lindex $address 5] B [lindex $address 4] C [lindex $address 3]] X]
set zeros_low [gate sg13g2_or3_1 eco1_address_00_low_n [list A [lindex $address 2] B [lindex $address 1] C [lindex $address 0]] X]
set read_id [gate sg13g2_nor3_1 eco1_read_id [list A $capture_n B $zeros_high C $zeros_low] Y]
set read_order_errors {}
foreach copy {0 1 2 3} {
  lappend read_order_errors [gate sg13g2_nor3_2 eco1_read_order_errors_$copy [list A $capture_n B $ones_1a_n C $zeros_1a] Y]
}

# where to force a net: the pin itself, or the inputs of its driver when the
# net has no other load, whichever leaves the most setup slack
set gate_delay 0.3
proc best {options} {
  set chosen ""
  foreach option $options {
    if {$chosen eq "" || [lindex $option 0] > [lindex $chosen 0]} {
      set chosen $option
    }
  }
  return $chosen
}

proc all_of {options} {
  set slack 1e9
  set actions {}
  foreach option $options {
    set slack [expr {min($slack, [lindex $option 0])}]
    lappend actions {*}[lindex $option 1]
  }
  return [list $slack $actions]
}

proc force_options {iterm value depth} {
  set here [list [expr {[dict get $::start_slacks $iterm] - $::gate_delay}] [list [list $iterm $value]]]
  set net [$iterm getNet]
  if {$depth == 0 || [loads $net] != 1} {
    return $here
  }
  set inst [[driver $net] getInst]
  set type [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
  set inputs [dict create]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      dict set inputs [[$input getMTerm] getName] $input
    }
  }
  set down [expr {$depth - 1}]
  set one [expr {$value ? 0 : 1}]
  switch $type {
    sg13g2_nand2 - sg13g2_nand3 - sg13g2_nand4 {
      if {$value} {
        set below [best [lmap input [dict values $inputs] {force_options $input 0 $down}]]
      } else {
        set below [all_of [lmap input [dict values $inputs] {force_options $input 1 $down}]]
      }
    }
    sg13g2_nor2 - sg13g2_nor3 - sg13g2_nor4 {
      if {$value} {
        set below [all_of [lmap input [dict values $inputs] {force_options $input 0 $down}]]
      } else {
        set below [best [lmap input [dict values $inputs] {force_options $input 1 $down}]]
      }
    }
    sg13g2_o21ai {
      lassign [lmap pin {A1 A2 B1} {dict get $inputs $pin}] a1 a2 b1
      if {$value} {
        set below [best [list [force_options $b1 0 $down] \
          [all_of [list [force_options $a1 0 $down] [force_options $a2 0 $down]]]]]
      } else {
        set below [all_of [list [force_options $b1 1 $down] \
          [best [list [force_options $a1 1 $down] [force_options $a2 1 $down]]]]]
      }
    }
    sg13g2_a21oi {
      lassign [lmap pin {A1 A2 B1} {dict get $inputs $pin}] a1 a2 b1
      if {$value} {
        set below [all_of [list [force_options $b1 0 $down] \
          [best [list [force_options $a1 0 $down] [force_options $a2 0 $down]]]]]
      } else {
        set below [best [list [force_options $b1 1 $down] \
          [all_of [list [force_options $a1 1 $down] [force_options $a2 1 $down]]]]]
      }
    }
    sg13g2_inv {
      set below [force_options [dict get $inputs A] $one $down]
    }
    sg13g2_buf {
      set below [force_options [dict get $inputs A] $value $down]
    }
    default {
      return $here
    }
  }
  return [best [list $here $below]]
}

# The capture state loads read_value, so a D pin that release 1.1 drives as
# a hold multiplexer (o21ai with B1 = NAND of A1 and the register's own Q)
# has its hold select A1 low there, and its A2 alone sets the loaded value.
proc hold_mux_option {flop iterm value} {
  set inst [[driver [$iterm getNet]] getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_o21ai_1" || [loads [$iterm getNet]] != 1} {
    return ""
  }
  set b1 [[[$inst findITerm B1] getNet] getName]
  set select [[$inst findITerm A1] getNet]
  set nand [[driver [[$inst findITerm B1] getNet]] getInst]
  if {[loads [[$inst findITerm B1] getNet]] != 1 || [regsub {_[0-9]+$} [[$nand getMaster] getName] ""] ne "sg13g2_nand2"} {
    return ""
  }
  set nets [lsort [list [[[$nand findITerm A] getNet] getName] [[[$nand findITerm B] getNet] getName]]]
  if {$nets ne [lsort [list [$select getName] [[[$flop findITerm Q] getNet] getName]]]} {
    return ""
  }
  set a2 [$inst findITerm A2]
  return [list [expr {[dict get $::start_slacks $a2] - $::gate_delay}] [list [list $a2 [expr {!$value}]]]]
}

# The forcing gates stay beside the pins that they force, and the set gates
# beside their D pins, and neither pulls other new cells towards the
# response register.
set anchored [dict create]
proc force_pin {iterm value condition name} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found anchor_x anchor_y
  if {$value} {
    set cell [new_inst sg13g2_or2_1 u_core/u_config_regs/$name]
    set pins [list A $old B $condition]
    set output X
  } else {
    set cell [new_inst sg13g2_nor2b_1 u_core/u_config_regs/$name]
    set pins [list B_N $old A $condition]
    set output Y
  }
  dict set ::anchored $cell [list $anchor_x $anchor_y]
  set net [new_net u_core/u_config_regs/${name}_net]
  $iterm disconnect
  foreach {pin input} $pins {
    if {[dict exists $::start_nets [$input getName]]} {
      tap $cell $pin $input
    } else {
      connect $cell $pin $input
    }
  }
  connect $cell $output $net
  if {[dict exists $::start_places [$inst getName]]} {
    $iterm connect $net
  } else {
    connect $inst [[$iterm getMTerm] getName] $net
  }
}

set forced 0
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "u_core/u_config_regs/response_data\\\[$bit\\\]\$_DFFE_PN0P_"]
  set count [pin_net [dict get $new_registers "u_core/u_config_regs/order_errors_count\\\[$bit\\\]\$_DFF_PN0_"] Q]
  set select [lindex $read_order_errors [expr {$bit / 8}]]
  if {$bit == 1} {
    set set_condition [gate sg13g2_a21o_1 eco1_response_set_$bit [list A1 $select A2 $count B1 $read_id] X]
  } else {
    set set_condition [gate sg13g2_and2_1 eco1_response_set_$bit [list A $select B $count] X]
  }
  set d [$flop findITerm D]
  lassign [$d getAvgXY] found anchor_x anchor_y
  dict set anchored [find_inst u_core/u_config_regs/eco1_response_set_$bit] [list $anchor_x $anchor_y]
  set plans [list [list 1 $set_condition set]]
  if {$bit == 0} {
    lappend plans [list 0 $read_id clear]
  }
  foreach plan $plans {
    lassign $plan value condition kind
    set option [best [concat [list [force_options $d $value 2]] [lsearch -all -inline -not [list [hold_mux_option $flop $d $value]] {}]]]
    lassign $option slack actions
    set step 0
    foreach action $actions {
      lassign $action iterm pin_value
      force_pin $iterm $pin_value $condition eco1_response_${kind}_${bit}_$step
      incr step
      incr forced
    }
    utl::info FLW 1027 [format "response bit %d %s: %d pins forced, %.3f ns of setup slack expected" $bit $kind [llength $actions] $slack]
  }
}
utl::info FLW 1028 "$forced pins forced for the read of 0x1A and the identifier"

# placement
# Each new cell moves to the mean of its neighbours for a number of rounds,
# with the start cells fixed, first with each tapped net as a whole and then
# with the tap chosen. Legalization then puts it in the nearest free sites.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::places $inst]} {
    return [dict get $::places $inst]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return [list $x $y]
}

proc neighbour_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set pins 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [dict exists $::anchored [$other getInst]]} {
        continue
      }
      lassign [pin_place $other] x y
      set net_x [expr {$net_x + $x}]
      set net_y [expr {$net_y + $y}]
      incr pins
    }
    if {$pins} {
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      set count [expr {$count + 1}]
    }
  }
  set name [$inst getName]
  if {[dict exists $::group_cells $inst]} {
    lassign [dict get $::windows [dict get $::group_cells $inst]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + $::window_weight * ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + $::window_weight * ($y0 + $y1) / 2.0}]
    set count [expr {$count + $::window_weight}]
  } else {
    dict for {path home} $::homes {
      if {[string match $path/* $name]} {
        lassign $home x y
        set sum_x [expr {$sum_x + $::home_weight * $x}]
        set sum_y [expr {$sum_y + $::home_weight * $y}]
        set count [expr {$count + $::home_weight}]
      }
    }
  }
  if {[dict exists $::pending $inst]} {
    foreach net [dict get $::pending $inst] {
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        lassign [pin_place $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      set count [expr {$count + 1}]
    }
  }
  return [list $count $sum_x $sum_y]
}

set places [dict create]
# Each module's cells are also drawn to a register of it that release 1.1
# placed, as strongly as by two nets, so that a cone stays beside its
# module and a single long wire joins it to another.
set home_weight 2.0
set homes [dict create]
foreach {path register} {
  u_core/u_time_merge {u_core/u_time_merge/merged_valid$_DFFE_PN0P_}
  u_core/u_config_regs {u_core/u_config_regs/pairs_count\[0\]$_DFF_PN0_}
} {
  lassign [pin_place [[find_inst $register] findITerm CLK]] x y
  dict set homes $path [list $x $y]
}

# A module's new registers and their cones start in a window of free sites
# near its home: release 1.1 left its core about half free, but in gaps
# too narrow for a flop, so that legalization in the logic spreads a cone
# over hundreds of microns (run r022: the counter's carry chain over about
# 200 x 280 um and a clock leaf of 260 fF). The window is the nearest
# square of window_side whose free row area is at least window_room times
# the cells' area, counted in bins of window_bin from the start cells'
# outlines; its cells are drawn to its centre as strongly as by four nets
# and kept inside it while they relax. The window gives the global placer
# below its starting places only: the placer is not fenced, since its
# regions failed here (GPL-0304 at the first iteration).
set window_side 100.0
set window_bin 10.0
set window_room 2.0
set window_weight 4.0
proc free_bins {} {
  set bin [expr {round($::window_bin * $::dbu)}]
  set die [$::block getDieArea]
  set columns [expr {[$die xMax] / $bin + 1}]
  set lines [expr {[$die yMax] / $bin + 1}]
  set free [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set line [expr {[$box yMin] / $bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
      set end [expr {min(($x / $bin + 1) * $bin, [$box xMax])}]
      dict incr free "[expr {$x / $bin}] $line" [expr {($end - $x) * [$box dy]}]
    }
  }
  set full [expr {$bin * $bin}]
  set rows [dict create]
  dict for {key area} $free {
    dict set rows $key $area
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock] || ![dict exists $::start_places [$inst getName]] && ![dict exists $::start_diodes [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    if {[dict exists $free $key]} {
      dict incr free $key [expr {-[$box getDX] * [$box getDY]}]
    }
  }
  return [list $bin $columns $lines $rows $free]
}

proc free_window {x y area} {
  lassign $::free_map bin columns lines rows free
  set side [expr {round($::window_side / $::window_bin)}]
  # prefix sums of the row area and the free area
  for {set i 0} {$i <= $columns} {incr i} {
    set row_sum($i,0) 0
    set free_sum($i,0) 0
  }
  for {set j 1} {$j <= $lines} {incr j} {
    set row_sum(0,$j) 0
    set free_sum(0,$j) 0
    set row_line 0
    set free_line 0
    for {set i 1} {$i <= $columns} {incr i} {
      set key "[expr {$i - 1}] [expr {$j - 1}]"
      if {[dict exists $rows $key]} {
        incr row_line [dict get $rows $key]
        incr free_line [expr {max(0, [dict get $free $key])}]
      }
      set row_sum($i,$j) [expr {$row_sum($i,[expr {$j - 1}]) + $row_line}]
      set free_sum($i,$j) [expr {$free_sum($i,[expr {$j - 1}]) + $free_line}]
    }
  }
  set need [expr {$::window_room * $area * $::dbu * $::dbu}]
  set full [expr {0.9 * $side * $side * $bin * $bin}]
  set chosen ""
  for {set i 0} {$i + $side <= $columns} {incr i} {
    for {set j 0} {$j + $side <= $lines} {incr j} {
      set i1 [expr {$i + $side}]
      set j1 [expr {$j + $side}]
      set row_area [expr {$row_sum($i1,$j1) - $row_sum($i,$j1) - $row_sum($i1,$j) + $row_sum($i,$j)}]
      set free_area [expr {$free_sum($i1,$j1) - $free_sum($i,$j1) - $free_sum($i1,$j) + $free_sum($i,$j)}]
      if {$row_area < $full || $free_area < $need} {
        continue
      }
      set cx [expr {($i + $side / 2.0) * $bin}]
      set cy [expr {($j + $side / 2.0) * $bin}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$chosen eq "" || $distance < [lindex $chosen 0]} {
        set chosen [list $distance [expr {$i * $bin}] [expr {$j * $bin}] [expr {$i1 * $bin}] [expr {$j1 * $bin}] $free_area]
      }
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 1036 "no window of [expr {$::window_side}] um has room for [format %.0f $area] um2 of cells"
  }
  return $chosen
}

set free_map [free_bins]
set group_cells [dict create]
set windows [dict create]
dict for {path registers} $group_registers {
  set cells $registers
  if {[dict exists $cell_insts $path]} {
    lappend cells {*}[dict values [dict get $cell_insts $path]]
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set group_cells $inst $path
  }
  lassign [dict get $homes $path] x y
  lassign [free_window $x $y $area] distance x0 y0 x1 y1 free_area
  dict set windows $path [list $x0 $y0 $x1 $y1]
  utl::info FLW 1037 [format "%s: %d cells of %.0f um2 in the window (%.1f %.1f) to (%.1f %.1f) um, %.0f um from its home, %.0f um2 free" \
    $path [llength $cells] $area [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$distance / $dbu}] [expr {$free_area / $dbu / $dbu}]]
}

set anchor [[find_inst {u_core/u_time_merge/merged_valid$_DFFE_PN0P_}] getLocation]
foreach inst $new_insts {
  dict set places $inst $anchor
}
dict for {inst place} $anchored {
  dict set places $inst $place
}
proc relax {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::new_insts {
      if {[dict exists $::anchored $inst] || [dict exists $::placed $inst]} {
        continue
      }
      lassign [neighbour_mean $inst] count sum_x sum_y
      if {$count} {
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {[dict exists $::group_cells $inst]} {
          lassign [dict get $::windows [dict get $::group_cells $inst]] x0 y0 x1 y1
          set margin [expr {2.0 * $::dbu}]
          set x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
          set y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
        }
        dict set ::places $inst [list $x $y]
      }
    }
  }
}

set placed [dict create]
set pending [dict create]
dict for {name users} $taps {
  foreach user $users {
    dict lappend pending [lindex $user 0] [$block findNet $name]
  }
}
relax 40


# taps
# A start net that feeds one new pin takes it; one that feeds more takes a
# buffer beside them. Either way it gains one load. The net or buffered copy
# of it that is tapped is the one nearest to the new pins that has room for
# a load. Where none has room, the scan-chain load of the net moves behind
# the tap buffer, which leaves the functional loads as they were.
proc nearest_copy {net x y} {
  set work [list $net]
  set nearest ""
  while {[llength $work]} {
    set work [lassign $work current]
    if {[loads $current] < 8} {
      foreach iterm [$current getITerms] {
        lassign [pin_place $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $shortest} {
          set nearest $current
          set shortest $distance
        }
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend work $output
        }
      }
    }
  }
  return $nearest
}

set tap_buffers 0
set moved_scan 0
set tapped {}
dict for {name users} $taps {
  set net [$block findNet $name]
  set users_x 0.0
  set users_y 0.0
  foreach user $users {
    lassign [dict get $places [lindex $user 0]] x y
    set users_x [expr {$users_x + $x / [llength $users]}]
    set users_y [expr {$users_y + $y / [llength $users]}]
  }
  set scan_load ""
  set copy [nearest_copy $net $users_x $users_y]
  if {$copy ne ""} {
    set net $copy
  } else {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set scan_load $iterm
      }
    }
    if {$scan_load eq ""} {
      utl::error FLW 1012 "tapped net $name has [loads $net] loads and no buffered copy or scan load to make room"
    }
  }
  lappend tapped $net
  if {[llength $users] == 1 && $scan_load eq ""} {
    lassign [lindex $users 0] inst pin
    connect $inst $pin $net
    continue
  }
  set buffer [new_inst sg13g2_buf_2 eco1_tap_$tap_buffers]
  set buffered [new_net eco1_tap_${tap_buffers}_net]
  if {$scan_load ne ""} {
    $scan_load disconnect
    $scan_load connect $buffered
    incr moved_scan
  }
  connect $buffer A $net
  connect $buffer X $buffered
  dict set places $buffer [list $users_x $users_y]
  foreach user $users {
    lassign $user inst pin
    connect $inst $pin $buffered
  }
  incr tap_buffers
}
utl::info FLW 1013 "[dict size $taps] start nets tapped, $tap_buffers of them through a buffer, $moved_scan scan loads moved behind one"
set pending [dict create]
relax 40

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# legalization of the new cells alone
proc legalize {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {([dict exists $::start_places $name] || [dict exists $::start_diodes $name]) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {[concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $::start_places $name]} {
      incr moved
    }
  }
  foreach name [dict keys $::start_diodes] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$moved} {
    utl::error FLW 1018 "$moved cells of the start database moved or changed"
  }
}
# The cones, taps and read gates are placed first, so that the registers'
# clusters, their tree buffers and the scan order follow the legal places.
# From the relaxed places, the global placer moves the new cells alone, with
# every start cell locked, each module's cells fenced in their window and
# the density of every bin at most eco_density, start cells included; the
# detailed placer then makes them legal. Relaxation alone put the cells of
# the counter's carry chain up to 100 um apart inside their window, since
# legalization scatters cells that converge on one point.
set eco_density 0.65
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  place_at $inst $x $y
}
# The clock, reset and scan-enable pins of each module's new registers
# are joined by a temporary net each, as their trees will join them, so that
# the placer keeps the registers together.
set temporary_nets {}
dict for {path registers} $group_registers {
  foreach pin {CLK RESET_B SCE} {
    set net [odb::dbNet_create $block eco1_placement_[string map {/ _} $path]_$pin]
    foreach inst $registers {
      connect $inst $pin $net
    }
    lappend temporary_nets $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([dict exists $start_places $name] || [dict exists $start_diodes $name]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The forcing and set gates stay at the response register's D pins, and
# their pins are left out of the global placement, so that they do not draw
# each counter bit to its response bit and spread the counter.
set anchored_pins {}
dict for {inst place} $anchored {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend anchored_pins $iterm $net
      $iterm disconnect
    }
  }
  $inst setPlacementStatus LOCKED
}
global_placement -skip_initial_place -density $eco_density
foreach {iterm net} $anchored_pins {
  $iterm connect $net
}
dict for {inst place} $anchored {
  lassign $place x y
  place_at $inst $x $y
}
foreach net $temporary_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([dict exists $start_places $name] || [dict exists $start_diodes $name]) && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
legalize
foreach inst $new_insts {
  set box [$inst getBBox]
  dict set places $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  dict set placed $inst 1
}
utl::info FLW 1038 "[llength $new_insts] cells of the cones, taps and reads placed, no start cell moved"

# clock, reset and scan enable of the new registers
# The registers of each module are split by place, in halves across the
# longer side of their spread, until each part is small enough: at most
# clock_cluster registers on a clock leaf and at most eight on a reset or
# scan-enable buffer. Each clock part gets a leaf buffer of the ungated
# clk_core tree (E4) and each other part a reset buffer of the core logic
# reset and a scan-enable buffer of its own, each as the flow builds them
# and fed from the nearest net of its tree, one level above the leaves,
# that has room for another load. The legal places of run r022's trial of
# this split left a group's registers over up to 200 um, where eight
# registers on one leaf drove up to 260 fF; five are at most a quarter of
# a module.
set clock_cluster 5
proc bisect {names limit} {
  if {[llength $names] <= $limit} {
    return [list $names]
  }
  set xs {}
  set ys {}
  foreach name $names {
    lassign [dict get $::places [dict get $::new_registers $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ranked {}
  foreach name $names {
    lappend ranked [list [lindex [dict get $::places [dict get $::new_registers $name]] $index] $name]
  }
  set sorted [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}
set clusters {}
set tree_clusters {}
dict for {path registers} $group_registers {
  set names [lmap inst $registers {$inst getName}]
  foreach cluster [bisect $names $clock_cluster] {
    lappend clusters [list $path $cluster]
  }
  foreach cluster [bisect $names 8] {
    lappend tree_clusters [list $path $cluster]
  }
}

# The clock leaves of each module hang from the net that feeds the leaf of
# a neighbouring register of release 1.1, the counters' for the counter and
# merged_single's for the kept time, so that they have its insertion delay.
# Where that net has no room for them, a buffer of its level beside it,
# fed from the level above, takes them.
set clock_neighbours [dict create \
  u_core/u_time_merge {u_core/u_time_merge/merged_single\[0\]$_DFFE_PP_} \
  u_core/u_config_regs {u_core/u_config_regs/pairs_count\[0\]$_DFF_PN0_}]
set clock_parents [dict create]
dict for {path registers} $group_registers {
  set count 0
  foreach entry $clusters {
    incr count [expr {[lindex $entry 0] eq $path}]
  }
  set leaf [pin_net [find_inst [dict get $clock_neighbours $path]] CLK]
  if {[string match *packet_clock* [$leaf getName]] || ![string match clknet_leaf_*_clk_core_in_regs [$leaf getName]]} {
    utl::error FLW 1029 "the clock leaf [$leaf getName] of $path's neighbour is not an ungated clk_core leaf"
  }
  set parent [pin_net [[driver $leaf] getInst] A]
  if {[loads $parent] + $count > 8} {
    set level_driver [[driver $parent] getInst]
    set above [pin_net $level_driver A]
    if {[loads $above] >= 8} {
      utl::error FLW 1030 "no room above [$parent getName] for the clock leaves of $path"
    }
    set buffer [new_inst [[$level_driver getMaster] getName] eco1_clock_[string map {/ _} $path]]
    set net [new_net eco1_clock_[string map {/ _} $path]_net]
    connect $buffer A $above
    connect $buffer X $net
    set box [$level_driver getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    dict set places $buffer [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    utl::info FLW 1031 "$path: [$parent getName] has no room for $count leaves, [$buffer getName] added beside its driver from [$above getName]"
    set parent $net
  }
  dict set clock_parents $path $parent
  utl::info FLW 1032 "$path: $count clock leaves from [$parent getName], the parent of [$leaf getName]"
}

proc upper_nets {pattern} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [loads $net] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc nearest_net {nets x y} {
  set nearest ""
  foreach net $nets {
    if {[loads $net] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [pin_place $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $shortest} {
        set nearest $net
        set shortest $distance
      }
    }
  }
  return $nearest
}

# Where the nets one level above the leaves have no room for every cluster,
# the nearest level above
# that has room gets a new buffer for each level below it, and the clusters'
# buffers hang from the last, so that every new register has as many levels
# to its root as the old ones.
set all_x 0.0
set all_y 0.0
foreach inst [dict values $new_registers] {
  lassign [dict get $places $inst] x y
  set all_x [expr {$all_x + $x / [dict size $new_registers]}]
  set all_y [expr {$all_y + $y / [dict size $new_registers]}]
}
set trees {}
foreach {pin master stem leaves uppers} {
  RESET_B sg13g2_buf_8 eco1_reset reset_tree_u_core_core_logic_reset_n_0_* {reset_tree_u_core_core_logic_reset_n_1_* reset_tree_u_core_core_logic_reset_n_2_*}
  SCE sg13g2_buf_4 eco1_scan_enable scan_enable_0_*_buffer {scan_enable_1_*_buffer scan_enable_2_*_buffer}
} {
  set parents [upper_nets $leaves]
  set room 0
  foreach net $parents {
    incr room [expr {8 - [loads $net]}]
  }
  if {$room < [llength $tree_clusters] && [llength $uppers]} {
    set upper ""
    set depth 0
    foreach pattern $uppers {
      incr depth
      set upper [nearest_net [upper_nets $pattern] $all_x $all_y]
      if {$upper ne ""} {
        break
      }
    }
    if {$upper eq ""} {
      utl::error FLW 1014 "no net above $leaves or $uppers has room for a load"
    }
    set net $upper
    for {set level $depth} {$level >= 1} {incr level -1} {
      set buffer [new_inst $master ${stem}_level_$level]
      set output [new_net ${stem}_level_${level}_net]
      connect $buffer A $net
      connect $buffer X $output
      dict set places $buffer [list $all_x $all_y]
      set net $output
    }
    set parents [list $net]
    utl::info FLW 1020 "$pin: the nets above the leaves have room for $room clusters, $depth levels added from [$upper getName]"
  }
  if {![llength $parents]} {
    utl::error FLW 1021 "no net above $leaves has room for a load"
  }
  lappend trees $pin $master $stem $parents
}
proc cluster_centre {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $cluster {
    lassign [dict get $::places [dict get $::new_registers $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}
proc cluster_buffer {pin master stem parents index cluster} {
  lassign [cluster_centre $cluster] x y
  set parent [nearest_net $parents $x $y]
  if {$parent eq ""} {
    utl::error FLW 1015 "no net of the $pin tree has room for cluster $index"
  }
  set buffer [new_inst $master ${stem}_$index]
  set net [new_net ${stem}_${index}_net]
  connect $buffer A $parent
  connect $buffer X $net
  foreach name $cluster {
    connect [dict get $::new_registers $name] $pin $net
  }
  dict set ::places $buffer [list $x $y]
  utl::info FLW 1016 "cluster $index: $pin of [llength $cluster] registers from [$parent getName] through [$buffer getName]"
}
set index 0
foreach entry $clusters {
  lassign $entry path cluster
  cluster_buffer CLK sg13g2_buf_4 eco1_clock_leaf [list [dict get $clock_parents $path]] $index $cluster
  incr index
}
set index 0
foreach entry $tree_clusters {
  lassign $entry path cluster
  foreach {pin master stem parents} $trees {
    cluster_buffer $pin $master $stem $parents $index $cluster
  }
  incr index
}

# scan chains
# The registers of each module join the chain of the nearest clk_core
# register of release 1.1 that a clk_core register feeds, ahead of it, so
# they sit behind the chain's lock-up latch. They are chained in order of
# place from that register's scan input.
proc clk_core_register {inst} {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [string match clknet_leaf_*_clk_core_in_regs [$clock getName]]}]
}

dict for {path registers} $group_registers {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    lassign [dict get $places $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  set next ""
  foreach name [dict keys $start_places] {
    set inst [$block findInst $name]
    if {![clk_core_register $inst]} {
      continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL"} {
      continue
    }
    set scan_driver [driver $scan_net]
    if {$scan_driver eq "NULL" || ![clk_core_register [$scan_driver getInst]]} {
      continue
    }
    lassign [pin_place [$inst findITerm CLK]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$next eq "" || $distance < $shortest} {
      set next $inst
      set shortest $distance
    }
  }
  set scan_net [[$next findITerm SCD] getNet]
  set previous [[driver $scan_net] getInst]
  lassign [pin_place [driver $scan_net]] from_x from_y
  set left $registers
  set order {}
  while {[llength $left]} {
    set nearest ""
    foreach inst $left {
      lassign [dict get $places $inst] px py
      set distance [expr {abs($px - $from_x) + abs($py - $from_y)}]
      if {$nearest eq "" || $distance < $shortest} {
        set nearest $inst
        set shortest $distance
      }
    }
    lappend order $nearest
    lassign [dict get $places $nearest] from_x from_y
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  [$next findITerm SCD] disconnect
  set net $scan_net
  foreach inst $order {
    connect $inst SCD $net
    set net [[$inst findITerm Q] getNet]
  }
  connect $next SCD $net
  utl::info FLW 1017 "[llength $order] registers of $path chained from [$previous getName] to [$next getName]"
}

# The clock, reset and scan-enable buffers are placed at their clusters
# once the registers have their legal places, and legalized in turn.
set tree_cells 0
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    lassign [dict get $places $inst] x y
    place_at $inst $x $y
    incr tree_cells
  }
}
legalize
utl::info FLW 1019 "[llength $new_insts] new cells placed, $tree_cells of them for the clock, reset and scan-enable trees, no start cell moved"
foreach inst $new_insts {
  if {![string match eco1_clock_leaf_* [$inst getName]]} {
    continue
  }
  set net [pin_net $inst X]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  utl::info FLW 1039 [format "%s: %d loads over %.1f x %.1f um" [$inst getName] [loads $net] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}

# repair of the new nets
# Every cell and net of release 1.1 is dont_touch, so that the repair buffers
# and sizes the ECO's own cells and nets alone. Their wires are estimated
# from the placement.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
if {[info exists ::env(ECO_STOP)]} {
  report_checks -path_delay max -group_path_count 1 -path_group clk_core -fields {slew cap fanout} -digits 3
}
repair_design -slew_margin 20 -cap_margin 20
legalize
repair_timing -setup -setup_margin 0.1 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_passes 20
legalize
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    incr added
  }
}
utl::info FLW 1022 "$added cells added after the repair"
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
# trials may stop here, judged on the placement estimate
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 1 -path_group clk_core -fields {slew cap fanout} -digits 3
  exit
}

# routing of the new and changed nets
# Every net that reaches a cell not in the start database is routed again
# whole: the new nets, the tapped nets, the forced pins' nets and the
# chains' links. The start database's diodes stay on their nets.
proc new_cell {inst} {
  return [expr {![dict exists $::start_places [$inst getName]] && ![dict exists $::start_diodes [$inst getName]]
    && [[$inst getMaster] getType] ne "CORE_SPACER"}]
}

source $::env(ECO_SCRIPTS)/route_changed.tcl

set rerouted_start [dict create]
route_changed [lmap inst [$block getInsts] {expr {[new_cell $inst] ? $inst : [continue]}}] 6_0_eco

# The first route closes this round; the repair round (eco/repair_round.tcl)
# reads sign-off's extraction of the filled database and repairs what it
# finds.
utl::info FLW 1035 "[dict size $rerouted_start] nets of the start database routed again"
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# fillers and metal fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(RESULTS_DIR)/6_0_eco_filled.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_filled.sdc

# the start database's cells, diodes and nets, which the repair round keeps
set start_list {}
dict for {name place} $start_places {
  lappend start_list "cell $name $place"
}
foreach name [dict keys $start_diodes] {
  lappend start_list "diode $name"
}
foreach name [dict keys $start_nets] {
  lappend start_list "net $name"
}
set start_file [open $::env(RESULTS_DIR)/6_0_eco_start_names.txt w]
puts $start_file [join $start_list \n]
close $start_file
utl::info FLW 1040 "[llength $start_list] cells, diodes and nets of the start database listed"
