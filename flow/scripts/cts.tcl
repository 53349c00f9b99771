# =============================================================================
# cts.tcl : clock tree, timing repair at both corners
# =============================================================================

source flow/scripts/corners.tcl

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 to M6, where M5 has 19.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers. Their clock pins are taken off before the tree and hung on the
# register tree after it.
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# One strong buffer throughout, with leaves of up to 30 registers, gave the
# least insertion delay and spread at the registers. Leaves span at most
# 30 um: at 60 um the gated leaves of the write-through entries were routed
# over 164 um, 61 um of it on M3, and their 9 registers saw 197 ps of clock
# slew against the 60 ps limit (bank run 10).
set clock_buffer BUFx16f_ASAP7_75t_L

repair_clock_inverters

# The tree is built without its double-spacing rule: the global router then
# detoured the clock nets around the macro row and moved hold by 60 ps.
clock_tree_synthesis \
  -buf_list                     $clock_buffer \
  -root_buf                     $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         30 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr                    none \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------

# Leaf nets below a clock net, through the tree's buffers only, so that a
# macro never lands behind a clock gate. A leaf drives registers.
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[leaf_nets [$output getNet]]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro pin gets a buffer of its own at the pin, a twin of the nearest
# leaf buffer driven from the same net, so that it arrives with that leaf's
# registers. Its 25 fF pin on the leaf itself would make those registers late.
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  lassign [iterm_point $iterm] x y

  if {![info exists leaves($root)]} {
    set leaves($root) [leaf_nets $root]
  }
  set best ""
  set best_distance 1e12
  foreach leaf $leaves($root) {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_point $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best          [$driver getInst]
      set best_distance $distance
    }
  }

  if {$best eq ""} {
    $iterm connect $root
    puts "Macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] kept on [$root getName]"
    continue
  }

  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
  set net    [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # A twin far from its leaf hung a long branch on a net of 60 loads, and its
  # macro clock came 200 ps late (bank run 12, first tree). Even 30 um of such
  # a branch, which scales with no corner, left the macros 127 ps after their
  # data registers at FF (bank run 12, second tree). A twin more than 15 um
  # from its leaf is therefore fed by a buffer of its own beside the leaf
  # buffer.
  if {[ord::dbu_to_microns $best_distance] > 15.0} {
    set feed     [odb::dbInst_create $block [$best getMaster] macro_clock_feed_$index]
    set feed_net [odb::dbNet_create $block macro_clock_feed_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$best findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    $feed setLocation {*}[$best getLocation]
    $feed setPlacementStatus PLACED
  }
  puts [format "Macro clock pin %s/%s on a twin of %s, %.1f um away" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

# -----------------------------------------------------------------------------
# Spare flops on working leaves
# -----------------------------------------------------------------------------

# The tree builder clusters sinks by place, so a spare group's flops often
# formed a leaf of their own (91 of 110 on bank run 10). Such a flop joins the
# nearest leaf that clocks working registers when one of that leaf's sinks
# lies within 20 um, and a leaf buffer left without a load is removed.
# The sinks counted include spares that joined before, so the reach can
# chain: one leaf took 23 spares over 89 um, with 145.9 ps of clock slew
# (bank run 14). Counting working sinks only gave a tree whose read-clock
# branch arrived 145 ps after the command registers at FF (-99.4 ps of hold,
# bank run 15, not traced), so the chain stays an open miss.
# Farther away it keeps the tree builder's leaf, an ungated leaf at the same
# depth as the working ones and built in A0, so that B0 still changes no
# clock net. Moving every spare flop onto a working leaf hung 52 spares
# spread over 150 um on one leaf in the bank, whose only ungated working
# registers stand around the read-way registers: 768.5 ps of clock slew and
# 32 pulse-width misses (bank run 13).
set spare_join_limit [ord::microns_to_dbu 20.0]
proc working_leaf {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]] && ![string match spare* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set moved_spares 0
set kept_spares  0
set emptied      {}
foreach clock [all_clocks] {
  set port  [get_full_name [lindex [get_property $clock sources] 0]]
  set root  [[$block findBTerm $port] getNet]
  set working {}
  foreach leaf [leaf_nets $root] {
    if {[working_leaf $leaf]} {
      lappend working $leaf
    }
  }
  foreach inst [$block getInsts] {
    if {![string match spare*_[get_full_name $clock] [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set old_net   [$clock_pin getNet]
    if {[working_leaf $old_net] || ![llength $working]} {
      continue
    }
    lassign [iterm_point $clock_pin] x y
    set best_net      ""
    set best_distance 1e12
    foreach leaf $working {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [iterm_point $iterm] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best_net      $leaf
          set best_distance $distance
        }
      }
    }
    if {$best_distance > $spare_join_limit} {
      incr kept_spares
      continue
    }
    $clock_pin connect $best_net
    dict set emptied [$old_net getName] $old_net
    incr moved_spares
  }
}

# A leaf buffer with no load left goes, with its net.
set removed_leaves 0
dict for {name net} $emptied {
  if {[llength [$net getITerms]] > 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
  incr removed_leaves
}
puts "Spare flops moved to working leaves: $moved_spares, kept on their own leaves: $kept_spares,\
  leaf buffers removed: $removed_leaves"

global_connect

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Leaf balance
# -----------------------------------------------------------------------------

# The gated entries arrived up to 110 ps before the latest leaves, and scan
# and data paths from them needed thousands of hold buffers. The macros are
# left out of the balance, since their inputs need 50 ps of hold, which an
# early macro clock gives.
source flow/scripts/leaf_balance.tcl
balance_leaves [::clock_arrival::macros]

detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which the SDC
# finds only once the tree is built and balanced.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corner_slack tree
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/6_cts_tree_hold.rpt
write_db $build/6_cts_tree.odb

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is repaired 10 ps beyond zero, because flat timing at the top reads
# hold inside a partition a few ps worse than the partition alone. A hold
# buffer costs about twice its fast delay at the slow corner, and the repair
# weighs it at one corner, so it keeps 50 ps of setup slack.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_buffer_percent 40 -verbose

# Hold buffers on the fill and macro inputs overflow the pin channels between
# the macros, which placement leaves full, so a cell may leave its channel.
detailed_placement -max_displacement {40 90}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/6_cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corner_slack cts

report_clock_tree $reports/6_cts_clock.rpt

report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_design_area
