# setup repair before legalization
# The stock flow sizes for timing only once the clock tree is built. The
# placed netlist is repaired here with ideal clocks, so that the tree is
# built on cells sized for the clock. Hold waits for the tree.
# The 0.1 ns margin and the repair of every violating endpoint leave room
# for the clock skew and routing that follow. Against the extraction of the
# routed chip the placement estimate of a near-critical endpoint is 0.03 ns
# optimistic at the median, and the far larger errors come from detours
# around the macros, which only the global route sees (backend.mk).
# The lock-up latches exist only once the chains are stitched, so the
# constraints are read again for their crossing bound.
source $::env(TIMING_SDC)

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
