set block [ord::get_db_block]

# the pad cell behind a top-level port
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 911 "port $port reaches no pad cell"
}

# supply pads of one kind on one side, by master and name
proc supply_pads {master side} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "_${side}\\d*\$" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc supply_pad {master side} {
  set found [supply_pads $master $side]
  if {[llength $found] != 1} {
    utl::error FLW 912 "expected one $master on side $side, found [llength $found]"
  }
  return [lindex $found 0]
}

proc bus_pads {port first last} {
  set pads {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend pads [pad_of "$port\[$i\]"]
  }
  return $pads
}

# pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# west, port 0, from south to north
# Supply pads always have a signal pad beside them, because two abutting
# supply pads break the kit's rules.
set west [concat \
  [supply_pad sg13g2_IOPadVdd west] [bus_pads rx0_data 0 3] \
  [supply_pad sg13g2_IOPadIOVss west] [bus_pads rx0_data 4 7] \
  [supply_pad sg13g2_IOPadIOVdd west] [bus_pads rx0_data 8 11] \
  [supply_pad sg13g2_IOPadVss west] [bus_pads rx0_data 12 15] \
  [pad_of rx0_valid]]
place_pads -row IO_WEST $west

# north, port 1, from west to east, with rx1_valid over the spine
set north [concat \
  [supply_pad sg13g2_IOPadVdd north] [bus_pads rx1_data 0 3] \
  [supply_pad sg13g2_IOPadIOVss north] [bus_pads rx1_data 4 7] \
  [pad_of rx1_valid] [bus_pads rx1_data 8 11] \
  [supply_pad sg13g2_IOPadIOVdd north] [bus_pads rx1_data 12 15] \
  [supply_pad sg13g2_IOPadVss north]]
place_pads -row IO_NORTH $north

# east, pair port, from south to north
set east [concat \
  [supply_pad sg13g2_IOPadVdd east] [bus_pads pair_data 0 3] \
  [supply_pad sg13g2_IOPadIOVss east] [bus_pads pair_data 4 7] \
  [supply_pad sg13g2_IOPadIOVdd east] [bus_pads pair_data 8 11] \
  [supply_pad sg13g2_IOPadVss east] [bus_pads pair_data 12 15] \
  [pad_of pair_valid] [pad_of pair_stall]]
place_pads -row IO_EAST $east

# south: clocks, reset and test grouped under the spine, one core supply
# pair at each quarter of the side
set pad_pitch 90
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set centre [expr {$die_width / 2.0}]
set south_signals [list [pad_of scan_en] [pad_of clk_sys] [pad_of clk_core] [pad_of rst_n] [pad_of test_mode]]
set location [expr {$centre - 2 * $pad_pitch}]
foreach pad $south_signals {
  place_pad -row IO_SOUTH -location $location $pad
  set location [expr {$location + $pad_pitch}]
}
set quarter [expr {$die_width / 4.0}]
set south_vdd [supply_pads sg13g2_IOPadVdd south]
set south_vss [supply_pads sg13g2_IOPadVss south]
if {[llength $south_vdd] != 2 || [llength $south_vss] != 2} {
  utl::error FLW 913 "expected two core supply pairs on the south side"
}
foreach vdd $south_vdd vss $south_vss location [list $quarter [expr {$die_width - $quarter}]] {
  place_pad -row IO_SOUTH -location [expr {$location - $pad_pitch / 2.0}] $vdd
  place_pad -row IO_SOUTH -location [expr {$location + $pad_pitch / 2.0}] $vss
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $pads
remove_io_rows
