# =============================================================================
# pdn.tcl : power grid of a partition, M1 to M6
# =============================================================================

source flow/scripts/load.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

# The M6 straps are the supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width, which M5 straps
# take up and hand to the M6 straps above.
set payload_macros [lsearch -all -inline $env(MACROS) fakeregfile_32x46]
set other_macros   [lsearch -all -inline -not $env(MACROS) fakeregfile_32x46]

define_pdn_grid -name macros -macro -cells $other_macros -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A replay payload macro is 6 um wide, so the 5.4 um pitch gave it one M5
# strap of each net, and the 1.5 mW of each macro dropped 20 mV on it (lookup
# run 9). These macros get a strap of each net every 1.08 um instead.
if {[llength $payload_macros]} {
  define_pdn_grid -name payload -macro -cells $payload_macros -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

  add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.5

  add_pdn_connect -grid payload -layers {M4 M5}
  add_pdn_connect -grid payload -layers {M5 M6}
}

pdngen

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
