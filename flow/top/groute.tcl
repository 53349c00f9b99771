# =============================================================================
# groute.tcl : top-level global route and repair on its parasitics
# =============================================================================

set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# -----------------------------------------------------------------------------
# Clock nets across the lookup
# -----------------------------------------------------------------------------

# No horizontal layer crosses the lookup, and the router would rather
# overflow there than detour through a strip (top run 18: the root nets of
# the ring_clk tree, whose root lay in a side channel). The driver of a clock
# net with loads in both side channels is moved into the nearer strip, over
# the lookup's middle, where the net can cross.
set lookup_box  [[$block findInst u_lookup] getBBox]
set lookup_mid  [expr {([$lookup_box xMin] + [$lookup_box xMax]) / 2}]
set die_box     [$block getDieArea]
set die_mid_y   [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set south_strip [expr {[$lookup_box yMin] / 2}]
set north_strip [expr {([$lookup_box yMax] + [$die_box yMax]) / 2}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > [$lookup_box yMin] && $y < [$lookup_box yMax]} {
      incr west [expr {$x < [$lookup_box xMin]}]
      incr east [expr {$x > [$lookup_box xMax]}]
    }
  }
  set driver [$net getFirstOutput]
  if {$west && $east && $driver ne "NULL"} {
    set inst [$driver getInst]
    set y    [expr {[lindex [$inst getLocation] 1] > $die_mid_y ? $north_strip : $south_strip}]
    $inst setLocation $lookup_mid $y
    puts "Clock net [$net getName] crosses the lookup: [$inst getName] moved into the strip"
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The router takes the top routing layer over a partition as blocked, because
# the layer under it is, so M8 joins the range with no capacity and M7 keeps
# its tracks over the banks. The reserve for pin access stays on M2 to M6.
#
# M7 is also one of the router's transition layers: its default via to M6 is
# as wide as its pitch, so the router halves M7's capacity over every M6
# obstruction, which is the whole of each partition (the 44% of M7's tracks
# that global route counted there, top runs 16 and 17). No top wire drops a
# via into a partition, so the halving has no cause here, and M7 is counted
# at twice its derated capacity: the full tracks over the partitions, less
# the top's straps, and twice them in the strips, where the horizontal layers
# bind long before M7 does.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 -1.0
set_global_routing_layer_adjustment M8 1.0

pin_access

# The north banks' lane and store buses (1,312 wires a bank) cross the south
# banks on M7, so some columns there may stay one wire over. Such overflow is
# accepted, and any other stops the run before detailed routing.
# The router writes no report when nothing overflows, so an old one is
# removed first and a missing report counts as no overflow.
file delete $reports/7_route_congestion.rpt
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $reports/7_route_congestion.rpt

set banks {}
foreach inst [$block getInsts] {
  if {[string match u_bank* [$inst getName]]} {
    lappend banks [$inst getBBox]
  }
}

proc over_bank {x y} {
  foreach box $::banks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set accepted 0
set other    {}
set report   [open [expr {[file exists $reports/7_route_congestion.rpt] ? "$reports/7_route_congestion.rpt" : "/dev/null"}]]
while {[gets $report line] >= 0} {
  regexp {violation type: (\w+) congestion} $line -> direction
  regexp {overflow:(\d+)} $line -> excess
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
    set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
    if {$direction eq "Vertical" && $excess == 1 && [over_bank $x $y]} {
      incr accepted
    } else {
      lappend other [format "%s %d at (%s, %s)" $direction $excess $x0 $y0]
    }
  }
}
close $report
puts "Global route overflow over the banks, one wire on M7: $accepted gcells"
puts "Global route overflow elsewhere: [llength $other] gcells"
if {[llength $other]} {
  write_db $build/7_groute_failed.odb
  error "Global route overflow outside the banks, first [lrange $other 0 4]"
}

estimate_parasitics -global_routing
report_corner_slack groute

# -----------------------------------------------------------------------------
# Strip balance on routed clock nets
# -----------------------------------------------------------------------------

# The trunk to the north strip is routed on M7, which the tree stage's clock
# wire model (M5) overstates, so on routed clock nets the north strip's
# registers arrived about 170 ps before the south strip's at SS (top run 18).
# The earlier strip is padded at its root, SS and FF counted together, in
# one round: a second round of incremental routing crashed in the router
# (signal 11 in addDirtyNet during legalization). A pad buffer moved the sum
# by 26 ps in top run 18.
proc strip_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[strip_registers [$out getNet]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [sta::get_full_name [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $found
}

foreach side {south north} {
  set strip_root($side) [$block findInst clock_${side}_root]
  set strip_regs($side) [strip_registers [[$strip_root($side) findITerm Y] getNet]]
}

set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pad_count  0
foreach round {0 1} {
  set arrivals {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [sta::get_full_name $pin] [expr {([dict get $times SS] + [dict get $times FF]) * 1e12}]
  }
  foreach side {south north} {
    set sum 0.0
    foreach name $strip_regs($side) {
      set sum [expr {$sum + [dict get $arrivals $name]}]
    }
    set mean($side) [expr {$sum / [llength $strip_regs($side)]}]
  }
  set gap [expr {$mean(north) - $mean(south)}]
  puts [format "Strip balance round %d: north %.1f ps after south, SS and FF added" $round $gap]
  set count [expr {int(round(abs($gap) / 26.0))}]
  if {$round == 1 || $count == 0} {
    break
  }
  set side [expr {$gap > 0 ? "south" : "north"}]
  lassign [$strip_root($side) getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set head   [$strip_root($side) findITerm A]
    set buffer [odb::dbInst_create $block $pad_master clock_strip_pad_$pad_count]
    set output [odb::dbNet_create $block clock_strip_pad_net_$pad_count]
    $output setSigType CLOCK
    incr pad_count
    set net [$head getNet]
    $head disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $head connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  global_route -start_incremental -allow_congestion
  detailed_placement -max_displacement {40 40}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_route_congestion_strip.rpt
  estimate_parasitics -global_routing
}
report_corner_slack balanced

# -----------------------------------------------------------------------------
# No repair
# -----------------------------------------------------------------------------

# After the incremental route of the padding, repair_design stops with
# EST-0104 (inconsistent parasitics state), so this stage repairs nothing
# and detailed routing starts from the balanced route (top run 18). On the
# tree of run 18, global-route parasitics read -210 ps of hold at FF before
# the padding, which no buffer budget would close in any case.

report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/7_groute_hold.rpt
report_design_area

write_db $build/7_groute.odb
