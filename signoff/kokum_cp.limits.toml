kind = "block"
kit = "ihp-sg13g2"

# planned about 30,000 cells; twice that as a ceiling, since synthesis settings alone move the count by half
cells = 60000

[limits]
# 2% per rail at 1.25 times the virus load's power; static drop is linear in load current, so 1.6% at the virus load itself
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# filled die
density = true

[timing]
# crossings and rst_n within one clk_core period
max_delay_ns = 7.142

# functional and mbist clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_sys"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# scan at 20 MHz on both clock pads
[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_sys"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.5]

# singles ports, timed at the clock pad because the concentrators budget their I/O on it
[[timing.port]]
name = "rx*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

# no hold figure is given for stall, so none is assumed
[[timing.port]]
name = "pair_stall"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
against = "pin"

# pair port, 12 ns clock-to-out into 10 pF
[[timing.port]]
name = "pair_data*"
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "pair_valid"
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# clocks, reset and test pins
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift", "capture"]
driver = "sg13g2_buf_4"

# both ports at line rate (33 M singles/s) under the virus load
[[goal]]
figure = "bench_throughput_msps"
min = 33.0

[[goal]]
figure = "bench_lost_singles"
max = 0

# two-single window, close to output buffer
[[goal]]
figure = "bench_two_single_latency_cycles"
max = 12

# square die around a square core: 53% core utilization of the as-built cells and macros
# (1,939,000 um2, run r014) gives a core of 3,985 sites by 506 rows; the seal-ring offset, bond
# pad, pad cell and a 55 um band for the core ring add 375 um a side, rounded to the row grid at
# the core and to the 1 um I/O site at the die: 2,666 um at most
[[goal]]
figure = "die_area_um2"
max = 7108000
