# =============================================================================
# b0_eco.tcl : B0 spare-cell ECO on the routed lookup
# =============================================================================

set ::clock_tree_built 1
source flow/scripts/corners.tcl
set_propagated_clock [all_clocks]

set started [clock seconds]
set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0

foreach corner $corners {
  read_spef -corner $corner $env(SPEF)
}
report_corner_slack a0

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

# The database escapes the brackets of a bus bit in a flattened name.
proc hook_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "hook net $name not found"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {inst point} {
  lassign [centre_of [list $inst]] x y
  expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}
}

# Port and inversions behind buffers
proc port_behind {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB|CKINV)} $master]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# -----------------------------------------------------------------------------
# Hooks
# -----------------------------------------------------------------------------

foreach bit {0 1 2 3 4 5} {
  set occupancy$bit [hook_net u_replay.hook_occupancy\[$bit\]]
}
set replay_wins    [hook_net hook_replay_wins]
set candidate_held [hook_net u_replay.hook_candidate_held]
set replay_left    [hook_net hook_replay_left]
set replay_waiting [hook_net hook_replay_waiting]
set replay_issue   [hook_net u_replay.hook_replay_issue]
set status_tie     [hook_net u_status.hook_status_tie]
set status_clear   [hook_net u_status.hook_status_write_buffered]

set arbiter_buffer [loads_of $replay_wins]
if {[llength $arbiter_buffer] != 1} {
  error "hook_replay_wins drives [llength $arbiter_buffer] pins, not the arbiter buffer alone"
}
# The held flag also leaves as the candidate's valid, so only the buffer's
# input moves.
set candidate_buffer {}
foreach iterm [loads_of $candidate_held] {
  if {[string match u_replay.u_candidate_held.* [[$iterm getInst] getName]]} {
    lappend candidate_buffer $iterm
  }
}
if {[llength $candidate_buffer] != 1} {
  error "u_replay.hook_candidate_held drives no buffer u_replay.u_candidate_held"
}
set held_buffer {}
foreach iterm [loads_of $replay_left] {
  if {[string match u_replay_held.* [[$iterm getInst] getName]]} {
    lappend held_buffer $iterm
  }
}
if {[llength $held_buffer] != 1} {
  error "hook_replay_left drives no buffer u_replay_held"
}
set tie_loads [loads_of $status_tie]
if {![llength $tie_loads]} {
  error "u_status.hook_status_tie drives nothing"
}

# Reserved read-hold flop
set reserved_flop ""
foreach inst [$block getInsts] {
  if {[string match {u_status.hook_status_reserved*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reserved_flop $inst
  }
}
if {$reserved_flop eq ""} {
  error "no flop u_status.hook_status_reserved"
}
set status_clock [port_behind [[$reserved_flop findITerm CLK] getNet]]

# Anchors
set arbiter_point [centre_of [list [[lindex $arbiter_buffer 0] getInst]]]
set compare_point [centre_of [lmap bit {0 1 2 3 4 5} {[driver_of [set occupancy$bit]] getInst}]]
set status_point  [centre_of [list $reserved_flop]]
set candidate_point    [centre_of [list [[lindex $candidate_buffer 0] getInst]]]

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# Inputs on a tie cell
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

# A flop qualifies only when its clock comes from the read-hold flop's clock
# port through buffers alone, so that no clock gate stands before it.
if {![llength $status_clock]} {
  error "the clock of [$reserved_flop getName] comes through a gate"
}
set free_gates {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare\d+_} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set clock [port_behind [[$inst findITerm CLK] getNet]]
    if {[on_tie [$inst findITerm D]] && $clock eq $status_clock && [lindex $clock 1] % 2 == 0} {
      lappend free_flops $inst
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie $iterm]} {
      set free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free && ![string match TIELO* [$master getName]]} {
    dict lappend free_gates [lindex [split [$master getName] _] 0] $inst
  }
}
puts "Free spares: [llength $free_flops] flops on the status clock, [llength [concat {*}[dict values $free_gates]]] gates"

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

global_route -start_incremental

set touched {}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# Nearest free spare of a kind
set used {}
proc spare_gate {change kind anchor pins} {
  set best ""
  foreach inst [dict get $::free_gates $kind] {
    if {$best eq "" || [distance $inst $anchor] < [distance $best $anchor]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare $kind for the $change change"
  }
  dict set ::free_gates $kind [lsearch -all -inline -not -exact [dict get $::free_gates $kind] $best]
  foreach {pin net} $pins {
    reconnect [$best findITerm $pin] $net
  }
  dict lappend ::used $change $best
  return $best
}

# Arbiter threshold, occupancy >= 18
set bits_3_2      [new_net queue_high_bits_3_2]
set not_upper     [new_net queue_high_not_upper]
set not_bit5      [new_net queue_high_not_bit5]
set queue_high    [new_net queue_high]
set wins_gated    [new_net replay_wins_gated]

spare_gate arbiter OR2x2   $arbiter_point [list A $occupancy2 B $occupancy3 Y $bits_3_2]
spare_gate arbiter AOI22x1 $arbiter_point [list A1 $occupancy4 A2 $occupancy1 B1 $occupancy4 B2 $bits_3_2 Y $not_upper]
spare_gate arbiter INVx2   $arbiter_point [list A $occupancy5 Y $not_bit5]
spare_gate arbiter NAND2x1 $arbiter_point [list A $not_bit5 B $not_upper Y $queue_high]
spare_gate arbiter AND2x2  $arbiter_point [list A $replay_wins B $queue_high Y $wins_gated]
reconnect [lindex $arbiter_buffer 0] $wins_gated

# Held candidate, left out of the next choice only when it issued
set candidate_issued [new_net candidate_issued]

spare_gate arbiter AND2x2 $candidate_point [list A $candidate_held B $replay_issue Y $candidate_issued]
reconnect [lindex $candidate_buffer 0] $candidate_issued

# Claim of a woken replay that waits, on every woken entry
reconnect [lindex $held_buffer 0] $replay_waiting

# Full compare, occupancy == 24
set bits_5_2      [new_net queue_full_bits_5_2]
set bits_1_0      [new_net queue_full_bits_1_0]
set low_clear     [new_net queue_full_low_clear]
set bits_4_3      [new_net queue_full_bits_4_3]
set queue_full    [new_net queue_full]

spare_gate flag OR2x2  $compare_point [list A $occupancy5 B $occupancy2 Y $bits_5_2]
spare_gate flag OR2x2  $compare_point [list A $occupancy1 B $occupancy0 Y $bits_1_0]
spare_gate flag NOR2x1 $compare_point [list A $bits_5_2 B $bits_1_0 Y $low_clear]
spare_gate flag AND2x2 $compare_point [list A $occupancy4 B $occupancy3 Y $bits_4_3]
spare_gate flag AND2x2 $compare_point [list A $low_clear B $bits_4_3 Y $queue_full]

# Flag flop, which stores the flag true with QN as its complement
set flag_flop ""
foreach inst $free_flops {
  if {$flag_flop eq "" || [distance $inst $status_point] < [distance $flag_flop $status_point]} {
    set flag_flop $inst
  }
}
if {$flag_flop eq ""} {
  error "no free spare flop on the clock of [$reserved_flop getName]"
}
dict lappend used flag $flag_flop
set flag_n [[$flag_flop findITerm QN] getNet]
dict set touched [$flag_n getName] 1

# Nearest net of the rst_n tree
set reset      ""
set reset_span 0
foreach net [$block getNets] {
  set behind [port_behind $net]
  if {[lindex $behind 0] ne "rst_n" || [lindex $behind 1] % 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    set span [distance [$iterm getInst] $status_point]
    if {$reset eq "" || $span < $reset_span} {
      set reset      $net
      set reset_span $span
    }
  }
}
if {$reset eq ""} {
  error "no net of the rst_n buffer tree"
}

# Sticky flag, set ahead of clear
set kept          [new_net u_status.full_seen_kept]
set held          [new_net u_status.full_seen_held]
set flag_next     [new_net u_status.full_seen_next]
set flag          [new_net u_status.full_seen]

spare_gate flag NOR2x1 $status_point [list A $status_clear B $flag_n Y $kept]
spare_gate flag OR2x2  $status_point [list A $queue_full B $kept Y $held]
spare_gate flag AND2x2 $status_point [list A $reset B $held Y $flag_next]
spare_gate flag INVx2  $status_point [list A $flag_n Y $flag]
reconnect [$flag_flop findITerm D] $flag_next

# Read-hold flop on the flag
foreach iterm $tie_loads {
  reconnect $iterm $flag
}

# -----------------------------------------------------------------------------
# Spares used
# -----------------------------------------------------------------------------

set table [open $reports/7_eco_spares.txt w]
foreach change {arbiter flag} {
  set gates 0
  foreach inst [dict get $used $change] {
    lassign [$inst getLocation] x y
    set line [format "%-8s %-26s %-22s %8.3f %8.3f" $change [$inst getName] [[$inst getMaster] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts $line
    puts $table $line
    incr gates
  }
  puts "Change $change: $gates cells"
  if {$gates >= 30} {
    error "the $change change takes $gates cells, 30 or more"
  }
}
close $table
puts "Reset tap [$reset getName], status clock [lindex $status_clock 0]"

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Nets touched: [dict size $touched], wires removed from $unrouted"

global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# The detailed router routes only nets that have guides.
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets without wires have no global route"
}

# A router session can stop with DRT-1231 (a pin without access point) on a
# net that the patch left alone. Such pins are listed for the next session,
# whose nets lose their wires and keep their guides.
set access_file $reports/7_eco_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach line [split [string trim [read $file]] "\n"] {
    regexp {^(.*)/([^/]+)$} $line -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Net [$net getName] of $inst_name/$pin_name routed again"
  }
  close $file
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

utl::teeStringBegin
set failed [catch {detailed_route \
                     -output_drc           $reports/7_eco_drc.rpt \
                     -drc_report_iter_step 5 \
                     -droute_end_iter      10 \
                     -verbose              1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $router_log -> pin]} {
    set file [open $access_file a]
    puts $file $pin
    close $file
  }
  error $message
}

set drc_file [open $reports/7_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "Detailed route violations after the B0 ECO: $violations"

check_antennas -report_file $reports/7_eco_antennas.rpt

write_db $build/7_eco.odb
puts "B0 ECO wall time [expr {[clock seconds] - $started}] s"
