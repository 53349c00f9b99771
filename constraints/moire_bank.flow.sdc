# =============================================================================
# moire_bank.flow.sdc : data bank partition, constraints for implementation
# =============================================================================

source constraints/moire_bank.func.sdc

# The scan enable is left free, so that repair sees the shift paths too.
unset_case_analysis [get_ports scan_en]

# Shift gives every input a minimum of 0, so hold is repaired against it.
set_input_delay {*}$core_outside -min 0 [get_ports {lk_* fill_* wt_ready rst_n}]
