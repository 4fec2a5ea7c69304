read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# read data bit 5 of ring bank 2 stuck at 1
set macro [$block findInst u_core/u_ring_bank2/u_macro]
set data [$macro findITerm {A_DOUT[5]}]
set net [$data getNet]
if {$net eq "NULL"} {
  error "A_DOUT\[5\] of [$macro getName] drives no net"
}
$data disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_read_data_tie]
[$tie findITerm L_HI] connect $net
puts "[$net getName] driven by a tie cell in place of [$macro getName] A_DOUT\[5\]"

write_db $::env(CASE_OUT)
