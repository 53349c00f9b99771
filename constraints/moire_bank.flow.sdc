# =============================================================================
# moire_bank.flow.sdc : data bank partition, constraints for implementation
# =============================================================================

source constraints/moire_bank.func.sdc

# The scan enable is left free, so that repair sees the shift paths too.
unset_case_analysis [get_ports scan_en]

# Shift gives every input a minimum of 0, so hold is repaired against it on
# the lookup-side inputs and the fill and write-through controls. The 256
# fill_data inputs keep their functional minimum of 40 ps: repaired against 0,
# their hold buffers behind the 660 ps maximum took global route's setup to
# -115.0 ps at SS, against -37.7 ps with them left out (bank routing record,
# run 13), and their shift hold at the bank is left as a miss.
set_input_delay {*}$core_outside -min 0 [get_ports {lk_* fill_valid fill_slot* wt_ready rst_n}]
