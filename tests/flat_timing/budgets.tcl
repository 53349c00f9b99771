# =============================================================================
# budgets.tcl : partition port budgets read from flat timing
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set output $::env(OUTPUT_DIR)
set levels {moire_bank {u_bank0 u_bank1 u_bank2 u_bank3} moire_lookup {u_lookup}}
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]

# A budget counts from the mean arrival of the partition's register clocks,
# as the partition SDC does (at_mean_arrival), so the reference of each
# instance is measured here in the same way.
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc mean_latency {instance latencies} {
  set total 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {![string match "$instance/*" [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [lindex [dict values $corners] 0]}]
    incr count
  }
  if {!$count} {
    error "no core_clk register in $instance"
  }
  expr {[ps [expr {$total / $count}]]}
}

# The partitions are read as hierarchy, so their pins have no timing node.
# An input is timed at the partition's own loads of the port's net, an output
# at its driver, both inside the partition next to the pin. The required time
# comes from the pin's worst slack, which the timer keeps for every pin.
proc pin_times {instance port direction side} {
  set net [get_nets -quiet "$instance/$port"]
  if {![llength $net]} {
    return {}
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne $direction || [string first / [get_full_name $pin] [string length $instance/]] < 0} {
      continue
    }
    set rise  [get_property $pin arrival_${side}_rise]
    set fall  [get_property $pin arrival_${side}_fall]
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $rise] || ![string is double -strict $fall]
        || ![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set arrival  [tcl::mathfunc::$side $rise $fall]
    set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    if {![llength $found]
        || ($direction eq "input" && $side eq "max" && $arrival > [lindex $found 0])
        || ($direction eq "input" && $side eq "min" && $arrival < [lindex $found 0])} {
      set found [list $arrival $required]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Budgets by port group
# -----------------------------------------------------------------------------

# Setup budgets come from the slow corner, hold budgets from both.
set sides   [expr {$corner eq "SS" ? {max min} : {min}}]
set results [open $output/budgets_$corner.txt w]
puts $results [format "%-14s %-22s %-4s %-5s %6s %9s %9s %9s" level port dir side pins arrival required budget]

set latencies [dict get [::clock_arrival::latencies] core_clk]
set unmatched 0

foreach side $sides {
  sta::worst_slack_cmd $side
  foreach {level instances} $levels {
    set groups [dict create]
    foreach instance $instances {
      set reference [mean_latency $instance $latencies]
      puts "$instance: mean core_clk register latency [format %.1f $reference] ps at $corner"
      foreach pin [get_pins $instance/*] {
        set bit  [lindex [split [get_full_name $pin] /] end]
        set port [regsub {\[\d+\]$} $bit ""]
        if {[regexp {^(clk|ring_clk|scan_en)$} $port]} {
          continue
        }
        set direction [get_property $pin direction]
        set times [pin_times $instance $bit $direction $side]
        if {![llength $times]} {
          incr unmatched
          continue
        }

        # An input budget is the time before the pin, an output budget the
        # time after it, both from the reference arrival. The worst bit of a
        # port has the latest input or the longest time after an output for
        # setup, and the earliest input or the shortest time after an output
        # for hold.
        lassign $times arrival required
        if {$direction eq "input"} {
          set budget [expr {$arrival - $reference}]
          set worse  [expr {$side eq "max" ? "max" : "min"}]
        } elseif {$side eq "max"} {
          set budget [expr {$period + $reference - 30.0 - $required}]
          set worse  max
        } else {
          set budget [expr {$reference + 8.0 - $required}]
          set worse  min
        }
        if {![dict exists $groups $port]} {
          dict set groups $port [list $direction 0 $arrival $required $budget $worse]
        }
        lassign [dict get $groups $port] direction count old_arrival old_required old_budget worse
        if {[tcl::mathfunc::$worse $budget $old_budget] == $budget} {
          set old_arrival  $arrival
          set old_required $required
          set old_budget   $budget
        }
        dict set groups $port [list $direction [incr count] $old_arrival $old_required $old_budget $worse]
      }
    }
    foreach port [lsort [dict keys $groups]] {
      lassign [dict get $groups $port] direction count arrival required budget
      puts $results [format "%-14s %-22s %-4s %-5s %6d %9.1f %9.1f %9.1f" $level $port \
                       [string range $direction 0 2] $side $count $arrival $required $budget]
    }
  }
}
close $results
puts "Partition pins without a timed path: $unmatched"
puts "BUDGETS written to $output/budgets_$corner.txt"
