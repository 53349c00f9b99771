# =============================================================================
# chains.tcl : data bank scan chains by clock port
# =============================================================================

set chains {clk {0 1}}

# Nearly every flop sits behind one of 115 clock gates, and chains stitched
# by location alone crossed between their trees at almost every link, which
# took 5,184 hold buffers (bank routing record, run 8). The chains follow
# the gates instead.
set chain_by_gate 1
