# tie cells shared by nearby loads
# Every flop of the kit has a reset pin, so each register without a reset
# has its RESET_B tied high, and the flow's repair_tie_fanout gives every
# tied pin a tie cell of its own: run r010 held 8,344 sg13g2_tiehi cells,
# 60,557 um2 or 4.7% of the standard-cell area, which put the core at 56.2%
# against 53% +- 3. Once global placement has placed the loads, the tied
# pins of standard cells are gathered in groups of up to TIE_GROUP_SIZE (the
# kit's fanout limit of eight) within TIE_GROUP_DISTANCE of the group's first
# pin, and each group keeps one tie cell at its centre. Tie nets that reach
# a macro, a pad or a port keep their cells, since the ECO sizes the drive
# of the macros' constant pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size [expr {[info exists ::env(TIE_GROUP_SIZE)] ? $::env(TIE_GROUP_SIZE) : 8}]
set group_distance [expr {round(([info exists ::env(TIE_GROUP_DISTANCE)] ? $::env(TIE_GROUP_DISTANCE) : 40) * $dbu)}]

proc tie_pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::tie_merge_count 0
set ties_before 0
set ties_after 0
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  # the tie cells that may be merged, and their loads
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr ties_before
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set own {}
    set mergeable [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {![string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        set mergeable 0
      }
      lappend own $iterm
    }
    if {!$mergeable || ![llength $own]} {
      incr ties_after
      continue
    }
    lappend ties $inst
    foreach iterm $own {
      lassign [tie_pin_centre $iterm] x y
      lappend loads [list $x $y $iterm $inst]
    }
  }

  # groups, seeded in order of placement rows and searched in buckets of
  # the group distance
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set buckets [dict create]
  set index 0
  foreach load $loads {
    lassign $load x y
    dict lappend buckets [list [expr {$x / $group_distance}] [expr {$y / $group_distance}]] $index
    incr index
  }
  set taken [lrepeat [llength $loads] 0]
  set kept {}
  set index 0
  foreach load $loads {
    if {[lindex $taken $index]} {
      incr index
      continue
    }
    lassign $load seed_x seed_y
    set candidates {}
    set bx [expr {$seed_x / $group_distance}]
    set by [expr {$seed_y / $group_distance}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {[lindex $taken $other]} {
            continue
          }
          lassign [lindex $loads $other] x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $group_distance} {
            lappend candidates [list $distance $other]
          }
        }
      }
    }
    set group [lrange [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0 [expr {$group_size - 1}]]
    set sum_x 0
    set sum_y 0
    set members {}
    foreach entry $group {
      set other [lindex $entry 1]
      lset taken $other 1
      lassign [lindex $loads $other] x y iterm
      incr sum_x $x
      incr sum_y $y
      lappend members $iterm
    }
    # the group keeps a tie cell of one of its pins, moved to its centre;
    # a group whose pins' tie cells are all kept by others gets a new one
    set tie ""
    foreach entry $group {
      set candidate [lindex $loads [lindex $entry 1] 3]
      if {![dict exists $kept $candidate]} {
        set tie $candidate
        break
      }
    }
    if {$tie eq ""} {
      set name "tie_merge_[incr ::tie_merge_count]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      [$tie findITerm $port] connect [odb::dbNet_create $block ${name}_net]
      lappend ties $tie
    }
    set net [[$tie findITerm $port] getNet]
    foreach iterm $members {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set width [[$tie getMaster] getWidth]
    set height [[$tie getMaster] getHeight]
    $tie setLocation [expr {$sum_x / [llength $members] - $width / 2}] \
      [expr {$sum_y / [llength $members] - $height / 2}]
    $tie setPlacementStatus PLACED
    dict set kept $tie 1
    incr index
  }

  # tie cells left without loads
  foreach tie $ties {
    if {[dict exists $kept $tie]} {
      incr ties_after
      continue
    }
    set net [[$tie findITerm $port] getNet]
    if {[llength [$net getITerms]] > 1} {
      utl::error FLW 981 "[$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] pins after the merge"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 980 "tie cells merged in groups of up to $group_size within [expr {$group_distance / double($dbu)}] um: $ties_before before, $ties_after after"
