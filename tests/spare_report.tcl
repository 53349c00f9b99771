# =============================================================================
# spare_report.tcl : spare cell share, reach, clocks and chains
# =============================================================================

set share_limit 2.0
set reach_limit 25.0

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SPARE REPORT FAIL: no database loaded (give it with openroad -db)"
  exit 1
}
set level [$block getName]

source [file join [file dirname [info script]] scan_shift chains.tcl]

proc micron {value} {
  ord::dbu_to_microns $value
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2.0}] \
       [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2.0}]
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

proc clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

# clock port and gating behind a clock net
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[clock_gate $inst]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [set pins [buffer_pins $inst]]]} {
      set net [[lindex $pins 0] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set skipped_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set skipped_names {^(TAPCELL|FILLER|DECAP)}

set logic_points {}
set logic_area   0.0
set spare_area   0.0
set spare_flops  {}
set registers    {}
array unset group_insts
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in $skipped_types || [string match ENDCAP* [$master getType]]
      || [regexp $skipped_names [$master getName]]} {
    continue
  }
  if {[regexp {^spare(\d+)_} [$inst getName] -> group]} {
    lappend group_insts($group) $inst
    set spare_area [expr {$spare_area + [area $inst]}]
    if {[$master isSequential]} {
      lappend spare_flops $inst
    }
    continue
  }
  lappend logic_points [list {*}[centre $inst] [$inst getName]]
  set logic_area [expr {$logic_area + [area $inst]}]
  if {[$master isSequential] && ![clock_gate $inst]} {
    lappend registers $inst
  }
}

set groups [lsort -integer [array names group_insts]]
if {![llength $groups]} {
  puts "SPARE REPORT FAIL $level: no spare cells (instances named spareN_*)"
  exit 1
}

# -----------------------------------------------------------------------------
# Share of the cell area
# -----------------------------------------------------------------------------

# Spares are counted in the level's cell area, as they are in its utilization.
set share [expr {100.0 * $spare_area / ($spare_area + $logic_area)}]

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# A group stands at the centre of its cells, and distances are straight lines.
array unset group_centre
foreach group $groups {
  set x 0.0
  set y 0.0
  foreach inst $group_insts($group) {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $group_insts($group)]
  set group_centre($group) [list [expr {$x / $count}] [expr {$y / $count}]]
}

set centres [lmap group $groups {set group_centre($group)}]
set reach      0.0
set reach_cell ""
foreach point $logic_points {
  lassign $point x y name
  set nearest 1e9
  foreach other $centres {
    set distance [expr {hypot($x - [lindex $other 0], $y - [lindex $other 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    set reach      $nearest
    set reach_cell $name
  }
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# clock ports of the level's own registers
array unset net_source
set level_clocks {}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![info exists net_source([$net getName])]} {
      set net_source([$net getName]) [clock_source $net]
    }
    set port [lindex $net_source([$net getName]) 0]
    if {$port ne "" && $port ni $level_clocks} {
      lappend level_clocks $port
    }
  }
}

# A spare flop hangs on a leaf of its clock's tree as built in A0, so that
# B0 changes no clock net: ungated, from a clock port of the level, and at
# the tree's leaf level. A leaf clocks working registers, or else, built by
# the tree builder for spares alone, hangs (through the leaf balance's chain
# of single buffers, if any) from a branching tree net that clocks no
# register itself. A net hung below a leaf, as a buffer added for the spares
# on a working leaf would be, fails, as does one behind a clock gate.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && [[$load getMaster] isSequential] && ![clock_gate $load]} {
      return 1
    }
  }
  return 0
}

proc below_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set pins [buffer_pins [$driver getInst]]
    if {![llength $pins] || [set net [[lindex $pins 0] getNet]] eq "NULL"} {
      return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {[clocks_registers $net]} {
      return 1
    }
    if {$loads > 1} {
      return 0
    }
  }
  return 1
}

array unset flop_miss
array unset group_clocks
set spare_leaves {}
foreach inst $spare_flops {
  regexp {^spare(\d+)_} [$inst getName] -> group
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    set flop_miss($inst) "clock pin open"
    continue
  }
  lassign [clock_source $net] port gated
  set others 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare* [$load getName]]
        && [[$load getMaster] isSequential] && ![clock_gate $load]} {
      incr others
    }
  }
  set below_leaf 0
  if {$others == 0} {
    dict set spare_leaves [$net getName] 1
    set below_leaf [below_leaf $net]
  }
  if {$port eq "" || $port ni $level_clocks} {
    set flop_miss($inst) "net [$net getName] comes from no clock port of the level"
  } elseif {$gated} {
    set flop_miss($inst) "net [$net getName] is behind a clock gate"
  } elseif {$below_leaf} {
    set flop_miss($inst) "net [$net getName] clocks spares only, hung below a leaf"
  }
  lappend group_clocks($group) $port
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

array unset chained
set chain_errors {}
for {set index 0} {$index < [chain_count $block]} {incr index} {
  if {[catch {trace_chain $block $index} chain]} {
    lappend chain_errors $chain
    continue
  }
  foreach inst [lindex $chain 0] {
    set chained([$inst getName]) $index
  }
}
foreach inst $spare_flops {
  if {![info exists chained([$inst getName])] && ![info exists flop_miss($inst)]} {
    set flop_miss($inst) "on no scan chain"
  }
}

# -----------------------------------------------------------------------------
# Group table
# -----------------------------------------------------------------------------

# Every group holds gates and flops, and every clock of the level has spare
# flops in some group. A further clock's flops stand only in the groups near
# its registers, as their leaves are built there.
set group_misses 0
set spare_clocks {}
puts [format "%-6s %8s %8s %6s %6s  %-24s %s" group x y gates flops chains "flop clock nets"]
foreach group $groups {
  set gates  0
  set flops  {}
  set nets   {}
  set chains {}
  foreach inst $group_insts($group) {
    if {![[$inst getMaster] isSequential]} {
      incr gates
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm CLK] getNet]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lappend chains [expr {[info exists chained([$inst getName])] ? $chained([$inst getName]) : "-"}]
  }
  lassign $group_centre($group) x y
  puts [format "%-6s %8.2f %8.2f %6d %6d  %-24s %s" $group $x $y $gates [llength $flops] \
          [join $chains ,] [join $nets " "]]

  if {[info exists group_clocks($group)]} {
    foreach clock $group_clocks($group) {
      dict set spare_clocks $clock 1
    }
  }
  if {$gates == 0 || ![llength $flops]} {
    puts "  group $group lacks gates or flops"
    incr group_misses
  }
}

foreach inst [lsort [array names flop_miss]] {
  puts "  [$inst getName]: $flop_miss($inst)"
}
foreach error $chain_errors {
  puts "  $error"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set results {}
lappend results [list "spare area share" [format "%.3f%%" $share] [format ">= %.1f%%" $share_limit] \
                   [expr {$share >= $share_limit}]]
lappend results [list "farthest logic cell" [format "%.1f um" $reach] [format "<= %.1f um" $reach_limit] \
                   [expr {$reach <= $reach_limit}]]
lappend results [list "flops on leaf clock nets" \
                   [format "%d of %d" [expr {[llength $spare_flops] - [array size flop_miss]}] [llength $spare_flops]] \
                   "all, ungated" [expr {[array size flop_miss] == 0 && [llength $spare_flops] > 0}]]
set clock_misses {}
foreach clock $level_clocks {
  if {![dict exists $spare_clocks $clock]} {
    puts "  no spare flop on $clock"
    lappend clock_misses $clock
  }
}
lappend results [list "groups with gates and flops" \
                   [format "%d misses" $group_misses] "none" [expr {$group_misses == 0}]]
lappend results [list "clocks with spare flops" \
                   [format "%d of %d" [expr {[llength $level_clocks] - [llength $clock_misses]}] [llength $level_clocks]] \
                   "all" [expr {[llength $clock_misses] == 0 && [llength $level_clocks] > 0}]]
lappend results [list "chains traced" \
                   [format "%d of %d" [expr {[chain_count $block] - [llength $chain_errors]}] [chain_count $block]] \
                   "all" [expr {[llength $chain_errors] == 0 && [chain_count $block] > 0}]]

puts ""
puts [format "Level %s: %d groups, %.1f um2 of spares in %.1f um2 of cells, clocks %s" \
        $level [llength $groups] $spare_area [expr {$spare_area + $logic_area}] [join $level_clocks ", "]]
puts [format "Farthest logic cell: %s" $reach_cell]
puts [format "Leaves that clock spare flops only: %d" [dict size $spare_leaves]]
puts ""
puts [format "%-28s %-14s %-14s %s" check figure limit result]
set failed {}
foreach result $results {
  lassign $result name figure limit pass
  puts [format "%-28s %-14s %-14s %s" $name $figure $limit [expr {$pass ? "pass" : "FAIL"}]]
  if {!$pass} {
    lappend failed $name
  }
}

if {[llength $failed]} {
  puts "SPARE REPORT FAIL $level: [join $failed {, }]"
  exit 1
}
puts [format "SPARE REPORT PASS %s: %.3f%% of cell area, farthest cell %.1f um, %d flops on leaf clocks and chains" \
        $level $share $reach [llength $spare_flops]]
