# Setup slack at the nets of release 1.1 that the ECO reads or changes, for
# the record of a run: the worst slack over the input pins on each group of
# nets, and over the response-data register's D pins. It reads one database
# with sign-off's SPEF of the slow corner and the func constraints, with
# clock reconvergence pessimism removed, so that release 1.1's database and
# the ECO's are read alike. It is a report, not a check: a group that matches
# no net or pin stops it.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(TAPPED_ODB)
read_sdc $::env(TAPPED_SDC)
set_propagated_clock [all_clocks]
sta::set_crpr_enabled 1
read_spef $::env(TAPPED_SPEF)
report_worst_slack -max

proc worst_at {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# each group as nets by name, or as the nets of registers' outputs
foreach {label kind pattern} {
  "merge output merged_single" nets {u_core/merged_single*}
  "merge ready merged_ready" nets {u_core/merged_ready}
  "packet address" pins {u_core/u_config_regs/packet_address*/Q}
  "packet state" pins {u_core/u_config_regs/packet_state*/Q}
  "window_open D" pins {u_core/u_window_former/window_open*/D}
} {
  if {$kind eq "nets"} {
    set nets [get_nets -quiet $pattern]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
  }
  if {![llength $nets]} {
    puts "TAPPED FAIL: no net matches $pattern"
    exit 1
  }
  set pins {}
  foreach net $nets {
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  puts [format "TAPPED %s: %d nets, %d loads, worst setup slack %.3f ns" $label [llength $nets] [llength $pins] [worst_at $pins]]
}
set pins [get_pins -quiet {u_core/u_config_regs/response_data*/D}]
if {[llength $pins] != 32} {
  puts "TAPPED FAIL: [llength $pins] response-data D pins, not 32"
  exit 1
}
puts [format "TAPPED response-data D pins: 32 pins, worst setup slack %.3f ns" [worst_at $pins]]
