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

# -----------------------------------------------------------------------------
# Trunks to the strips
# -----------------------------------------------------------------------------

# The trunks are built ahead of the tree builder: with the north root on
# the clock port while the trees were built, its repair buffered the 280 um
# wire, and those buffers stayed ahead of the trunk (150 ps of wire delay at
# SS in top run 19, fourth tree).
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

# The south root had hung on the clock port while the north root sat at the
# end of its trunk, so the north strip's arrival held about 260 ps of wire
# delay that the south strip's padding buffers matched at SS and missed by
# 110 ps at FF (top run 19, first tree). The south root is therefore fed
# through a trunk of the same length and buffers, folded west along the
# south strip and back.
for {set k 1} {$k <= $count} {incr k} {
  set along [expr {$length * ($count - $k) / double($count)}]
  if {$along <= $length / 2.0} {
    set x [expr {$port_x - $along}]
    set y [expr {$south_root_y - 1.5}]
  } else {
    set x [expr {$port_x - ($length - $along)}]
    set y [expr {$south_root_y + 1.5}]
  }
  set south_head [trunk_before $south_head $x $y $trunk_master]
}

set tree_nets [list [$strip_net(south) getName] [$strip_net(north) getName]]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# A gated group's registers lie in one or two rows along its strip, up to
# 200 um long, and the tree builder's clusters there took sinks that were
# not neighbours: leaves spanned up to 290 um, and on routed wires one
# reached 592 ps of transition and arrived 200 ps after its neighbours (top
# run 18). With leaves of its own below each gate, the tree builder's
# branches under a gate still spread them over 80 ps at each corner (top
# run 19, second tree). The registers of each net are therefore cut into
# tiles of 30 by 24 um, at most 24 registers a leaf. A free leaf gets a
# buffer at its centre, and a gated leaf a copy of its gate, with the gate's
# enables, so that every leaf is a sink of its strip's one tree.
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set leaf_count  0
set gate_count  0
set leaf_heads  {}
set tile_x      [ord::microns_to_dbu 30.0]
set tile_y      [ord::microns_to_dbu 24.0]

# Register clock pins of a net, cut into leaves: {{x y} {pins}} each.
proc leaves_of {net} {
  set tiles {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match spare* [$inst getName]]} continue
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles [list [expr {$x / $::tile_x}] [expr {$y / $::tile_y}]] [list $x $y $iterm]
  }

  set leaves {}
  dict for {tile members} $tiles {
    set members [lsort -integer -index 0 $members]
    set parts   [expr {int(ceil([llength $members] / 24.0))}]
    set size    [expr {int(ceil([llength $members] / double($parts)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set leaf  [lrange $members $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins  {}
      foreach member $leaf {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
        lappend pins [lindex $member 2]
      }
      lappend leaves [list [list [expr {$sum_x / [llength $leaf]}] [expr {$sum_y / [llength $leaf]}]] $pins]
    }
  }
  return $leaves
}

proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Free leaves of the strips and of ring_clk
foreach name $tree_nets {
  set net    [$block findNet $name]
  set leaves [leaves_of $net]
  foreach leaf $leaves {
    lassign $leaf point pins
    set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaf_count"]
    set output [odb::dbNet_create $block "clock_leaf_net_$leaf_count"]
    $output setSigType CLOCK
    incr leaf_count
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    move_pins $pins $output
    place_at $buffer $point
    dict lappend leaf_heads $name [$buffer findITerm A]
  }
  puts [format "Free leaves of %s: %d" $name [llength $leaves]]
}

# A spare flop may only take a leaf that clocks working registers, so each
# joins the nearest free leaf of its clock. One farther than 40 um keeps a
# leaf of its own, since a longer leaf fails the clock slew limit (489 ps on
# a 100 um leaf, bank run 11).
set joined 0
set alone  0
foreach name $tree_nets {
  set net [$block findNet $name]
  if {![dict exists $leaf_heads $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match spare*_flop* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best          ""
    set best_distance 1e12
    foreach head [dict get $leaf_heads $name] {
      lassign [[$head getInst] getLocation] head_x head_y
      set distance [expr {abs($head_x - $x) + abs($head_y - $y)}]
      if {$distance < $best_distance} {
        set best          $head
        set best_distance $distance
      }
    }
    if {$best ne "" && [ord::dbu_to_microns $best_distance] <= 40.0} {
      move_pins [list $iterm] [[[$best getInst] findITerm Y] getNet]
      incr joined
    } else {
      set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaf_count"]
      set output [odb::dbNet_create $block "clock_leaf_net_$leaf_count"]
      $output setSigType CLOCK
      incr leaf_count
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      move_pins [list $iterm] $output
      place_at $buffer [list $x $y]
      dict lappend leaf_heads $name [$buffer findITerm A]
      incr alone
    }
  }
}
puts "Spare flops on free leaves: $joined, on leaves of their own: $alone"

# Gated leaves: the gate keeps its first leaf, and each other leaf gets a
# copy with the same inputs.
foreach gate $gates {
  set gclk   [[$gate findITerm GCLK] getNet]
  set leaves [leaves_of $gclk]
  $gate swapMaster $gate_master
  set first 1
  foreach leaf $leaves {
    lassign $leaf point pins
    if {$first} {
      place_at $gate $point
      set copy  $gate
      set first 0
    } else {
      set copy   [odb::dbInst_create $block $gate_master "clock_gate_copy_$gate_count"]
      set output [odb::dbNet_create $block "clock_gate_copy_net_$gate_count"]
      $output setSigType CLOCK
      incr gate_count
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      [$copy findITerm GCLK] connect $output
      move_pins $pins $output
      place_at $copy $point
    }
    dict lappend leaf_heads [[[$gate findITerm CLK] getNet] getName] [$copy findITerm CLK]
  }
  puts [format "Gated leaves of %s: %d" [$gate getName] [llength $leaves]]
}
detailed_placement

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
# Leaf balance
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


# Free registers of each strip: those below the strip's root net with no
# gate on the way.
proc free_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[free_registers $out]
      }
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
# across the strip (top run 17). Every leaf is therefore delayed instead,
# until it meets the latest one, by buffers ahead of its leaf buffer or its
# gate copy. Both corners count, since hold at FF is what the spread costs.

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
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set groups {}
dict for {tree_net heads} $leaf_heads {
  if {$tree_net eq $ring_net} {
    continue
  }
  foreach head $heads {
    set inst   [$head getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    lappend groups [list $head [timer_names [registers_below [$output getNet]]]]
  }
}
estimate_parasitics -placement

for {set round 0} {$round < 4} {incr round} {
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
    if {[llength $names] >= 8} {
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
  detailed_placement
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

# Mean register clock arrival inside a partition behind its clk pin, at SS,
# as its views stage wrote it.
proc insertion {partition} {
  set file [open $::env(PARTITIONS_DIR)/$partition/$::env(VIEWS)/${partition}_SS.insertion]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "$partition insertion at SS is not a number: '$value'"
  }
  return $value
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
set root_buffer [odb::dbInst_create $block $trunk_master clock_root]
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
# its partition's registers are within 10 ps of that mean. Each round is
# legalized before it is measured: 100 padding buffers stacked at the port
# moved the top's registers by 100 ps once legalized (top run 19, fifth
# tree).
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
    set root_head [buffer_before $root_head [expr {$port_x + 2.0 + 1.08 * $root_count}] [expr {$strip_y + 3.0}]]
    incr root_count
  }
  detailed_placement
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
      set head [buffer_before $head [expr {$port_x + 2.0 - 1.08 * $padding}] [expr {$strip_y - 1.5}]]
      incr padding
    }
    detailed_placement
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

# The gate copies share their gate's enable, which now fans out across the
# strip, so the enables are buffered before timing repair. Hold repair stops
# with an error at its buffer limit, and keeps what it has inserted by then.
repair_design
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
