# clock tree
# CTS_ARGS replaces the flow's own flags, so cluster size and buffer distance
# are repeated; cts_prepare.tcl appends the nets to build. Leaf buffers are
# named, because the tree builder otherwise takes the root buffer for them
# too: every one of run r016's 2,496 tree buffers was an sg13g2_buf_16, 9.3%
# of the standard-cell area. A cluster holds at most eight registers within
# 50 um, which an sg13g2_buf_4 drives well inside the clock slew target.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 50 -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export MEMORY_CLOCK_ADVANCE = 0.7
# Clock pins may see at most 150 ps at the typical corner. The tree is
# repaired at the slow corner, where no slew is smaller, to 120 ps, which
# leaves 30 ps for the routed wires.
export CLOCK_SLEW_TARGET = 0.12
# A clk_sys register on a chain of slew buffers that arrives more than this
# after the median clk_sys flop has its chain fed higher in the tree
# (cts_finish.tcl). On run r010's tree the step moved port 0's
# rx_data_sampled[0] up two levels, from 2.920 to 2.75 ns or less on the
# placement estimate, against a median of 2.563 ns; the skew limit is 0.6 ns.
export CLK_SYS_LATE_LIMIT = 0.2

# timing repair
# Repair waits for the tree (cts_finish.tcl), because port budgets and the
# input hold follow its latency. The flow has dropped SDC_FILE by then, so
# the constraints are passed again as TIMING_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)

# After the tree, setup is repaired 0.1 ns and hold 0.08 ns inside the
# limits. Both are timed on the placement estimate, which cannot see the
# detours around the macros. Against the extraction of run r007 a third of
# the near-critical endpoints read 0.2 ns or more optimistic at setup, which
# is left to the global route, and one endpoint in a hundred reads 0.05 ns
# optimistic at hold. The global route keeps the same hold margin.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.08
export SKIP_REPORT_METRICS = 1

# routing
# Layers and their adjustments come from the floorplan's fastroute.tcl.
# The flow's own antenna repair after global routing has no margin, so
# route_antennas.tcl takes its place.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Repair after global routing works to wider margins, which route_prepare.tcl
# sets for the stage. Against the extraction of run r007, one near-critical
# endpoint in ten reads 0.23 ns or more optimistic at setup on the
# global-route estimate, and one net in twenty longer than 100 um has 20%
# less capacitance. What is left is for the ECO on the routed database.
export GRT_SETUP_SLACK_MARGIN = 0.2
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 20

# finishing
# Metal fill follows the platform's rules, and the seal ring is added when
# the layout is streamed (signoff.mk).
export USE_FILL = 1
