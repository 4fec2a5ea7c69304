set block [ord::get_db_block]

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# loads below a net, through the buffers that repair put in
proc leaf_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lappend loads {*}[leaf_loads [$output getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most eight, halved across the longer side of their extent
proc split_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set points [lmap iterm $loads {list $iterm {*}[load_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width > $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_loads [lmap point [lrange $points 0 $half-1] {lindex $point 0}]] \
    [split_loads [lmap point [lrange $points $half end] {lindex $point 0}]]]
}

# distribution nets
# The gates within three levels of the rst_n pad that reach more than
# eight loads drive the reset of a whole clock domain in test mode.
set pad_net [[[$block findInst pad_rst_n] findITerm p2c] getNet]
set nets {}
set front [list $pad_net]
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isPad] || [$master isSequential] || [is_buffer $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set buffers {}
        if {[llength [leaf_loads [$output getNet] buffers]] > 8} {
          lappend nets [$output getNet]
        } else {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front [lsort -unique $next]
}
if {![llength $nets]} {
  utl::error FLW 943 "no reset distribution net found behind the rst_n pad"
}

# reset trees
# Each net loses the buffers that repair strung along it and gets a tree of
# sg13g2_buf_8, eight loads to a buffer at the centre of its loads, with
# one sg13g2_buf_16 beside the driving gate.
set ::reset_trees {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [lsort -unique $nets] {
  set name [$net getName]
  set buffers {}
  set loads [leaf_loads $net buffers]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst [lsort -unique $buffers] {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }

  set base [string map {/ _ [ _ ] _ \\ {}} $name]
  set level 0
  set count 0
  set inputs $loads
  while {[llength $inputs] > 8} {
    set next {}
    foreach group [split_loads $inputs] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [load_point $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set buffer [odb::dbInst_create $block $buffer_master reset_tree_${base}_${level}_$count]
      set box [$buffer getBBox]
      $buffer setLocation [expr {$x / [llength $group] - [$box getDX] / 2}] [expr {$y / [llength $group] - [$box getDY] / 2}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block reset_tree_${base}_${level}_${count}_out]
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm connect $output
      }
      lappend next [$buffer findITerm A]
      incr count
    }
    set inputs $next
    incr level
  }

  set driver [reset_driver $net]
  set root [odb::dbInst_create $block $root_master reset_tree_${base}_root]
  $root setLocation {*}[[$driver getInst] getLocation]
  $root setPlacementStatus PLACED
  set output [odb::dbNet_create $block reset_tree_${base}_root_out]
  [$root findITerm X] connect $output
  foreach iterm $inputs {
    $iterm connect $output
  }
  [$root findITerm A] connect $net
  lappend ::reset_trees [list $name $loads]
  utl::info FLW 944 "reset tree on $name: [llength $loads] loads, [expr {$level + 1}] levels, [expr {$count + 1}] buffers, [llength [lsort -unique $buffers]] buffers removed"
}
global_connect

# insertion delay of each tree
estimate_parasitics -placement
proc latest_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
foreach tree $::reset_trees {
  lassign $tree name loads
  set base [string map {/ _ [ _ ] _ \\ {}} $name]
  set start [latest_arrival [sta::find_pin reset_tree_${base}_root/A]]
  set latest 0.0
  foreach iterm $loads {
    set latest [expr {max($latest, [latest_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
  }
  utl::info FLW 945 [format "reset tree on %s: insertion delay %.3f ns" $name [expr {$latest - $start}]]
}
