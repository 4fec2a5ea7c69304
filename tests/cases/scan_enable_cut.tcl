read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# the first flop of chain 3 loses its scan enable
set pad [$block findInst pad_rx0_data3]
foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set inst [$iterm getInst]
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set net [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $net
[$inst findITerm SCE] disconnect
[$inst findITerm SCE] connect $net
puts "scan enable of [$inst getName] tied low"

write_db $::env(CASE_OUT)
