# setup repair before legalization
# The stock flow sizes for timing only once the clock tree is built. The
# placed netlist is repaired here with ideal clocks, so that the tree is
# built on cells sized for the clock. Hold waits for the tree.
repair_timing -setup -setup_margin 0.0 -match_cell_footprint -verbose
