read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(IR_SUPPLY)
set limit_pct $::env(IR_LIMIT_PCT)
file mkdir $::env(IR_OUT)

# layer resistance from the kit's technology LEF
# The placed database carries the platform's set_layer_rc values, which
# are fitted to signal wires: Metal1 ten times and the vias a tenth of the
# kit's sheet and cut resistance. Sign-off reads the kit's, so they are
# set here again.
set stream [open $::env(IR_TECH_LEF)]
set layer ""
set count 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
      incr count
    }
  }
}
close $stream
if {$count < 13} {
  utl::error FLW 960 "only $count layer resistances in $::env(IR_TECH_LEF)"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    lappend resistances [$layer getName] [format %g [$layer getResistance]]
  }
}
puts "resistance: $resistances"

# power of each instance at the virus load
# The table is the sign-off power check's own, which needs a routed
# database. On a database of the same netlist before the clock tree, the
# tree's buffers are missing, about half the core power at the virus load.
# Their power is shared evenly among the registers, since every leaf buffer
# drives at most eight of them and sits beside them.
set stream [open $::env(IR_POWER)]
gets $stream header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  utl::error FLW 961 "$::env(IR_POWER) is no instance power table"
}
array set watts {}
set table_power 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {![string match sg13g2_IOPad* [lindex $fields 1]]} {
    set watts([lindex $fields 0]) [lindex $fields end]
    set table_power [expr {$table_power + [lindex $fields end]}]
  }
}
close $stream

set found_power 0.0
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists watts($name)]} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts($name)
    set found_power [expr {$found_power + $watts($name)}]
    set power($name) $watts($name)
  }
  if {[[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {$found_power < 0.3 * $table_power || [llength $registers] == 0} {
  utl::error FLW 962 "the power table does not match this netlist"
}
set share [expr {($table_power - $found_power) / [llength $registers]}]
foreach inst $registers {
  set name [string map {\\ {}} [$inst getName]]
  set own [expr {[info exists power($name)] ? $power($name) : 0.0}]
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$own + $share}]
}
puts [format "core power %.2f mW, %.1f%% of it on instances of this database, the rest on %d registers" \
  [expr {$table_power * 1e3}] [expr {100.0 * $found_power / $table_power}] [llength $registers]]

# feed points
# The solver feeds a net over all of its pins, and the core grid has a pin
# on every TopMetal2 strap. Only the pin shapes on a bond pad stay pins, as
# in sign-off; the others become plain wires.
proc feed_from_pads {net} {
  set block [ord::get_db_block]
  set pads {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] || $type eq "COVER"} {
      lappend pads $inst
    }
  }
  set sources {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        foreach pad $pads {
          set bounds [$pad getBBox]
          if {[$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax] &&
              [$box yMin] >= [$bounds yMin] && [$box yMax] <= [$bounds yMax]} {
            lappend sources [list [$pad getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
          }
        }
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $sources] == 0} {
    utl::error FLW 963 "[$net getName] has no pin on a pad"
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach source $sources {
    odb::dbBox_create $pin {*}[lrange $source 1 end]
  }
  $pin setPlacementStatus FIRM
  return $sources
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# static drop per rail
set report [open $::env(IR_OUT)/ir_estimate.txt w]
foreach name $::env(IR_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 964 "no net $name"
  }
  set sources [feed_from_pads $net]
  set file $::env(IR_OUT)/$name.voltage.csv
  set currents $::env(IR_OUT)/$name.current.csv
  file delete $file $currents
  analyze_power_grid -net $name -voltage_file $file -enable_em -em_outfile $currents

  # current into the grid at each pad, from the segments that leave its pin
  array unset fed
  set stream [open $currents]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    foreach source $sources {
      lassign $source pad layer xl yl xh yh
      set in0 [expr {$x0 * $dbu >= $xl && $x0 * $dbu <= $xh && $y0 * $dbu >= $yl && $y0 * $dbu <= $yh}]
      set in1 [expr {$x1 * $dbu >= $xl && $x1 * $dbu <= $xh && $y1 * $dbu >= $yl && $y1 * $dbu <= $yh}]
      if {$in0 != $in1} {
        set fed($pad) [expr {([info exists fed($pad)] ? $fed($pad) : 0.0) + abs($amps)}]
      }
    }
  }
  close $stream
  set feeds {}
  foreach source $sources {
    set pad [lindex $source 0]
    lappend feeds [format "%s %.1f mA" $pad [expr {([info exists fed($pad)] ? $fed($pad) : 0.0) * 1e3}]]
  }

  set nominal [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set worst -1.0
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [lrange [split $line ,] end-3 end] layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set place [list $x $y]
      set where [lindex [split $line ,] 0]
    }
  }
  close $stream
  if {$worst < 0} {
    utl::error FLW 965 "no voltages in $file"
  }
  set line [format "estimate: %s worst drop %.2f mV (%.3f%% of %.2f V, limit %.1f%%) at (%.1f, %.1f) um, %s, %.2f mW" \
    $name [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $limit_pct {*}$place $where \
    [expr {$table_power * 1e3}]]
  puts $line
  puts $report $line
  puts $report "  fed at [join $feeds {, }]"
}
close $report
