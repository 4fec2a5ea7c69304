read_db $::env(EXTRACT_ODB)

# Cut resistances are those of the technology LEF, in ohms. The estimates'
# set_layer_rc writes its own values into the database, and sign-off times
# with the LEF's.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
