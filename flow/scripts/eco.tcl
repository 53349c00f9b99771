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
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0

# -----------------------------------------------------------------------------
# Routed parasitics
# -----------------------------------------------------------------------------

# Extraction rewrites the wires of every net, after which the detailed
# router finds markers all over the block, so the parasitics come from the
# final stage's extraction of this database in a session of its own.
foreach corner $corners {
  read_spef -corner $corner $env(SPEF)
}
report_corner_slack routed

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Place, orientation, footprint and nets of a cell. The footprint is the
# master's size and pin boxes, so that a threshold swap keeps the wires.
proc cell_state {inst} {
  set master [$inst getMaster]
  set footprint [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend footprint [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [$inst getLocation] [$inst getOrient] $footprint $nets
}

remove_fillers

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The unchanged nets' routes are loaded from their guides. The repair
# estimates the nets it changes from their placement, and every other net
# keeps its extracted parasitics.
global_route -start_incremental
est::set_parasitics_src placement

repair_design

# Once every net has wires, repair_timing switches to routed parasitics and
# builds trees from the loaded routes, some of which miss a pin (RSZ-0074).
# Its routed check is therefore answered no during the repair.
rename design_is_routed design_is_routed_in_db
proc design_is_routed {args} {
  return 0
}

# Setup is repaired by sizing only, because a buffer, a removed buffer or a
# pin swap routes whole nets again. On the lookup a rebuffered 157 um input
# net and a swapped 105 um net came back 26 ps and 10 ps slower than the
# repair had estimated.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -setup_margin 20 -verbose
report_corner_slack repaired

rename design_is_routed {}
rename design_is_routed_in_db design_is_routed

# -----------------------------------------------------------------------------
# New and resized cells
# -----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move and
# the routed neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# Nets of new, moved and resized cells, and nets that a cell gained or lost
set changed {}
foreach inst [$block getInsts] {
  set state [cell_state $inst]
  set old   {}
  if {[dict exists $before [$inst getName]]} {
    set old [dict get $before [$inst getName]]
  }
  if {$old eq $state} {
    continue
  }
  set moved [expr {[lrange $old 0 2] ne [lrange $state 0 2]}]
  foreach new_name [lindex $state 3] old_name [lindex $old 3] {
    if {$moved || $new_name ne $old_name} {
      dict set changed $new_name 1
      dict set changed $old_name 1
    }
  }
}
dict unset changed ""

set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Nets changed: [dict size $changed], wires removed from $unrouted"

global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# The detailed router routes only nets that have guides.
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets without wires have no global route"
}

# A new router session can stop with DRT-1231 (a pin without access point)
# on a net that the ECO left alone, and a second route in the same session
# keeps the stopped route's markers. The pins at which an earlier session
# stopped are listed, and their nets lose their wires and keep their guides.
# On the lookup this is the scan enable of s1_request[65], even on the
# unchanged routed database.
set access_file $reports/7_eco_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach line [split [string trim [read $file]] "\n"] {
    regexp {^(.*)/([^/]+)$} $line -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Net [$net getName] of $inst_name/$pin_name routed again"
  }
  close $file
}

# -----------------------------------------------------------------------------
# Fill and detailed route
# -----------------------------------------------------------------------------

# Fill goes in ahead of the router, as in the routing stage, so that it sees
# the decap cells' metal.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Pin without access point listed for the next session
utl::teeStringBegin
set failed [catch {detailed_route \
                     -output_drc           $reports/7_eco_drc.rpt \
                     -drc_report_iter_step 5 \
                     -droute_end_iter      10 \
                     -verbose              1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $router_log -> pin]} {
    set file [open $access_file a]
    puts $file $pin
    close $file
  }
  error $message
}

# Markers and antennas
set drc_file [open $reports/7_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "Detailed route violations after the ECO: $violations"

check_antennas -report_file $reports/7_eco_antennas.rpt

report_design_area
write_db $build/7_eco.odb
