# =============================================================================
# groute.tcl : top-level global route and repair on its parasitics
# =============================================================================

set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# -----------------------------------------------------------------------------
# Hold delays on the inputs
# -----------------------------------------------------------------------------

# Every input needs about 90 ps of delay at FF to its first register: the
# port budget counts from the earliest register arrival (derate 0.95) and the
# capture from the latest (1.05), on 480 ps of insertion, plus uncertainty
# and the flop's hold time (top run 19, noc_fill_data into u_fill). The tree
# stage's hold repair met that with strings of eight to ten BUFx2 a bit: of
# the 2,838 hold buffers in the north strip above the lookup, 2,004 stood on
# noc_fill_data alone, which left that strip no horizontal track for its own
# nets (the routing stage's overflow in top run 19). Those strings are taken
# out here, and the hold repair below, which may use the kit's delay cells,
# builds the delays again from fewer cells.
proc input_origin {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}
# remove_buffers takes names: given odb objects, or nothing, it removes every
# buffer of the design, the clock tree's too (21,033 in the first attempt), so
# the count of instances is checked after it.
set input_holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
      && [input_origin $inst]} {
    lappend input_holds [$inst getName]
  }
}
puts "Hold buffers on input strings: [llength $input_holds]"
if {[llength $input_holds]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$input_holds
  set removed [expr {$before - [llength [$block getInsts]]}]
  puts "Hold buffers on input strings taken out: $removed"
  if {$removed > [llength $input_holds]} {
    error "remove_buffers took out $removed instances for [llength $input_holds] named"
  }
}

# -----------------------------------------------------------------------------
# Nets across the lookup
# -----------------------------------------------------------------------------

# No horizontal layer crosses the lookup, and the router would rather
# overflow there than detour through a strip (top run 18: the root nets of
# the ring_clk tree, whose root lay in a side channel; top run 22: two scan
# nets into bank 1, driven by repeaters beside bank 0, 180 gcells one wire
# over). The driver of a clock net, or the buffer that drives any net, that
# sits beside the lookup with loads on its far side is moved into the nearer
# strip, over the lookup's middle, where the net can cross.
set lookup_box  [[$block findInst u_lookup] getBBox]
set lookup_mid  [expr {([$lookup_box xMin] + [$lookup_box xMax]) / 2}]
set die_box     [$block getDieArea]
set die_mid_y   [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set south_strip [expr {[$lookup_box yMin] / 2}]
set north_strip [expr {([$lookup_box yMax] + [$die_box yMax]) / 2}]

proc lookup_side {inst} {
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= [$::lookup_box yMin] || $y >= [$::lookup_box yMax]} {
    return ""
  }
  if {$x < [$::lookup_box xMin]} {
    return west
  }
  if {$x > [$::lookup_box xMax]} {
    return east
  }
  return ""
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[$net getSigType] ne "CLOCK" && ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    dict set sides [lookup_side [$iterm getInst]] 1
  }
  if {[dict exists $sides west] && [dict exists $sides east]} {
    set y [expr {[lindex [$inst getLocation] 1] > $die_mid_y ? $north_strip : $south_strip}]
    $inst setLocation $lookup_mid $y
    puts "Net [$net getName] crosses the lookup: [$inst getName] moved into the strip"
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

source flow/top/global_route.tcl
route_globally $reports/7_route_congestion.rpt 20

estimate_parasitics -global_routing
report_corner_slack groute

# -----------------------------------------------------------------------------
# Clock balance on routed clock nets
# -----------------------------------------------------------------------------

# The trunk to the north strip is routed on M7, which the tree stage's clock
# wire model (M5) overstates, so on routed clock nets the north strip's
# registers arrived about 170 ps before the south strip's at SS, and the
# partitions' chains drifted as far: on the routed top the lookup's pin saw
# the clock 300 ps after u_bank0's, and the lookup's registers 540 ps before
# the top's, whose mean sets the port budgets (top run 18). Every group is
# therefore padded here to the latest, SS and FF counted together: each
# strip at its root, and each partition ahead of its clock pin, where its
# registers count at the pin's arrival plus its view's insertion delay.
#
# The padding is done in one round: a second round of incremental routing
# crashed in the router (signal 11 in addDirtyNet during legalization). A pad
# buffer moved the sum by 26 ps in top run 18. The pads stand 2.16 um apart
# along the wire that feeds the head: two that abutted got no guide from the
# incremental route, and their net stayed open (top run 18). They go into the
# same incremental round as the repair, since repair_design after a finished
# incremental round stopped with EST-0104.
proc strip_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[strip_registers [$out getNet]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [sta::get_full_name [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $found
}

# Mean register clock arrival inside a partition behind its clk pin, in ps,
# at one corner, as its views stage wrote it.
proc insertion {partition corner} {
  set file [open $::env(PARTITIONS_DIR)/$partition/$::env(VIEWS)/${partition}_$corner.insertion]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "$partition insertion at $corner is not a number: '$value'"
  }
  return $value
}

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin   [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  expr {([dict get $times core_clk SS] + [dict get $times core_clk FF]) * 1e12}
}

set arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set arrivals [sta::get_full_name $pin] [expr {([dict get $times SS] + [dict get $times FF]) * 1e12}]
}

# groups: name {head pin, arrival of SS and FF added}
set groups {}
foreach side {south north} {
  set root [$block findInst clock_${side}_root]
  set sum  0.0
  set regs [strip_registers [[$root findITerm Y] getNet]]
  foreach name $regs {
    set sum [expr {$sum + [dict get $arrivals $name]}]
  }
  dict set groups $side [list [$root findITerm A] [expr {$sum / [llength $regs]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition [[$inst getMaster] getName]
    set iterm     [$inst findITerm clk]
    set inner     [expr {[insertion $partition SS] + [insertion $partition FF]}]
    dict set groups [$inst getName] [list $iterm [expr {[pin_arrival $iterm] + $inner}]]
  }
}
set latest -1e9
dict for {name group} $groups {
  set latest [expr {max($latest, [lindex $group 1])}]
}

# The pads step from the head's driver back towards the driver's own driver.
set pad_master BUFx4f_ASAP7_75t_L
set pad_count  0
set pad_step   [ord::microns_to_dbu 2.16]

proc head_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
dict for {name group} $groups {
  lassign $group head arrival
  set count [expr {int(round(($latest - $arrival) / 26.0))}]
  puts [format "Clock balance: %s at %.1f ps, %.1f ps before the latest (SS and FF added), %d pads" \
          $name $arrival [expr {$latest - $arrival}] $count]
  if {$count == 0} {
    continue
  }
  set feed   [$head getNet]
  set driver [$feed getFirstOutput]
  set dx     -1.0
  set dy     0.0
  if {$driver ne "NULL"} {
    set from [[$driver getInst] getLocation]
    set back [[[$driver getInst] findITerm A] getNet]
    if {$back ne "NULL" && [$back getFirstOutput] ne "NULL"} {
      set to       [[[$back getFirstOutput] getInst] getLocation]
      set distance [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
      if {$distance > 0} {
        set dx [expr {([lindex $to 0] - [lindex $from 0]) / $distance}]
        set dy [expr {([lindex $to 1] - [lindex $from 1]) / $distance}]
      }
    }
  } else {
    set from [[$head getInst] getLocation]
  }
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {([lindex $from 0] + ($k + 1) * $pad_step * $dx) / double([ord::microns_to_dbu 1.0])}]
    set y [expr {([lindex $from 1] + ($k + 1) * $pad_step * $dy) / double([ord::microns_to_dbu 1.0])}]
    insert_buffer -buffer_cell $pad_master -load_pins [list [head_pin $head]] -location [list $x $y] \
      -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
    incr pad_count
    set head [[[$head getNet] getFirstOutput] getInst]
    set head [$head findITerm A]
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The repair keeps the global-route parasitics of every net that it leaves
# alone and estimates the nets that it changes from their placement: with
# global-route parasitics for those too, it routed each changed net again,
# and hold repair took 6 minutes for its first 40 of 2,896 endpoints (top
# run 19). Hold repair stops with an error at its buffer limit and keeps
# what it has inserted by then.
est::set_parasitics_src placement

# The tree stage copies each clock gate once a leaf, and every copy's scan
# enable joins its gate's net: one net then ran 147 um along the south strip
# from one BUFx16f to 28 gates, which the estimate passed and the routed net
# read at 955 ps of slew (top run 24, 488 slew misses, all at SE pins).
# Cutting every wire at 100 um instead put 10,300 buffers into the strips
# (top run 25a). Each scan-enable net of the clock gates is therefore split
# into groups at most 30 um across, each driven by a buffer at its centre.
proc split_enable_net {net span} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
  }
  set groups 0
  set loads [lsort -real -index 0 $loads]
  while {[llength $loads]} {
    lassign [lindex $loads 0] first_x first_y
    set group {}
    set rest  {}
    foreach load $loads {
      if {[lindex $load 0] - $first_x <= $span && abs([lindex $load 1] - $first_y) <= $span} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins  {}
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
      set iterm [lindex $load 2]
      lappend pins [get_pins "[[$iterm getInst] getName]/SE"]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
      -buffer_name scan_enable_group -net_name scan_enable_group_net
    incr groups
  }
  return $groups
}
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict incr enable_nets [$net getName]
    }
  }
}
set enable_groups 0
dict for {name count} $enable_nets {
  set net [$block findNet $name]
  set box [$net getTermBBox]
  if {$count >= 4 && [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 30.0} {
    incr enable_groups [split_enable_net $net 30.0]
  }
}
puts "Clock-gate scan-enable nets: [dict size $enable_nets], group buffers: $enable_groups"

repair_design
repair_timing -setup -repair_tns 100 -max_iterations 400 -verbose
# The kit's delay cells (HB*xp67) serve hold only: barred with the other
# fractional cells everywhere else, they are freed for this repair, where one
# stands for several BUFx2 in a string.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
if {[catch {repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 20 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7*]
report_corner_slack repaired
set delay_cells 0
foreach inst [$block getInsts] {
  incr delay_cells [string match HB* [[$inst getMaster] getName]]
}
puts "Delay cells after hold repair: $delay_cells"

# No incremental route follows: legalization inside one crashed the router
# (signal 11 in addDirtyNet, top runs 18 and 19), so the routing stage
# routes the repaired placement globally in a session of its own.
detailed_placement -max_displacement {40 40}

# Hold cells that the legalizer moves far from their nets drive the detour
# themselves. In top run 24, 110 delay cells of the wt_data strings up the
# 8.6 um channel east of the lookup spilled 20 to 53 um along the channel
# between the south and north banks; one HB4xp67 then drove 27.5 fF at
# 639 ps of slew, the worst setup path (-188.2 ps) and six of the capacitance
# misses, while its path kept 180 ps more hold than it needed. Their count is
# logged, and slew and load are repaired on the legalized placement.
proc far_hold_cells {limit} {
  set far 0
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    lassign [$inst getLocation] x y
    set out_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
    set out_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
    if {[ord::dbu_to_microns [expr {$out_x + $out_y}]] > $limit} {
      incr far
    }
  }
  return $far
}
puts "Hold cells more than 20 um outside their nets: [far_hold_cells 20.0]"
repair_design -slew_margin 10 -cap_margin 10
report_corner_slack legalized

# That repair buffers and sizes the far hold cells' nets and takes back some
# of their delay (FF hold from -10.2 to -54.1 ps, top run 25b), so a second
# hold round follows, and the new cells are legalized with the rest.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
if {[catch {repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 20 -verbose} message]} {
  puts "Second hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7*]
detailed_placement -max_displacement {40 40}
puts "Hold cells more than 20 um outside their nets, after the second round: [far_hold_cells 20.0]"
report_corner_slack repaired2

check_placement -verbose
report_design_area

write_db $build/7_groute.odb
