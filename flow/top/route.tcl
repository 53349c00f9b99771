# =============================================================================
# route.tcl : top-level detailed routing, fill and antennas
# =============================================================================

set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# The global route's layer range, which its parasitics are read with; the
# detailed router stops at M7 below.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# -----------------------------------------------------------------------------
# Slack at global route
# -----------------------------------------------------------------------------

# Setup at global route reads 20 to 45 ps worse than after detailed routing,
# so detailed routing starts only above -75 ps.
# A database saved after an incremental route keeps its guides, which the
# detailed router reads, but the estimator finds no global route in it
# (EST-0005, top run 18). Placement parasitics misjudge the routed clock
# trunk by about 170 ps, so the floor is then left to the global-route
# stage's own report, and this stage says so.
set setup_floor [expr {[info exists env(SETUP_FLOOR)] ? $env(SETUP_FLOOR) : -75.0}]
if {[catch {estimate_parasitics -global_routing}]} {
  puts "No global route to estimate from: the setup floor is not checked here"
} else {
  report_corner_slack groute
  set setup_slack [sta::worst_slack -scene SS -max]
  if {$setup_slack < $setup_floor} {
    error [format "Setup slack %.1f ps at global route is below %.1f ps, detailed routing not started" \
             $setup_slack $setup_floor]
  }
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# M8 stays empty, as in the global route, because the top routes to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc           $reports/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      30 \
  -verbose              1

set drc_file [open $reports/7_route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "Detailed route violations: $violations"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

check_antennas -report_file $reports/7_route_antennas.rpt

report_design_area
write_db $build/7_route.odb
