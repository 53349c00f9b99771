# =============================================================================
# route.tcl : detailed routing, fill and antennas
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/corners.tcl
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Slack at global route
# -----------------------------------------------------------------------------

# Detailed routing takes most of the run, so it starts only from a global
# route close to timing. Setup at global route reads 20 to 45 ps worse than
# after detailed routing, so the floor is 75 ps unless the level sets its own.
estimate_parasitics -global_routing
report_corner_slack groute

set setup_floor [expr {[info exists env(SETUP_FLOOR)] ? $env(SETUP_FLOOR) : -75.0}]
set setup_slack [sta::worst_slack -scene SS -max]
if {$setup_slack < $setup_floor} {
  error [format "Setup slack %.1f ps at global route is below %.1f ps, detailed routing not started" \
           $setup_slack $setup_floor]
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so that the router sees the decap
# cells' metal. Each threshold flavour takes fill of its own implant.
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

# The router's late iterations retry the last few markers in tiles of their
# own. On the lookup, iterations 6 to 9 took about 3 minutes each and left the
# same 49 markers in two pin clusters at the south end, so it stops after 10
# unless the level sets its own count. Markers left stand in the report and
# fail the routing check.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 10}]

detailed_route \
  -output_drc           $reports/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      $route_iterations \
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
