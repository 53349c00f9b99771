# =============================================================================
# floorplan.tcl : outline, macros, pins and taps of one level
# =============================================================================

source flow/scripts/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

# Synthesis leaves its own buffers in, which placement-driven repair redoes.
# The buffer cells that the RTL places on the B0 hook nets stay.
foreach inst [$block getInsts] {
  if {[string match *.u_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
remove_buffers

# -----------------------------------------------------------------------------
# Outlines of both partitions
# -----------------------------------------------------------------------------

source flow/scripts/outline.tcl

# Rows are cut 2 um around every macro, which keeps standard cells out of the halo.
set macro_halo 2.0

# -----------------------------------------------------------------------------
# Level floorplan
# -----------------------------------------------------------------------------

source flow/$level/floorplan.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M2-M6

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins are placed on their sides here, and again against the cells after the
# first global placement.
set pin_spacing {}
source flow/$level/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5} {*}$pin_spacing

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" \
        [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
        [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
report_design_area

write_db $build/2_floorplan.odb
