read_db $::env(CASE_ODB)
set block [ord::get_db_block]

proc through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_dllrq} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend next [[$inst findITerm Q] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

proc root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# a flop of chain 3 loses its scan enable
# The chain is followed from its pad through any buffers, hold delay cells
# and lock-up latches. A flop whose D comes from the same source as its scan
# input, such as the sampling register of rx0_data[3] when it heads the
# chain, shifts the pattern with its enable cut too, so the first flop whose
# D differs is taken.
set pad [$block findInst pad_rx0_data3]
set net [[$pad findITerm p2c] getNet]
set inst ""
for {set step 0} {$step < 64 && $inst eq ""} {incr step} {
  set flop ""
  foreach iterm [through_buffers $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "chain 3 ends after $step flops without a flop whose D differs from its scan input"
  }
  if {[root_of [[$flop findITerm D] getNet]] ne [root_of [[$flop findITerm SCD] getNet]]} {
    set inst $flop
  }
  set net [[$flop findITerm Q] getNet]
}
if {$inst eq ""} {
  error "no flop of chain 3 found whose D differs from its scan input"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set net [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $net
[$inst findITerm SCE] disconnect
[$inst findITerm SCE] connect $net
puts "scan enable of [$inst getName] tied low"

write_db $::env(CASE_OUT)
