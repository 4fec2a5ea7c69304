# clk_core
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_sys
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.5 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# memory test at speed, with the engine driving the SRAM test ports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The MBIST select is a configuration register bit, so it is held at its flop's output.
set_case_analysis 1 [get_pins -hierarchical {*u_config_regs*mbist_select_register*/Q}]
# Each macro row's copy of it, one register stage later, holds the same value.
set_case_analysis 1 [get_pins -hierarchical {*u_mbist_stage*row_enable*/Q}]

# pad drivers and board load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# singles ports
set singles [get_ports {rx0_data[*] rx0_valid rx1_data[*] rx1_valid}]
set_input_delay -clock clk_sys -max 10.0 $singles
set_input_delay -clock clk_sys -min 2.0 $singles

# pair port
set_input_delay -clock clk_sys -max 9.0 [get_ports pair_stall]
set_input_delay -clock clk_sys -min 0.0 [get_ports pair_stall]
set_output_delay -clock clk_sys -max 8.0 [get_ports {pair_data[*] pair_valid}]
set_output_delay -clock clk_sys -min 0.0 [get_ports {pair_data[*] pair_valid}]

# The first stage of each synchronizer samples a signal of the other clock, so its input is
# bounded to one core period from the launching register and has no hold check.
set first_stages [get_pins -hierarchical {*stage1*/D}]
set_max_delay 7.142 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# A fifo word stays unchanged from its write until well after its Gray pointer has been
# synchronized, so the read path from storage is bounded like a synchronizer input.
set rx_words [get_cells -hierarchical {*u_rx_fifo*storage*}]
set pair_words [get_cells -hierarchical {*u_pair_fifo*storage*}]
set_max_delay 7.142 -ignore_clock_latency -from $rx_words -to [get_clocks clk_core]
set_max_delay 7.142 -ignore_clock_latency -from $pair_words -to [get_clocks clk_sys]
set_false_path -hold -from $rx_words -to [get_clocks clk_core]
set_false_path -hold -from $pair_words -to [get_clocks clk_sys]

# rst_n is asserted asynchronously and released through one reset synchronizer per clock,
# so it is bounded to one core period and has no removal check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The kit's scan flops time their scan input whatever scan_en is, so the one step of each chain
# from its clk_sys lock-up latch into a clk_core flop is a crossing in this mode as well, bounded
# like the others. The latches exist once the chains are stitched.
set scan_lockups [get_pins -quiet {scan_lockup_*/Q}]
if {[llength $scan_lockups]} {
  set_max_delay 7.142 -ignore_clock_latency -through $scan_lockups -to [get_clocks clk_core]
  set_false_path -hold -through $scan_lockups -to [get_clocks clk_core]
}
