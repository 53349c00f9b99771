# =============================================================================
# place.tcl : top-level placement around the partitions
# =============================================================================

source flow/top/read.tcl

set level top
set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7

# -----------------------------------------------------------------------------
# Strips
# -----------------------------------------------------------------------------

# The NoC request stage, the fill buffer, the counters and the ring stages sit
# in the north strip, near the NoC pins and the lookup's ring pins. Every other cell of the top goes to the
# south strip: the LSU stage, the response, the core reset synchronizer and
# the glue. Without these regions the placer pulls the stages into the channel
# between the bank rows, where the south banks' wt_ pins and the north banks'
# lane_ pins lie.
set north_modules {u_noc_request/* u_fill/* u_registers/* u_ring_head/* u_ring_out/*
                   u_ring_reset_sync/*}
set partition_halo 2.0
set core      [$block getCoreArea]
set south_top [$core yMax]
set north_low [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set south_top [expr {min($south_top, [[$inst getBBox] yMin])}]
    set north_low [expr {max($north_low, [[$inst getBBox] yMax])}]
  }
}
set halo_dbu [ord::microns_to_dbu $partition_halo]

foreach {name low high} [list \
    south_strip [$core yMin] [expr {$south_top - $halo_dbu}] \
    north_strip [expr {$north_low + $halo_dbu}] [$core yMax]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
  set strip_group($name) [odb::dbGroup_create $region $name]
  puts [format "Region %s: %.2f to %.2f um" $name [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

proc in_north_module {name} {
  foreach pattern $::north_modules {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A cell of the top module itself joins the north strip when it meets a north
# module or a pin on the north edge, as the readies and valids gated by the
# reset do.
proc north_glue {inst} {
  set middle [expr {([[$::block getDieArea] yMin] + [[$::block getDieArea] yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[in_north_module [[$other getInst] getName]]} {
        return 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] yMin] > $middle} {
        return 1
      }
    }
  }
  return 0
}

# Two groups of cells stay under their bank column in the south strip. The
# byte mask enters below the lookup, where the partial-store detect needs it,
# and its register of each sector drives the st_ pins of one column, so the
# wire from the pin, which has the rest of the cycle after the input delay,
# takes the distance. Each column's lane OR meets the north bank's bus where it
# comes down over the south bank, so that the bus crosses the bank straight.
set south_low [$core yMin]
foreach {side banks} {west {u_bank0 u_bank2} east {u_bank1 u_bank3}} {
  set column_low  [$core xMax]
  set column_high [$core xMin]
  foreach name $banks {
    set box [[$block findInst $name] getBBox]
    set column_low  [expr {min($column_low,  [$box xMin])}]
    set column_high [expr {max($column_high, [$box xMax])}]
  }
  set region [odb::dbRegion_create $block column_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $column_low $south_low $column_high [expr {$south_top - $halo_dbu}]
  set column_group($side) [odb::dbGroup_create $region column_$side]
}
set sector_side {0 west 1 east 2 west 3 east}

foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lsu_stage/g_sector\\?\[(\d)\\?\]\.byte_mask_q} $name -> sector]} {
    $column_group([dict get $sector_side $sector]) addInst $inst
  } elseif {[regexp {^u_response/u_(west|east)_lanes/} $name -> side]} {
    $column_group($side) addInst $inst
  } elseif {[in_north_module $name] || ([string first / $name] < 0 && [north_glue $inst])} {
    $strip_group(north_strip) addInst $inst
  } else {
    $strip_group(south_strip) addInst $inst
  }
}
foreach name {south_strip north_strip} {
  puts [format "Region %s: %d cells" $name [llength [$strip_group($name) getInsts]]]
}
foreach side {west east} {
  puts [format "Region column_%s: %d cells" $side [llength [$column_group($side) getInsts]]]
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set density 0.60

global_placement -skip_io -density $density

source flow/top/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

global_placement -density $density

# The regions have placed the stages in their strips. They are removed before
# repair and legalization, which leave each cell near its place anyway.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Lane OR under the bank pins
# -----------------------------------------------------------------------------

# A north bank's lane bus crosses the south bank below on M7 and meets that
# bank's bus at the same x. The OR gate of each bit moves under the south
# bank's pin, to the top of the strip, so that the north bank's wire crosses
# straight. Left to the placer, the gates drift towards the response
# registers, and the wires cross on a slant and crowd M7 where they meet.
set strip_top [expr {$south_top - $halo_dbu}]
set aligned 0
foreach inst [$block getInsts] {
  if {![regexp {^u_response/u_(west|east)_lanes/} [$inst getName]]} {
    continue
  }
  set pin_x ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set pin_box [$other getBBox]
        if {[$pin_box yMax] <= $south_top + $halo_dbu} {
          set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
      }
    }
  }
  if {$pin_x ne ""} {
    set box [$inst getBBox]
    $inst setLocation [expr {$pin_x - [$box getDX] / 2}] [expr {$strip_top - [$box getDY]}]
    incr aligned
  }
}
puts "Lane OR gates aligned under the south bank pins: $aligned"

# -----------------------------------------------------------------------------
# lk_ bus into the side channels
# -----------------------------------------------------------------------------

# The lk_ pins lie on the lookup's south end, and each bit runs to both bank
# columns. Left as one net, its route climbs over the lookup on M7 and then
# crosses it to the banks' pins, where no horizontal layer is free. Each bit
# gets a buffer for each column in the south strip, 3 um below the foot of
# that column's side channel, so that its wires run in the strip and up the
# channel. (At 3 um above the lookup's south edge, the gcell row of the
# connection lay over the lookup, and three bits still crossed it in run 13.)
set lookup_box [[$block findInst u_lookup] getBBox]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
set foot_y [expr {[$lookup_box yMin] - [ord::microns_to_dbu 3.0]}]
set foot_x(west) [expr {[$lookup_box xMin] - [ord::microns_to_dbu 4.3]}]
set foot_x(east) [expr {[$lookup_box xMax] + [ord::microns_to_dbu 4.3]}]
set column_of {u_bank0 west u_bank2 west u_bank1 east u_bank3 east}
set split 0
foreach iterm [[$block findInst u_lookup] getITerms] {
  if {![string match lk_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach side {west east} {
    set loads($side) {}
  }
  foreach other [$net getITerms] {
    set name [[$other getInst] getName]
    if {[dict exists $column_of $name] && [$other isInputSignal]} {
      lappend loads([dict get $column_of $name]) $other
    }
  }
  foreach side {west east} {
    if {![llength $loads($side)]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "lk_${side}_buffer_$split"]
    set column_net [odb::dbNet_create $block "lk_${side}_net_$split"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $column_net
    foreach load $loads($side) {
      $load disconnect
      $load connect $column_net
    }
    $buffer setLocation [expr {$foot_x($side) - [$buffer_master getWidth] / 2}] $foot_y
    $buffer setPlacementStatus PLACED
  }
  incr split
}
puts "lk_ bits split by column: $split"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The top's cell area grows by half after this stage, with its clock chains
# and hold buffers, and 2.5% here left 1.68% of the final area (top run 22).
# Groups over the free grid put spare flops into the channels between the
# partitions, whose leaves then ran out of the strips, and global route read
# hold at -381 ps (top run 23, first attempt), so the top covers its cells
# only.
set spare_share 0.04
set spare_grid  0
source flow/scripts/spares.tcl

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/scripts/stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers and repair
# -----------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design

# Repair puts repeaters along the straight line of each long net. For a net
# that crosses a partition that line lies over it, where there are no rows.
# Each such repeater moves to just outside the nearer of the partition's
# south and north edges, into a strip or channel, where legalization finds it
# a row. A sideways move would leave a wire that crosses the partition
# horizontally, and above a partition the top has only M7, which is vertical.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}

proc partition_at {x y} {
  foreach area $::partition_boxes {
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      return $area
    }
  }
  return ""
}

set clearance [ord::microns_to_dbu 2.5]
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [partition_at $x $y]
  if {$area eq ""} {
    continue
  }
  set best     ""
  set shortest inf
  foreach to_y [list [expr {[$area yMin] - $clearance}] [expr {[$area yMax] + $clearance}]] {
    if {$to_y < [$core yMin] || $to_y > [$core yMax] || [partition_at $x $to_y] ne ""} {
      continue
    }
    set distance [expr {abs($to_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set best     $to_y
    }
  }
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$best - [$box getDY] / 2}]
  incr moved
}
puts "Repeaters moved off the partitions: $moved"

# -----------------------------------------------------------------------------
# Nets that join both sides of the lookup
# -----------------------------------------------------------------------------

# Over the lookup the top has no horizontal layer, so a net with pins west
# and east of it, between the strips, must run round through a strip. The
# router keeps each connection within a few gcells of its own box, so such
# a connection crossed the lookup instead: reset, scan enable, scan chain
# and lk_ nets left 817 gcells of overflow over the lookup in run 13. Each
# side that does not hold the driver gets a buffer of its own in the strip
# nearer the driver (for a driver in a strip, both sides), at the foot of that
# side's channel, or above the lookup's centre for a driver beside it. The
# clock nets are left to the clock tree.
set span_low  [$lookup_box yMin]
set span_high [$lookup_box yMax]
set span_mid  [expr {($span_low + $span_high) / 2}]
set edge      [ord::microns_to_dbu 1.0]
set strip_gap [ord::microns_to_dbu 3.0]

proc lookup_side {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= $::span_low || $y >= $::span_high} {
    return strip
  }
  if {$x < [$::lookup_box xMin] + $::edge} {
    return west
  }
  if {$x > [$::lookup_box xMax] - $::edge} {
    return east
  }
  return over
}

set bridged 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]
      || [regexp {^(clk|ring_clk)$} [$net getName]]} {
    continue
  }
  set driver_side ""
  set driver_y    0
  foreach side {west east strip over} {
    set loads($side) {}
  }
  foreach iterm [$net getITerms] {
    set side [lookup_side [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      set driver_side $side
      set driver_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    } else {
      lappend loads($side) $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set side [lookup_side [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $side
      set driver_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    }
  }
  if {$driver_side eq ""} {
    continue
  }
  set west [expr {[llength $loads(west)] || $driver_side eq "west"}]
  set east [expr {[llength $loads(east)] || $driver_side eq "east"}]
  if {!$west || !$east} {
    continue
  }
  set strip_y [expr {$driver_y > $span_mid ? $span_high + $strip_gap : $span_low - $strip_gap}]
  foreach side {west east} {
    if {$side eq $driver_side || ![llength $loads($side)]} {
      continue
    }
    if {$driver_side eq "west" || $driver_side eq "east"} {
      set x [expr {([$lookup_box xMin] + [$lookup_box xMax]) / 2}]
    } else {
      set x $foot_x($side)
    }
    set buffer [odb::dbInst_create $block $buffer_master "bridge_${side}_buffer_$bridged"]
    set side_net [odb::dbNet_create $block "bridge_${side}_net_$bridged"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $side_net
    foreach load $loads($side) {
      $load disconnect
      $load connect $side_net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $strip_y
    $buffer setPlacementStatus PLACED
  }
  incr bridged
}
puts "Nets across the lookup given a buffer a side: $bridged"

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

# The moved repeaters crowd the edges of the partitions, so legalization may
# spread them up to 40 um along the strips and channels.
detailed_placement -max_displacement {40 40}
optimize_mirroring
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
