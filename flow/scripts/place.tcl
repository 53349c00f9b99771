# =============================================================================
# place.tcl : global placement, spares, scan chains and legal placement
# =============================================================================

source flow/scripts/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M6 -clock M2-M6

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set density 0.60

global_placement -skip_io -density $density

set pin_spacing {}
source flow/$level/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5} {*}$pin_spacing

global_placement -timing_driven -routability_driven -density $density

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source flow/scripts/spares.tcl

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/scripts/stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers and repair
# -----------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/5_place.odb
