# =============================================================================
# spare_clock_missing.tcl : lookup without its ring_clk spare flops
# =============================================================================

set block [ord::get_db_block]

# Each ring_clk spare flop goes back to the main clock's port net, so that
# the level keeps its spare area but has no spare on ring_clk.
set core_net [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match spare*_ring_clk [$inst getName]]} {
    [$inst findITerm CLK] connect $core_net
    incr moved
  }
}

puts "Moved $moved ring_clk spare flops onto [$core_net getName]"
write_db $env(OUTPUT)
