read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# BIST data bit 5 of ring bank 2 stuck at 0
set macro [$block findInst u_core/u_ring_bank2/u_macro]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_bist_data_tie]
set net [odb::dbNet_create $block case_bist_data_low]
[$tie findITerm L_LO] connect $net
[$macro findITerm {A_BIST_DIN[5]}] disconnect
[$macro findITerm {A_BIST_DIN[5]}] connect $net

write_db $::env(CASE_OUT)
