# =============================================================================
# moire_lookup.flow.sdc : lookup partition, constraints for implementation
# =============================================================================

source constraints/moire_lookup.func.sdc

# The scan enable is left free, so that repair sees the shift paths too.
unset_case_analysis [get_ports scan_en]

# Shift gives every input a minimum of 0, so hold is repaired against it.
set_input_delay {*}$core_outside -min 0 [get_ports {fill_* miss_ready rst_n}]
