# =============================================================================
# flat_timing.tcl : timing of the whole design across its partitions
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set output     $::env(OUTPUT_DIR)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_lookup}
set failures   {}

# The slow corner is judged on setup, the fast one on hold.
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side  [expr {$corner eq "SS" ? "max" : "min"}]
set name  "$mode $corner $check"

proc fail {what} {
  lappend ::failures $what
  puts "  FAIL $what"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc path_ends {end} {
  set path [$end path]
  format "%s -> %s" [sta::get_full_name [[$path start_path] pin]] [sta::get_full_name [$path pin]]
}

# -----------------------------------------------------------------------------
# Parasitics and clocks
# -----------------------------------------------------------------------------

# Every driven net with a load must be annotated, or its delay is a guess.
# A driver whose net has no load is only counted.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
set loadless    0
foreach driver [regexp -all -line -inline {^ \S+$} $annotation] {
  set driver [string trim $driver]
  set pin    [get_pins -quiet $driver]
  set net    [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loadless
    continue
  }
  lappend unannotated $driver

  # A net with two drivers is annotated from one of them only.
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 1 && ![info exists shorted([get_full_name $net])]} {
    set shorted([get_full_name $net]) 1
    fail "net [get_full_name $net] has [llength $drivers] drivers: [join [lmap pin $drivers {get_full_name $pin}] {, }]"
  }
}
puts "Parasitics: [llength $unannotated] loaded nets without, $loadless drivers without a load"
if {[llength $unannotated]} {
  set by_level [dict create]
  foreach driver $unannotated {
    set level [lindex [split $driver /] 0]
    dict incr by_level [expr {$level in $partitions ? $level : "top"}]
  }
  fail "loaded nets without parasitics:[join [lmap {level count} $by_level {format " %s %d" $level $count}] ,],\
        first driven from [lindex $unannotated 0]"
}

# check_setup lists each kind of problem under a warning. In the shift mode
# the clock gates' test enables are left free on purpose (see load.tcl), so
# they are no unconstrained endpoints of their own.
set setup_messages [capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
set setup_problems {}
set kind ""
foreach row [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)$} $row -> kind]} {
    dict set setup_problems $kind {}
    set listed($kind) 0
  } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $row -> item]} {
    incr listed($kind)
    if {$mode eq "shift" && [string match *unconstrained* $kind] && [regexp {/SE$} $item]
        && [string match ICG* [get_property [get_cells -of_objects [get_pins $item]] ref_name]]} {
      continue
    }
    dict lappend setup_problems $kind $item
  }
}

# A warning that lists nothing still counts.
dict for {kind items} $setup_problems {
  if {!$listed($kind)} {
    dict set setup_problems $kind [list "(not listed)"]
  }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set wns [ps [sta::worst_slack_cmd $side]]
set tns [ps [sta::total_negative_slack_cmd $side]]
set violators [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
                          -endpoint_path_count 1]]
puts [format "FLAT %-20s WNS %9.1f ps  TNS %11.1f ps  %d endpoints below zero" $name $wns $tns $violators]
if {$wns < 0} {
  fail [format "%s WNS %.1f ps" $name $wns]
}

report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $output/${mode}_${corner}_worst.rpt

# -----------------------------------------------------------------------------
# Paths across a partition boundary
# -----------------------------------------------------------------------------

# A path crosses where it passes a pin of a partition instance. The worst
# path into and out of each instance is listed, and the worst five of each
# are written out in full.
puts [format "  %-10s %-4s %9s  %s" instance way "slack ps" "startpoint -> endpoint"]
set crossing_report [open $output/${mode}_${corner}_crossing.rpt w]
close $crossing_report
foreach instance $partitions {
  foreach direction {input output} {
    set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
    if {![llength $pins]} {
      fail "$instance has no $direction pins in the netlist"
      continue
    }
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts [format "  %-10s %-4s %9s" $instance [string range $direction 0 2] "none"]
      continue
    }
    set end [lindex $ends 0]
    puts [format "  %-10s %-4s %9.1f  %s" $instance [string range $direction 0 2] [ps [$end slack]] [path_ends $end]]
    report_checks -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1 -digits 1 \
      -fields {slew cap fanout} >> $output/${mode}_${corner}_crossing.rpt
  }
}

# -----------------------------------------------------------------------------
# Write-through and miss ready budgets
# -----------------------------------------------------------------------------

# The lookup's miss_valid and miss_kind reach the NoC request stage, which
# returns wt_ready to the banks in the same cycle; miss_ready comes from the
# stage's skid register. The banks' wt_valid keeps its budget, though the top
# no longer reads it outside simulation. Each pin's arrival, counted from the
# mean clock arrival at its own partition's registers as that partition's SDC
# counts it, must lie within the budget that its partition is signed off
# with.
set budgets {
  u_bank*/wt_valid    output 240
  u_bank*/wt_ready    input  560
  u_lookup/miss_valid output 510
  u_lookup/miss_kind  output 510
  u_lookup/miss_ready input  180
}
set period      1111.0
set uncertainty 30.0

# Arrival at a boundary pin: the latest at the cell inside that drives it for
# an output, and at the cell inside that reads it for an input. So the wire
# belongs to the partition that drives it for an output, and to the partition
# that reads it for an input.
proc boundary_arrival {pin direction} {
  set inside [get_nets [sta::get_full_name $pin]]
  set wanted [expr {$direction eq "input" ? "input" : "output"}]
  set latest ""
  foreach leaf [get_pins -quiet -of_objects $inside -filter "direction == $wanted"] {
    if {[get_property $leaf is_hierarchical]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [$leaf vertices] 0] max]
    if {$path ne "NULL" && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  expr {$latest eq "" ? "" : [ps $latest]}
}

# Mean core_clk arrival at the registers of one partition instance, in ps.
proc partition_reference {instance} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      set total [expr {$total + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {!$count} {
    error "no core_clk register in $instance"
  }
  ps [expr {$total / $count}]
}

if {$mode eq "func" && $corner eq "SS"} {
  puts "  Ready loop budgets, from the mean core_clk arrival of each partition:"
  puts [format "    %-22s %-6s %8s %8s  %s" pin way "at ps" "limit" "worst path"]
  foreach {pattern direction budget} $budgets {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      fail "no pin $pattern"
      continue
    }
    set limit [expr {$direction eq "input" ? $budget : $period - $uncertainty - $budget}]
    foreach pin $pins {
      set arrival [boundary_arrival $pin $direction]
      if {$arrival eq ""} {
        fail "no arrival at [sta::get_full_name $pin]"
        continue
      }
      set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
      set route [expr {[llength $ends] ? [path_ends [lindex $ends 0]] : "no timed path"}]
      set instance [lindex [split [sta::get_full_name $pin] /] 0]
      if {![info exists reference($instance)]} {
        set reference($instance) [partition_reference $instance]
      }
      set at [expr {$arrival - $reference($instance)}]
      puts [format "    %-22s %-6s %8.1f %8.1f  %s" [sta::get_full_name $pin] $direction $at $limit $route]
      if {$at > $limit} {
        fail [format "%s arrives at %.1f ps, budget %.1f ps" [sta::get_full_name $pin] $at $limit]
      }
    }
  }
  report_checks -path_delay max -through [get_pins {u_bank*/wt_ready u_lookup/miss_ready}] \
    -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
    > $output/ready_loop.rpt
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

dict for {kind items} $setup_problems {
  if {[llength $items]} {
    fail "check_setup: [llength $items] of '$kind', first [lindex $items 0]"
  }
}
set file [open $output/${mode}_${corner}_setup.txt w]
puts $file $setup_messages
close $file

if {[llength $failures]} {
  puts "FLAT TIMING FAIL $name: [llength $failures] problems"
  exit 1
}
puts "FLAT TIMING PASS $name"
