# =============================================================================
# cts.tcl : top-level clock trees and repair at both corners
# =============================================================================

source flow/top/corners.tcl

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree runs in the strips and channels on M4 to M7, where M5 has the
# resistance closest to the mean.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The tree builder balanced the partitions' clock pins against their views'
# insertion delays by pushing the top's registers past 1.1 ns at SS, with the
# lookup's registers 870 ps later still (top run 16). The partitions' pins are
# therefore taken off the core clock net while the top's tree is built, and
# fed afterwards by buffer chains of their own from the clock port, each
# sized so that the partition's registers meet the top's mean arrival.
set clock_buffer BUFx16f_ASAP7_75t_L
set port_net     [[$block findBTerm clk] getNet]

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

repair_clock_inverters

clock_tree_synthesis \
  -buf_list                     $clock_buffer \
  -root_buf                     $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr                    none \
  -no_insertion_delay \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Partition clock chains
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set db           [ord::get_db]
set chain_master [$db findMaster BUFx4f_ASAP7_75t_L]
set chain_count  0

# Mean of the earliest and latest register clock arrival inside a partition,
# at SS, from its view.
proc insertion {partition} {
  set file [open $::env(PARTITIONS_DIR)/$partition/$::env(VIEWS)/${partition}_SS.lib]
  set text [read $file]
  close $file
  set pin [string range $text [string first {pin("clk")} $text] end]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $pin -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $pin -> late
  expr {($early + $late) / 2.0}
}

# Clock arrival at SS in ps.
proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin   [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  expr {[dict get $times core_clk SS] * 1e12}
}

# A chain buffer in front of one input pin.
proc buffer_before {iterm x y} {
  set buffer [odb::dbInst_create $::block $::chain_master "clock_chain_$::chain_count"]
  set output [odb::dbNet_create $::block "clock_chain_net_$::chain_count"]
  $output setSigType CLOCK
  incr ::chain_count
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Each chain runs from the port along the south strip to the foot of its
# partition's side channel and up the channel, a buffer at most every 40 um.
set port_box   [[$block findBTerm clk] getBBox]
set port_x     [ord::dbu_to_microns [$port_box xMin]]
set strip_y    6.0
set lookup_box [[$block findInst u_lookup] getBBox]
set channel_x(west) [expr {[ord::dbu_to_microns [$lookup_box xMin]] - 4.3}]
set channel_x(east) [expr {[ord::dbu_to_microns [$lookup_box xMax]] + 4.3}]

# The top's tree hangs from one root buffer, so that its delay can grow.
set root_loads {}
foreach iterm [$port_net getITerms] {
  lappend root_loads $iterm
}
set root_buffer [odb::dbInst_create $block $chain_master clock_root]
set root_net    [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [ord::microns_to_dbu [expr {$port_x + 2.0}]] [ord::microns_to_dbu [expr {$strip_y + 3.0}]]
$root_buffer setPlacementStatus PLACED
set root_head [$root_buffer findITerm A]

set branch {}
foreach iterm $partition_pins {
  set inst   [$iterm getInst]
  set pin_x  [ord::dbu_to_microns [[$iterm getBBox] xMin]]
  set pin_y  [ord::dbu_to_microns [[$iterm getBBox] yMin]]
  set side   [expr {$pin_x < [ord::dbu_to_microns [$lookup_box xMax]] ? "west" : "east"}]
  set foot_x [expr {[$inst getName] eq "u_lookup" ? $pin_x : $channel_x($side)}]
  set across [expr {abs($foot_x - $port_x)}]
  set length [expr {$across + abs($pin_y - $strip_y)}]
  set count  [expr {max(1, int(ceil($length / 40.0)))}]
  $iterm connect $port_net
  set head $iterm
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * ($count - $k) / double($count)}]
    if {$along <= $across} {
      set x [expr {$port_x + ($foot_x > $port_x ? $along : -$along)}]
      set y $strip_y
    } else {
      set x $foot_x
      set y [expr {$strip_y + $along - $across}]
    }
    set head [buffer_before $head $x $y]
  }
  dict set branch [$inst getName] [list $iterm $head [insertion [[$inst getMaster] getName]]]
}

# The top's tree is delayed at its root until no partition's registers are
# later than the top's mean, and each chain is then padded at its head until
# its partition's registers are within 10 ps of that mean.
estimate_parasitics -placement

proc partition_late {} {
  set late -1e9
  dict for {name entry} $::branch {
    lassign $entry iterm head inner
    set late [expr {max($late, [arrival $iterm] + $inner)}]
  }
  return $late
}

# A chain buffer is about 20 ps at SS, so each round adds what the gap asks.
set root_count 0
for {set round 0} {$round < 6} {incr round} {
  set gap [expr {[partition_late] - 10.0 - [mean_clock_arrival core_clk SS]}]
  if {$gap <= 0} {
    break
  }
  for {set k 0} {$k < int(ceil($gap / 20.0))} {incr k} {
    set root_head [buffer_before $root_head [expr {$port_x + 2.0}] [expr {$strip_y + 3.0}]]
    incr root_count
  }
  estimate_parasitics -placement
}
set target [mean_clock_arrival core_clk SS]
puts [format "Root delay: %d buffers, top registers at %.1f ps" $root_count $target]

dict for {name entry} $branch {
  lassign $entry iterm head inner
  set padding 0
  for {set round 0} {$round < 6} {incr round} {
    set gap [expr {$target - 10.0 - [arrival $iterm] - $inner}]
    if {$gap <= 0} {
      break
    }
    for {set k 0} {$k < max(1, int(floor($gap / 20.0)))} {incr k} {
      set head [buffer_before $head [expr {$port_x + 2.0}] [expr {$strip_y - 1.5}]]
      incr padding
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %d padding buffers, registers at %.1f ps against %.1f ps" \
          $name $padding [expr {[arrival $iterm] + $inner}] $target]
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

read_sdc $env(SDC)
set_propagated_clock [all_clocks]

detailed_placement -max_displacement {40 40}
estimate_parasitics -placement

report_corner_slack tree
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/6_cts_tree_hold.rpt
write_db $build/6_cts_tree.odb

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is not repaired on this tree. Its gated registers arrive up to 180 ps
# after the mean at FF, which the input budgets count from, and repair of
# -227 ns of hold would fill the strips with buffers (top run 17). The tree
# is to be rebuilt first.
repair_timing -setup -repair_tns 100 -verbose

detailed_placement -max_displacement {40 40}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/6_cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corner_slack cts

foreach corner $corners {
  report_clock_skew -setup -scenes $corner >  $reports/6_cts_clock_$corner.rpt
  report_clock_latency     -scenes $corner >> $reports/6_cts_clock_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_design_area
