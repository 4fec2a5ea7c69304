# The flow repairs one set of constraints for every mode, so it takes the
# functional ones and lets scan_en, test_mode and the MBIST select switch.
# Repair then also sees the shift paths (for hold), the reset bypass and
# the forced clock gates of capture, and the MBIST paths, while each
# sign-off mode holds these inputs by case analysis. The flow reads a copy
# of this file from its results folder, so func.sdc is found by its path
# in the flow's settings.
source $::env(FUNC_SDC)

# case analysis of the test inputs undone
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins -hierarchical {*u_config_regs*mbist_select_register*/Q}]
unset_case_analysis [get_pins -hierarchical {*u_mbist_stage*row_enable*/Q}]

# test inputs
# The tester switches scan_en and test_mode only while both clocks are
# stopped, so they are bounded like rst_n, to one core period from the pad,
# with a late arrival only, which sizes their trees. A hold check would
# only pad the trees with delay.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -max 0.0 $test_inputs
set_max_delay 7.142 -ignore_clock_latency -from $test_inputs

# scan outputs
# With test_mode free, the last flop of each chain (clk_core) reaches its
# pair_data pin through the scan mux, against the pin's clk_sys output
# delay. Shift and capture time that path on clk_core at 20 MHz, so the
# flow leaves it out and repairs the functional path through the mux.
set scan_outputs [get_ports {pair_data[0] pair_data[1] pair_data[2] pair_data[3] pair_data[4] pair_data[5] pair_data[6] pair_data[7]}]
set_false_path -from [get_clocks clk_core] -to $scan_outputs

# The select of the scan muxes is static in every mode, so its bound above
# stops at the registers. It is cut at the mux select, because the path
# otherwise ends at the bond pads beyond the ports.
set_false_path -from [get_ports test_mode] -through [get_pins {u_scan_mux*/S}]

# long wires
# The placed netlist is repaired to a 1 ns transition, well inside the
# kit's 2.5 ns, so that long nets between units get buffers before the
# setup repair sizes the gates that drive them.
set_max_transition 1.0 [current_design]
