# =============================================================================
# eco.tcl : timing and slew repair on the routed database
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/corners.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Routed parasitics
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_eco_before.spef
}
report_corner_slack routed

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell's place and master before the repair, so that the nets of new,
# moved and resized cells lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental -allow_congestion

repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 20 -verbose
detailed_placement -max_displacement {20 40}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

detailed_route \
  -output_drc           $reports/7_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      10 \
  -verbose              1

set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_file [open $reports/7_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "Detailed route violations after the ECO: $violations"
check_antennas -report_file $reports/7_eco_antennas.rpt

write_db $build/7_eco.odb
