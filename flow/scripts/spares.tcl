# =============================================================================
# spares.tcl : spare groups of gates and scan flops
# =============================================================================

# Each group holds ten gates and a tie cell on RVT and two scan flops on the
# main clock. A group within reach of a further clock's registers also holds
# one flop of that clock, so that its spares sit on leaves near that logic.
# Gates are dont_touch. Flops stay free, so that the tree builder can drive
# them from a leaf of their clock.
set spare_gates {NAND2x1 NOR2x1 INVx2 AOI22x1 OAI22x1 AND2x2 OR2x2 XOR2x2 MAJx2 BUFx2}
set spare_reach 25.0

# Repair, hold and tree buffers grow the cell area by about 10% after this
# stage, which left the partitions at 1.87% and 1.83% of their final cell
# area (bank run 10, lookup run 9). The groups are sized for 2.5% unless the
# level's placement script asks for more.
if {![info exists spare_share]} {
  set spare_share 0.025
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# The port net of each clock drives ungated flops directly, so it is a leaf net.
# The first clock is the main one.
set spare_flops    {}
set further_clocks {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set net  [[$block findBTerm $port] getNet]
  if {![llength $spare_flops]} {
    lappend spare_flops [list [get_full_name $clock] $net] [list [get_full_name $clock] $net]
  } else {
    lappend further_clocks [list [get_full_name $clock] $net]
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers of a clock net, by place
proc register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set box [$inst getBBox]
      lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $points
}

# -----------------------------------------------------------------------------
# Group size
# -----------------------------------------------------------------------------

set group_masters [list [$db findMaster TIELOx1_ASAP7_75t_R]]
foreach gate $spare_gates {
  lappend group_masters [$db findMaster ${gate}_ASAP7_75t_R]
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set group_area [expr {[llength $spare_flops] * [master_area $flop_master]}]
foreach master $group_masters {
  set group_area [expr {$group_area + [master_area $master]}]
}

# -----------------------------------------------------------------------------
# Logic cells
# -----------------------------------------------------------------------------

set logic_points {}
set logic_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set logic_area [expr {$logic_area + [master_area $master]}]
}

# Buffers placed after the groups stand where no cell stood before: port
# buffers at a partition's pins (30.1 um from every group on bank run 11),
# and tree and hold buffers in the top's channels (119.7 um on top run 22).
# Every free point of the core on a 5 um grid is therefore held within
# reach less the 3.5 um that a cell can lie from its nearest point, and
# every placed pin of a partition counts as a logic cell. The top's pins often
# lie beside a partition, where no group can stand.
set core_box [$block getCoreArea]
set blocked  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

set grid_pitch  5.0
set free_points {}
set grid_low_x  [expr {[ord::dbu_to_microns [$core_box xMin]] + $grid_pitch / 2}]
set grid_low_y  [expr {[ord::dbu_to_microns [$core_box yMin]] + $grid_pitch / 2}]
set grid_high_x [ord::dbu_to_microns [$core_box xMax]]
set grid_high_y [ord::dbu_to_microns [$core_box yMax]]
if {![info exists spare_grid]} {
  set spare_grid 1
}
if {$spare_grid} {
  for {set x $grid_low_x} {$x < $grid_high_x} {set x [expr {$x + $grid_pitch}]} {
    for {set y $grid_low_y} {$y < $grid_high_y} {set y [expr {$y + $grid_pitch}]} {
      set free 1
      foreach box $blocked {
        lassign $box low_x low_y high_x high_y
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend free_points [list $x $y]
      }
    }
  }
}

set pins [$block getBTerms]
if {[$block getName] eq "moire_l1d"} {
  set pins {}
}
foreach bterm $pins {
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    continue
  }
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
  lappend logic_points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc nearest {point points} {
  lassign $point x y
  set best     1e9
  set best_index -1
  set index    0
  foreach other $points {
    set distance [expr {hypot($x - [lindex $other 0], $y - [lindex $other 1])}]
    if {$distance < $best} {
      set best       $distance
      set best_index $index
    }
    incr index
  }
  return [list $best $best_index]
}

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Groups start on a grid over the core, each at the logic cell nearest its tile
# centre. A cell still beyond reach gets a group of its own, and the grid is
# refined until the groups make up the spare share of the cell area.
set core        [$block getCoreArea]
set core_x      [ord::dbu_to_microns [$core xMin]]
set core_y      [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set needed      [expr {int(ceil($spare_share * $logic_area / $group_area))}]
set columns     [expr {max(1, int(round(sqrt($needed * $core_width / $core_height))))}]

while {1} {
  set rows  [expr {int(ceil(double($needed) / $columns))}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set centre [list [expr {$core_x + ($column + 0.5) * $core_width / $columns}] \
                       [expr {$core_y + ($row + 0.5) * $core_height / $rows}]]
      set site [lindex $logic_points [lindex [nearest $centre $logic_points] 1]]
      if {![llength $sites] || [lindex [nearest $site $sites] 0] > 2.0} {
        lappend sites $site
      }
    }
  }

  foreach point $logic_points {
    if {[lindex [nearest $point $sites] 0] > $spare_reach} {
      lappend sites $point
    }
  }
  foreach point $free_points {
    if {[lindex [nearest $point $sites] 0] > $spare_reach - 3.5} {
      lappend sites $point
    }
  }

  if {[llength $sites] * $group_area >= $spare_share * $logic_area} {
    break
  }
  incr needed
  set columns [expr {max(1, int(round(sqrt($needed * $core_width / $core_height))))}]
}

# A further clock gets its flops in the groups within reach of its registers,
# or in the group nearest to them when none is.
set further_sites {}
set further_count 0
foreach further $further_clocks {
  lassign $further clock clock_net
  set points [register_points $clock_net]
  if {![llength $points]} {
    error "no register on clock $clock for its spare flops"
  }
  set nearest_group    0
  set nearest_distance 1e9
  set index 0
  foreach site $sites {
    lassign [nearest $site $points] distance
    if {$distance <= $spare_reach} {
      dict set further_sites $clock $index 1
      incr further_count
    }
    if {$distance < $nearest_distance} {
      set nearest_group    $index
      set nearest_distance $distance
    }
    incr index
  }
  if {![dict exists $further_sites $clock]} {
    dict set further_sites $clock $nearest_group 1
    incr further_count
  }
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

proc place_spare {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}
}

set spare_gate_insts {}
set group 0
foreach site $sites {
  lassign $site x y
  set tie_net [odb::dbNet_create $block spare${group}_tie]

  foreach master $group_masters {
    set name [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master spare${group}_$name]
    set x    [place_spare $inst $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "L"} {
        $iterm connect $tie_net
      }
    }
    lappend spare_gate_insts $inst
  }

  set group_flops $spare_flops
  foreach further $further_clocks {
    if {[dict exists $further_sites [lindex $further 0] $group]} {
      lappend group_flops $further
    }
  }

  set index 0
  foreach flop $group_flops {
    lassign $flop clock clock_net
    set inst [odb::dbInst_create $block $flop_master spare${group}_flop${index}_$clock]
    set x    [place_spare $inst $x $y]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE]  connect $scan_enable
    [$inst findITerm D]   connect $tie_net
    incr index
  }
  incr group
}

# Supplies are joined before dont_touch, which global_connect respects.
global_connect
foreach inst $spare_gate_insts {
  $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set worst 0.0
foreach point $logic_points {
  set worst [expr {max($worst, [lindex [nearest $point $sites] 0])}]
}

set spare_area [expr {[llength $sites] * $group_area + $further_count * [master_area $flop_master]}]
puts [format "Spare groups %d, %d gates and %d flops, %.1f um2, %.2f%% of %.1f um2 of logic cells" \
        [llength $sites] [expr {[llength $sites] * [llength $spare_gates]}] \
        [expr {[llength $sites] * [llength $spare_flops] + $further_count}] $spare_area \
        [expr {100.0 * $spare_area / $logic_area}] $logic_area]
puts [format "Farthest logic cell from a spare group %.1f um" $worst]
