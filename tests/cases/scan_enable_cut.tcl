read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# the first flop of chain 3 loses its scan enable
# The chain's first flop is found from the pad through any buffers and
# hold delay cells that repair put on the way.
set pad [$block findInst pad_rx0_data3]
set nets [list [[$pad findITerm p2c] getNet]]
set inst ""
while {$inst eq "" && [llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set inst [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set nets $next
}
if {$inst eq ""} {
  error "no scan input reached from pad_rx0_data3"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set net [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $net
[$inst findITerm SCE] disconnect
[$inst findITerm SCE] connect $net
puts "scan enable of [$inst getName] tied low"

write_db $::env(CASE_OUT)
