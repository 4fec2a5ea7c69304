source constraints/func.sdc

# a clk_sys pad 4 ns slower than the kit's
set_clock_latency -source 4.0 [get_clocks clk_sys]
