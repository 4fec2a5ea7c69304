# sign-off's SPEF when it is newer than the database, else extracted here,
# else a placement estimate
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(CHECK_SPEF)
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(CHECK_ODB)]} {
  read_spef $spef
  puts "parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  set spef $::env(CHECK_WORK)/extracted.spef
  write_spef $spef
  read_spef $spef
  puts "parasitics extracted with $::env(CHECK_RCX_RULES)"
} else {
  source $::env(CHECK_SET_RC)
  estimate_parasitics -placement
  puts "note: the database is not routed, so wire parasitics are a placement estimate"
}
