# clock tree
# CTS_ARGS replaces the flow's own flags, so cluster size and buffer distance
# are repeated; cts_prepare.tcl appends the nets to build. Leaf buffers may
# be small, because a cluster never holds more than eight registers.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 50 -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export MEMORY_CLOCK_ADVANCE = 0.7
# Clock pins may see at most 150 ps at the typical corner. The tree is
# repaired at the slow corner, where no slew is smaller, to 120 ps, which
# leaves 30 ps for the routed wires.
export CLOCK_SLEW_TARGET = 0.12

# timing repair
# Repair waits for the tree (cts_finish.tcl), because port budgets and the
# input hold follow its latency. The flow has dropped SDC_FILE by then, so
# the constraints are passed again as TIMING_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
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

# finishing
# Metal fill follows the platform's rules, and the seal ring is added when
# the layout is streamed (signoff.mk).
export USE_FILL = 1
