# one corner a session: with several corners loaded, every view takes the slow clock-to-output
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The functional constraints, with no driving cell on the clock pins, because
# write_timing_model would count that cell's delay into every arc.
set sdc [open $::env(VIEW_SDC)]
set constraints [read $sdc]
close $sdc
if {[regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints] == 0} {
  error "no set_driving_cell on all_inputs in $::env(VIEW_SDC)"
}
set ::clock_tree_built 1
eval $constraints
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name kokum_cp_$::env(VIEW_CORNER) -cell_name kokum_cp $::env(VIEW_OUT)
