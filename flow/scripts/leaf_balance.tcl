# =============================================================================
# leaf_balance.tcl : clock leaves delayed towards the latest arrivals
# =============================================================================

# The tree builder balances each clock gate's own tree apart from the rest of
# the clock, so gated registers arrive well before the latest leaves. Every
# leaf is delayed towards the latest arrivals by a chain of small buffers,
# first at each clock gate by what all its leaves lack, so that its enable
# keeps the time, and then at each leaf's own buffer.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step   20.0

# Mean arrival in ps at SS of each net that clocks registers or macros, but
# for the masters in skip.
proc leaf_arrivals {{skip {}}} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    foreach {pin corners} $pins {
      set name [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict lappend times $name [expr {[dict get $corners SS] * 1e12}]
      dict set clocks $name $clock
    }
  }
  set leaves {}
  dict for {name values} $times {
    dict set leaves $name [list [dict get $clocks $name] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                             $values]
  }
  return $leaves
}

# The target of each clock lies at its 95th percentile of register arrivals,
# so that a few far leaves do not set it.
proc leaf_targets {leaves} {
  set times {}
  dict for {name leaf} $leaves {
    dict lappend times [lindex $leaf 0] {*}[lindex $leaf 2]
  }
  set targets {}
  dict for {clock values} $times {
    set sorted [lsort -real $values]
    dict set targets $clock [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  }
  return $targets
}

# The clock input of the cell that drives a net.
proc clock_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc gate_above {net} {
  while {[set iterm [clock_input $net]] ne ""} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [$iterm getNet]
  }
  return ""
}

set delay_count 0
proc delay_input {iterm stages} {
  set inst [$iterm getInst]
  set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $::delay_buffer -load_pins $pin \
      -buffer_name clock_delay_$::delay_count -net_name clock_delay_net_$::delay_count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr ::delay_count
  }
}

# Delays every leaf towards its clock's target, the clock gates first.
proc balance_leaves {{skip {}}} {
  global delay_step delay_count

  set arrivals [leaf_arrivals $skip]
  set targets  [leaf_targets $arrivals]
  dict for {clock target} $targets {
    puts [format "Clock %s: leaf balance target %.1f ps at SS" $clock $target]
  }

  set gate_lack {}
  dict for {name leaf} $arrivals {
    lassign $leaf clock mean
    set gate [gate_above [[ord::get_db_block] findNet $name]]
    if {$gate eq ""} {
      continue
    }
    set lack [expr {[dict get $targets $clock] - $mean}]
    if {![dict exists $gate_lack $gate] || $lack < [dict get $gate_lack $gate]} {
      dict set gate_lack $gate $lack
    }
  }
  dict for {gate lack} $gate_lack {
    set stages [expr {int($lack / $delay_step)}]
    if {$stages > 0} {
      delay_input [$gate findITerm CLK] $stages
    }
  }
  puts "Clock gates delayed: $delay_count stages"
  estimate_parasitics -placement

  # Two rounds, because a chain's first stage also loads the net above it.
  foreach round {1 2} {
    set inserted $delay_count
    dict for {name leaf} [leaf_arrivals $skip] {
      lassign $leaf clock mean
      set stages [expr {round(([dict get $targets $clock] - $mean) / $delay_step)}]
      set iterm [clock_input [[ord::get_db_block] findNet $name]]
      if {$stages > 0 && $iterm ne ""} {
        delay_input $iterm $stages
      }
    }
    puts "Leaf balance round $round: [expr {$delay_count - $inserted}] stages"
    estimate_parasitics -placement
  }
}
