# filler cells
# They are placed before detailed routing, so that the router sees them, and
# hold no decap, whose Metal1 breaks M1.b beside some wires.
filler_placement $::env(FILL_CELLS)
check_placement

# Repair buffers of the tree and global route, and the fillers, reach the
# supplies only through this.
global_connect
