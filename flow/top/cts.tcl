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

# The top's registers lie in the two strips, and a tree over the whole die
# centres on the lookup: its branch points fell inside the partitions and
# were legalized into the side channels, so the west branches ran up to the
# north row and back (top run 16, tree 4: 155 ps between the west and east
# sector registers at SS). Each strip therefore gets a tree of its own, from
# a root buffer in the strip, and the gated registers are trees of their own
# below their gates.
set die_box      [$block getDieArea]
set die_mid_y    [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set port_box     [[$block findBTerm clk] getBBox]
set port_x       [ord::dbu_to_microns [$port_box xMin]]
set bank2_box    [[$block findInst u_bank2] getBBox]
set bank0_box    [[$block findInst u_bank0] getBBox]
set south_root_y [expr {[ord::dbu_to_microns [$bank2_box yMin]] / 2.0}]
set north_root_y [expr {([ord::dbu_to_microns [$bank0_box yMax]] + [ord::dbu_to_microns [$die_box yMax]]) / 2.0}]

proc strip_root {name x y} {
  set master [[ord::get_db] findMaster $::clock_buffer]
  set buffer [odb::dbInst_create $::block $master ${name}_root]
  set net    [odb::dbNet_create $::block ${name}_root_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $::port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
}
set strip_net(south) [strip_root clock_south $port_x $south_root_y]
set strip_net(north) [strip_root clock_north $port_x $north_root_y]
foreach iterm $sinks {
  set box  [[$iterm getInst] getBBox]
  set side [expr {([$box yMin] + [$box yMax]) / 2 < $die_mid_y ? "south" : "north"}]
  $iterm disconnect
  $iterm connect $strip_net($side)
}

set tree_nets [list [$strip_net(south) getName] [$strip_net(north) getName]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]

clock_tree_synthesis \
  -clk_nets                     [join $tree_nets " "] \
  -buf_list                     $clock_buffer \
  -root_buf                     $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr                    none \
  -no_insertion_delay \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Trunk to the strips and gated groups
# -----------------------------------------------------------------------------

# Clock arrival at SS or FF in ps, midway between early and late.
proc corner_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin   [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  expr {[dict get $times core_clk $corner] * 1e12}
}

# Register clock pins below a net, through buffers and gates.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[registers_below [$out getNet]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
array set buffer_count {clock_trunk 0 clock_chain 0}

# A clock buffer in front of one input pin, named after its kind.
proc buffer_ahead {iterm x y master kind} {
  set index  $::buffer_count($kind)
  set buffer [odb::dbInst_create $::block $master "${kind}_$index"]
  set output [odb::dbNet_create $::block "${kind}_net_$index"]
  $output setSigType CLOCK
  incr ::buffer_count($kind)
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc trunk_before {iterm x y {master ""}} {
  buffer_ahead $iterm $x $y [expr {$master eq "" ? $::chain_master : $master}] clock_trunk
}

# The north root is fed up the lookup's east side channel, a strong buffer at
# most every 70 um.
set lookup_box [[$block findInst u_lookup] getBBox]
set trunk_x    [expr {[ord::dbu_to_microns [$lookup_box xMax]] + 4.3}]
set north_head [[$block findInst clock_north_root] findITerm A]
set south_head [[$block findInst clock_south_root] findITerm A]
set across     [expr {abs($trunk_x - $port_x)}]
set length     [expr {$across + $north_root_y - $south_root_y}]
set count      [expr {max(1, int(ceil($length / 70.0)))}]
for {set k 1} {$k <= $count} {incr k} {
  set along [expr {$length * ($count - $k) / double($count)}]
  if {$along <= $across} {
    set x [expr {$port_x + ($trunk_x > $port_x ? $along : -$along)}]
    set y $south_root_y
  } else {
    set x $trunk_x
    set y [expr {$south_root_y + $along - $across}]
  }
  set north_head [trunk_before $north_head $x $y $trunk_master]
}
estimate_parasitics -placement

# Free registers of each strip: those below the strip's root net with no
# gate on the way.
proc free_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[free_registers [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      continue
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
set free(south) [free_registers $strip_net(south)]
set free(north) [free_registers $strip_net(north)]

# The gated groups arrive after the free registers by the gate and a tree of
# their own, and moving gates up the tree loaded its root nets with wire
# across the strip (top run 17). Every group is therefore delayed instead,
# until it meets the latest one: a gate by buffers ahead of its clock pin,
# and the free registers of a leaf by a buffer of their own with buffers
# ahead of it. Both corners count, since hold at FF is what the spread costs.
set split_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set split_count  0
proc split_leaf {net pins x y} {
  set buffer [odb::dbInst_create $::block $::split_master "clock_split_$::split_count"]
  set output [odb::dbNet_create $::block "clock_split_net_$::split_count"]
  $output setSigType CLOCK
  incr ::split_count
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Every register's clock arrival in one pass, by the timer's pin name.
proc all_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set found [sta::get_full_name $pin] \
      [list [expr {[dict get $corners SS] * 1e12}] [expr {[dict get $corners FF] * 1e12}]]
  }
  return $found
}

proc timer_names {names} {
  set found {}
  foreach name $names {
    lappend found [sta::get_full_name [sta::find_pin $name]]
  }
  return $found
}

# groups: {head pin, register pins}
set groups {}
foreach gate $gates {
  lappend groups [list [$gate findITerm CLK] [timer_names [registers_below [[$gate findITerm GCLK] getNet]]]]
}
set leaf_pins {}
foreach side {south north} {
  foreach name $free($side) {
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    dict lappend leaf_pins [[$iterm getNet] getName] $iterm
  }
}
dict for {net_name pins} $leaf_pins {
  set net  [$block findNet $net_name]
  set box  [[[lindex $pins 0] getInst] getBBox]
  set head [split_leaf $net $pins [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set names {}
  foreach iterm $pins {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend groups [list $head [timer_names $names]]
}
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
  set arrivals [all_arrivals]
  set means {}
  set latest_ss -1e9
  set latest_ff -1e9
  foreach group $groups {
    lassign $group head names
    set ss 0.0
    set ff 0.0
    foreach name $names {
      lassign [dict get $arrivals $name] pin_ss pin_ff
      set ss [expr {$ss + $pin_ss / [llength $names]}]
      set ff [expr {$ff + $pin_ff / [llength $names]}]
    }
    lappend means [list $ss $ff]
    if {[llength $names] >= 20} {
      set latest_ss [expr {max($latest_ss, $ss)}]
      set latest_ff [expr {max($latest_ff, $ff)}]
    }
  }
  set padded 0
  foreach group $groups mean $means {
    lassign $group head names
    lassign $mean ss ff
    set count [expr {int(floor((($latest_ss - $ss) + ($latest_ff - $ff)) / 32.0))}]
    set box [[$head getInst] getBBox]
    for {set k 0} {$k < $count} {incr k} {
      trunk_before $head [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
    }
    incr padded $count
  }
  puts [format "Group balance round %d: latest %.1f / %.1f ps (SS / FF), %d buffers added" \
          $round $latest_ss $latest_ff $padded]
  estimate_parasitics -placement
  if {$padded == 0} {
    break
  }
}

foreach side {south north} {
  puts [format "%s strip: free registers at %.1f / %.1f ps (SS / FF)" $side \
          [mean_arrival $free($side) SS] [mean_arrival $free($side) FF]]
}

# -----------------------------------------------------------------------------
# Partition clock chains
# -----------------------------------------------------------------------------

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

proc buffer_before {iterm x y} {
  buffer_ahead $iterm $x $y $::chain_master clock_chain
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

# Hold repair stops with an error at its buffer limit, and keeps what it has
# inserted by then.
repair_timing -setup -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 30 -verbose} message]} {
  puts "Hold repair stopped: $message"
}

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
