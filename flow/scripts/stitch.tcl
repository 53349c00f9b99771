# =============================================================================
# stitch.tcl : scan chains stitched by location
# =============================================================================

source flow/$level/chains.tcl

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# A flop belongs to the clock port that its clock pin reaches back through
# clock gates and buffers.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

array unset domain_flops
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $port]} {
    error "Scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  lappend domain_flops($port) $inst
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# The flops of a clock are cut into its chains along the long side of the core,
# and each chain runs in bands 5 um high, alternately east and west.
set band         5.0
set core         [$block getCoreArea]
set long_side_x  [expr {[$core dx] >= [$core dy]}]

proc flop_point {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A level whose chains.tcl sets chain_by_gate stitches the flops of each
# clock net together, so that a chain crosses between clock gates, and the
# skew between their trees, once for each gate. The groups follow each other
# along the long side of the core.
proc clock_rank {flops} {
  set rank {}
  if {![info exists ::chain_by_gate] || !$::chain_by_gate} {
    return $rank
  }
  set sum   {}
  set count {}
  foreach inst $flops {
    set net [[[$inst findITerm CLK] getNet] getName]
    dict incr count $net
    dict set sum $net [expr {([dict exists $sum $net] ? [dict get $sum $net] : 0.0) \
                             + [lindex [flop_point $inst] [expr {$::long_side_x ? 0 : 1}]]}]
  }
  set means [lmap net [dict keys $sum] {list $net [expr {[dict get $sum $net] / [dict get $count $net]}]}]
  set index 0
  foreach item [lsort -real -index 1 $means] {
    dict set rank [lindex $item 0] $index
    incr index
  }
  return $rank
}

proc order_chain {flops band first_stages} {
  set rank  [clock_rank $flops]
  set keyed {}
  foreach inst $flops {
    lassign [flop_point $inst] x y
    set row   [expr {int($y / $band)}]
    set net   [[[$inst findITerm CLK] getNet] getName]
    set group [expr {[dict exists $rank $net] ? [dict get $rank $net] : 0}]
    lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
    set inst [lindex $item 3]
    if {[dict exists $first_stages [$inst getName]]} {
      lappend ordered [dict get $first_stages [$inst getName]]
    }
    lappend ordered $inst
  }
  return $ordered
}

# The flop that a synchronizer's first stage feeds, through the gates of its
# synchronous reset.
proc second_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      continue
    }
    if {$depth < 3 && ![$master isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [second_stage [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The first stage of a synchronizer is stitched right before its second stage,
# so that it feeds that flop alone and never ends a chain.
foreach {port indices} $chains {
  set first_stages {}
  set keyed {}
  foreach inst $domain_flops($port) {
    if {[string match *stage1* [$inst getName]]} {
      dict set first_stages [[second_stage [[$inst findITerm QN] getNet]] getName] $inst
    } else {
      lappend keyed [list [lindex [flop_point $inst] [expr {$long_side_x ? 0 : 1}]] $inst]
    }
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set size   [expr {int(ceil(double([llength $sorted]) / [llength $indices]))}]
  set part   0
  set placed 0
  foreach index $indices {
    set chain_flops($index) [order_chain [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] \
                               $band $first_stages]
    set chain_clock($index) $port
    incr placed [llength $chain_flops($index)]
    incr part
  }
  if {$placed != [llength $domain_flops($port)]} {
    error "Synchronizer first stages on $port without a second stage in the same domain"
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

foreach index [lsort -integer [array names chain_flops]] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $chain_flops($index) {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan${index}_link${position}]
    }
    set previous [$output getNet]
    incr position
  }

  # The RTL ties scan_out low, so the port leaves its tie net for the chain.
  set port      [$block findBTerm "scan_out\[$index\]"]
  set tie_net   [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

foreach index [lsort -integer [array names chain_flops]] {
  puts [format "Scan chain %d on %s: %d flops, from %s to %s" $index $chain_clock($index) \
          [llength $chain_flops($index)] [[lindex $chain_flops($index) 0] getName] \
          [[lindex $chain_flops($index) end] getName]]
}
