# =============================================================================
# pdn.tcl : top-level power grid over the partitions
# =============================================================================

source flow/top/read.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6 in the strips and channels, and M7
# straps across the whole die, which are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# Signoff lays each partition's current on its M6 pins at one column, from
# where it runs along the M6 pins to the nearest M7 strap of its net. At a
# 10.88 um pitch that column lay up to 5.4 um from a VDD strap and read a drop
# of 2.35% (top run 21, 15 mV along the M6 pins and 1 mV in the V6 cuts). At
# half the pitch the M6 share halves, and straps of 0.288 um keep nine cuts a
# crossing, for about 10 mV (1.4%) at the worst column and four more M7
# tracks in every 10.88 um.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.432 -pitch 5.44  -offset 2.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The generated V6 arrays stand 34 nm apart, under the 45 nm that the
# sign-off deck wants, so the cuts are spread to a 80 nm pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.080

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The partitions' M6 straps are their supply pins, and the top's M7 straps
# land on them. The halo is thinner above and below, because the strips'
# outer rows lie within 2.16 um of the partitions, and with the full halo
# their rails got no via and read a static drop of 204% (top run 18).
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {moire_bank moire_lookup} -halo {2.16 1.08 2.16 1.08} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.080

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
