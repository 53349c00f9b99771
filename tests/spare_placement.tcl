# =============================================================================
# spare_placement.tcl : spare cells of one level, listed
# =============================================================================

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SPARE PLACEMENT FAIL: no database loaded (give it with openroad -db)"
  exit 1
}
set level    [expr {[info exists env(LEVEL)] ? $env(LEVEL) : [$block getName]}]
set output   $env(OUTPUT)
set baseline [expr {[info exists env(BASELINE)] ? $env(BASELINE) : ""}]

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

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  [$iterm getMTerm] getName
}

proc tie_driven {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# clock port behind a leaf net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [set pins [buffer_pins $inst]]]} {
      set net [[lindex $pins 0] getNet]
    } else {
      break
    }
  }
  return "-"
}

# Fields are written bare, so a comma in a name would shift the columns.
proc csv_row {file fields} {
  foreach field $fields {
    if {[string first , $field] >= 0} {
      error "comma in CSV field '$field'"
    }
  }
  puts $file [join $fields ,]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set skipped_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set skipped_names {^(TAPCELL|FILLER|DECAP)}

set logic_points {}
set logic_area   0.0
set spare_area   0.0
set spares       {}
array unset group_insts
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $skipped_types
      || [string match ENDCAP* [$master getType]] || [regexp $skipped_names [$master getName]]} {
    continue
  }
  if {[regexp {^spare(\d+)_} [$inst getName] -> group]} {
    lappend group_insts($group) $inst
    lappend spares $inst
    set spare_area [expr {$spare_area + [area $inst]}]
    continue
  }
  lappend logic_points [list {*}[centre $inst] [$inst getName]]
  set logic_area [expr {$logic_area + [area $inst]}]
}

set groups [lsort -integer [array names group_insts]]
if {![llength $groups]} {
  puts "SPARE PLACEMENT FAIL $level: no spare cells (instances named spareN_*)"
  exit 1
}

# -----------------------------------------------------------------------------
# Groups and reach
# -----------------------------------------------------------------------------

# A group stands at the centre of its cells, as in the spare report.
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

set reach       0.0
set reach_cell  "-"
set reach_group "-"
foreach point $logic_points {
  lassign $point x y name
  set nearest 1e9
  foreach group $groups {
    lassign $group_centre($group) gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $nearest} {
      set nearest       $distance
      set nearest_group $group
    }
  }
  if {$nearest > $reach} {
    set reach       $nearest
    set reach_cell  $name
    set reach_group $nearest_group
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Positions count from scan_in, 1 for the first flop, over the level's own
# flops. A partition that a top-level chain crosses adds none.
array unset chain_place
set chain_errors {}
for {set index 0} {$index < [chain_count $block]} {incr index} {
  if {[catch {trace_chain $block $index} chain]} {
    lappend chain_errors $chain
    continue
  }
  lassign $chain flops length
  set position 0
  foreach inst $flops {
    set chain_place([$inst getName]) [list $index [incr position] $length]
  }
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Tied pins are the data inputs on a tie cell's net. Loads are the pins that
# an output drives. Scan and clock pins of a flop are neither.
proc connection {inst} {
  set tied  {}
  set loads {}
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    set pin [pin_name $iterm]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net ne "NULL" && [tie_driven $net]} {
        lappend tied $pin
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          lappend loads "$pin>[[$load getInst] getName]/[pin_name $load]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "$pin>[$bterm getName]"
      }
    }
  }
  list [lsort $tied] [lsort $loads]
}

set rows {}
array unset current
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  set name   [$inst getName]
  set master [$inst getMaster]
  regexp {^spare(\d+)_} $name -> group
  set box [$inst getBBox]
  set x   [format %.3f [micron [$box xMin]]]
  set y   [format %.3f [micron [$box yMin]]]

  set clock_net  "-"
  set port       "-"
  set chain      "-"
  set position   "-"
  set length     "-"
  if {[$master isSequential]} {
    set kind flop
    set net  [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set clock_net [$net getName]
      set port      [clock_port $net]
    }
    if {[info exists chain_place($name)]} {
      lassign $chain_place($name) chain position length
    }
  } elseif {[string match TIE* [$master getName]]} {
    set kind tie
  } else {
    set kind gate
  }

  lassign [connection $inst] tied loads
  set current($name) [list [$master getName] $x $y [$inst getOrient] $tied $loads]
  lappend rows [list $level $group $name [$master getName] $kind $x $y [$inst getOrient] \
                  $clock_net $port $chain $position $length [join $tied " "] [join $loads " "]]
}

# -----------------------------------------------------------------------------
# Use against A0
# -----------------------------------------------------------------------------

# A spare is used when a pin tied in A0 is no longer tied, or when an output
# drives a load that it did not drive in A0.
set used     {}
set mismatch {}
array unset change
if {$baseline ne ""} {
  if {![file readable $baseline]} {
    puts "SPARE PLACEMENT FAIL $level: no A0 listing at $baseline to compare with"
    exit 1
  }
  set file [open $baseline]
  gets $file header
  set columns [split $header ,]
  array unset before
  while {[gets $file line] >= 0} {
    set record [split $line ,]
    foreach column $columns value $record {
      dict set entry $column $value
    }
    set before([dict get $entry instance]) $entry
  }
  close $file

  foreach name [lsort [array names current]] {
    lassign $current($name) master x y orient tied loads
    if {![info exists before($name)]} {
      lappend mismatch "$name is not in A0"
      continue
    }
    set entry $before($name)
    set now  "$master $orient at ($x, $y)"
    set then "[dict get $entry master] [dict get $entry orient] at ([dict get $entry x], [dict get $entry y])"
    if {$now ne $then} {
      lappend mismatch "$name is $now, in A0 $then"
    }
    set reasons {}
    foreach pin [split [dict get $entry tied] " "] {
      if {$pin ni $tied} {
        lappend reasons "$pin untied"
      }
    }
    set old_loads [split [dict get $entry loads] " "]
    foreach load $loads {
      if {$load ni $old_loads} {
        lappend reasons "drives $load"
      }
    }
    if {[llength $reasons]} {
      lappend used $name
      set change($name) [join $reasons "; "]
    }
  }
  foreach name [array names before] {
    if {![info exists current($name)]} {
      lappend mismatch "$name of A0 is missing"
    }
  }
}

# -----------------------------------------------------------------------------
# Listing
# -----------------------------------------------------------------------------

set file [open $output w]
csv_row $file {level group instance master kind x y orient clock_net clock_port chain position chain_length tied loads b0_use}
foreach row $rows {
  set name [lindex $row 2]
  if {$baseline eq ""} {
    set use "-"
  } elseif {[info exists change($name)]} {
    set use "used: $change($name)"
  } else {
    set use "unused"
  }
  csv_row $file [list {*}$row $use]
}
close $file

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

array set kinds {gate 0 tie 0 flop 0}
set port_flops {}
set unchained 0
foreach row $rows {
  incr kinds([lindex $row 4])
  if {[lindex $row 4] eq "flop"} {
    dict incr port_flops [lindex $row 9]
    if {[lindex $row 10] eq "-"} {
      incr unchained
    }
  }
}
set flops_by_port [join [lmap {port count} $port_flops {format "%d on %s" $count $port}] ", "]

set share [expr {100.0 * $spare_area / ($spare_area + $logic_area)}]
set summary [format "%s: %d groups, %d spares (%d gates, %d ties, %d flops: %s), %.1f um2 in %.1f um2 of cells (%.3f%%), farthest logic cell %s %.1f um from group %s" \
               $level [llength $groups] [llength $rows] $kinds(gate) $kinds(tie) $kinds(flop) \
               $flops_by_port $spare_area [expr {$spare_area + $logic_area}] $share $reach_cell $reach $reach_group]
if {$unchained} {
  append summary ", $unchained flops on no chain"
}
if {$baseline ne ""} {
  append summary [format ", %d used in B0" [llength $used]]
}
set lines [list $summary]
foreach name $used {
  lappend lines "  used $name: $change($name)"
}
foreach line [concat $mismatch $chain_errors] {
  lappend lines "  $line"
}
set file [open [file rootname $output].txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

if {[llength $chain_errors]} {
  puts "SPARE PLACEMENT FAIL $level: chains not traced, positions unknown: [llength $chain_errors]"
  exit 1
}
if {[llength $mismatch]} {
  puts "SPARE PLACEMENT FAIL $level: spares added, removed, moved or remastered against A0: [llength $mismatch]"
  exit 1
}
puts "SPARE PLACEMENT DONE $level: [llength $rows] spares listed in $output"
