# Release 1.2: ORDER_ERRORS and the identifier 0x4B435032 by a functional ECO on release 1.1's
# routed database (specification, section Release 1.2). The same locked limits as release 1.1;
# the RTL, bench and model are the patched copies that make eco-sources writes (eco/eco.mk), the
# synthesized netlist is the patched RTL through release 1.1's synthesis, and the layout is the
# ECO's. Everything else is release 1.1's configuration.
include = "signoff/kokum_cp.limits.toml"
name = "kokum_cp-eco1"
design = "build/eco1/design.json"

# a flat 77,000-instance chip on a 2.8 mm die takes longer than the tools' default time-outs allow
patience = 3

# the ECO's final database; release 1.1's is its start
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/kokum_cp/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kokum_cp/eco1/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/kokum_cp/eco1/6_final.gds"

# The ECO starts from release 1.1's final database and keeps its ports, pad pins, outline and
# placement: no cell of release 1.1 moves or goes, the resized drivers of tapped nets included.
# Fillers and antenna diodes are physical cells, which the check does not compare, so the ECO
# takes them out where new cells go and lays them again.
[frozen]
start = "build/flow/results/ihp-sg13g2/kokum_cp/base/6_final.odb"
keep = ["ports", "pins", "outline", "placement"]

# the kit's corners, with the pad cells' Liberty at the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's extra rules run on one core for about two and a half hours on this die
# (run r007), so they are left out as at a release
[decks]
extra_rules = false

# the kit's functional behaviour, with a read-data fault that the MBIST fault run selects
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "build/eco1/src/tb/macros/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "build/eco1/src/tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.macro_pin]]
name = ["pad_pair_data*/pad", "pad_pair_valid/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of about 2.1 pF, while their delay tables reach 15 pF"

# crossings between clk_core and clk_sys
[[crossing]]
scheme = "synchroniser"
from = ["*fifo*write_gray*", "*fifo*read_gray*", "*u_rx_fifo*write_binary[3]*", "*u_rx_fifo*read_binary[3]*", "*u_pair_fifo*write_binary[4]*", "*u_pair_fifo*read_binary[4]*", "*fifo*side_up*"]
reason = "Gray pointers and side-ready flags of the asynchronous fifos, each through a two-flop synchronizer of the other clock. The top bit of a Gray pointer equals the top bit of its binary count, and synthesis keeps the two as one register under the count's name, so that bit alone of each count is listed (bit 3 of the receive fifos' counts, bit 4 of the pair fifo's)."

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_regs*flush_request_register*", "*u_config_regs*flush_sys_reset*", "*u_sys_reset_control*ack_out*", "*u_receiver*drop_state*", "*u_config_regs*mbist_select_register*"]
reason = "soft reset handshake (the flush request, the sys reset select and the acknowledge), dropped-single toggles and the MBIST select, each a level or a toggle that stays until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["*u_rx_fifo*storage*", "*u_pair_fifo*storage*"]
reason = "fifo words, read only at an address that the synchronized write pointer has passed"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through one reset synchronizer per clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every register's reset between shift and capture"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "the scan flops and chains are inserted and stitched in the flow after synthesis, and scan_en reaches them only then"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lock-up latches where a scan chain passes from one clock to the other hold the data for half a cycle"

# the virus load, measured over its steady interval after the configuration traffic
[power]
mode = "func"
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

# the change's own targets, on the command's figures (design review, E5): no start cell moves,
# and the ECO adds at most twice the cells that synthesis gives the patch
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 720
