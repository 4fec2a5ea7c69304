read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# 32 window former flops left in shift: their scan enable is tied high
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match u_core/u_window_former/* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lrange [lsort $flops] 0 31]
if {[llength $flops] < 32} {
  error "only [llength $flops] scan flops in the window former"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_scan_enable_tie]
set net [odb::dbNet_create $block case_scan_enable_high]
[$tie findITerm L_HI] connect $net
foreach name $flops {
  set pin [[$block findInst $name] findITerm SCE]
  $pin disconnect
  $pin connect $net
}
puts "scan enable of [llength $flops] flops tied high, from [lindex $flops 0]"

write_db $::env(CASE_OUT)
