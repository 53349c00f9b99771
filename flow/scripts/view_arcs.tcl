# =============================================================================
# view_arcs.tcl : derated and slew-indexed check arcs of a view
# =============================================================================

# -----------------------------------------------------------------------------
# Derates of the SDC
# -----------------------------------------------------------------------------

# The model writer sets every derate of the SDC aside, so the derates are
# recorded as the SDC is read and applied to the delays by annotation.
proc read_sdc_derates {file} {
  set ::sdc_derates {}
  rename ::set_timing_derate ::sdc_set_timing_derate
  proc ::set_timing_derate {args} {
    lappend ::sdc_derates $args
    uplevel 1 [list ::sdc_set_timing_derate {*}$args]
  }
  set failed [catch {read_sdc $file} message]
  rename ::set_timing_derate {}
  rename ::sdc_set_timing_derate ::set_timing_derate
  if {$failed} {
    error $message
  }

  set factors [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
  foreach call $::sdc_derates {
    set kinds   {}
    set side    ""
    set value   ""
    set objects {}
    foreach word $call {
      switch -- $word {
        -early       { set side early }
        -late        { set side late }
        -cell_delay  { lappend kinds cell }
        -net_delay   { lappend kinds net }
        default {
          if {[string match -* $word]} {
            error "views: set_timing_derate $word is not carried into the check arcs"
          } elseif {$value eq ""} {
            set value $word
          } else {
            set objects $word
          }
        }
      }
    }
    if {$side eq "" || $value eq ""} {
      error "views: set_timing_derate $call has no side or factor"
    }
    if {![llength $kinds]} {
      set kinds {cell net}
    }
    if {![llength $objects]} {
      foreach kind $kinds {
        dict set factors $kind,$side $value
      }
      continue
    }
    if {$kinds ne "cell"} {
      error "views: set_timing_derate on objects is carried for -cell_delay only"
    }
    foreach object $objects {
      dict set factors cell,$side,[get_name $object] $value
    }
  }
  return $factors
}

# -----------------------------------------------------------------------------
# SDF scaling
# -----------------------------------------------------------------------------

# Each (min::max) pair of an IOPATH or INTERCONNECT is rewritten: derated
# scales min by the early factor and max by the late one, earliest gives
# max the min value.
proc scale_sdf {input output factors mode} {
  set in  [open $input]
  set out [open $output w]
  set cell ""
  while {[gets $in line] >= 0} {
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
      puts $out $line
      continue
    }
    if {[string first IOPATH $line] >= 0} {
      set kind cell
    } elseif {[string first INTERCONNECT $line] >= 0} {
      set kind net
    } else {
      puts $out $line
      continue
    }
    set early [dict get $factors $kind,early]
    set late  [dict get $factors $kind,late]
    if {$kind eq "cell" && [dict exists $factors cell,early,$cell]} {
      set early [dict get $factors cell,early,$cell]
    }
    if {$kind eq "cell" && [dict exists $factors cell,late,$cell]} {
      set late [dict get $factors cell,late,$cell]
    }
    set map {}
    foreach {pair low high} [regexp -all -inline {\(([-0-9.eE+]+)::([-0-9.eE+]+)\)} $line] {
      if {$mode eq "derated"} {
        lappend map $pair [format "(%.4f::%.4f)" [expr {$low * $early}] [expr {$high * $late}]]
      } else {
        lappend map $pair [format "(%.4f::%.4f)" $low $low]
      }
    }
    puts $out [string map $map $line]
  }
  close $in
  close $out
}

# -----------------------------------------------------------------------------
# Check arcs
# -----------------------------------------------------------------------------

# Constraint values of a model by pin, related pin, check and edge.
proc read_check_values {file} {
  set values [dict create]
  set in [open $file]
  set pin ""
  set related ""
  set type ""
  set edge ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      continue
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      dict set values $pin|$related|$type|$edge $value
      set edge ""
    }
  }
  close $in
  return $values
}

# Latest less earliest arrival at each output, by edge. The model writer
# gives a clock-to-output arc the latest of the paths to its output, which
# for an output fed by several registers (a read mux) is later than the path
# that sets hold.
proc output_spread {} {
  set spread [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late  {}
      set early {}
      foreach end [find_timing_paths -path_delay max -${edge}_to $port -unconstrained] {
        lappend late [$end data_arrival_time]
      }
      foreach end [find_timing_paths -path_delay min -${edge}_to $port -unconstrained] {
        lappend early [$end data_arrival_time]
      }
      if {[llength $late] && [llength $early]} {
        set gap [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
        dict set spread $name|$edge [sta::time_sta_ui $gap]
      }
    }
  }
  return $spread
}

# The view takes its delay arcs from one model and its check arcs as tables
# over the input transition. A table holds the derated check at the first
# transition plus the underated change with the transition, which is data
# path delay and is scaled by the late factor for setup and the early one
# for hold.
proc write_view {delay_model derated plain transitions factors spread output} {
  set table [format "input_transition_%d" [llength $transitions]]
  set index [join $transitions ", "]
  set first [lindex $plain 0]

  set in  [open $delay_model]
  set out [open $output w]
  set pin ""
  set related ""
  set type ""
  set edge ""
  set delay_edge ""
  set tables 0
  set shifted 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:} $line]} {
      puts $out $line
      puts $out ""
      puts $out "  lu_table_template($table) {"
      puts $out "    variable_1 : constrained_pin_transition;"
      puts $out "    index_1(\"$index\");"
      puts $out "  }"
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> delay_edge]} {
      puts $out $line
      continue
    }
    if {$delay_edge ne "" && [regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent list rest]} {
      set shift [expr {[dict exists $spread $pin|$delay_edge] ? [dict get $spread $pin|$delay_edge] : 0.0}]
      set delay_edge ""
      if {$shift != 0.0} {
        set list [join [lmap value [split $list ,] {format "%.5f" [expr {[string trim $value] - $shift}]}] ", "]
        incr shifted
      }
      puts $out "${indent}values(\"$list\")$rest"
      continue
    }
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      puts $out "$indent${edge}_constraint($table)$rest"
      continue
    }
    if {$edge ne "" && [regexp {^(\s*)values\("[^"]+"\)(.*)$} $line -> indent rest]} {
      set key $pin|$related|$type|$edge
      set edge ""
      if {![dict exists $derated $key]} {
        error "views: no derated check for $key"
      }
      set side [expr {[string match hold* $type] || [string match removal* $type] ? "early" : "late"}]
      set factor [dict get $factors cell,$side]
      set base [dict get $derated $key]
      set row {}
      foreach values $plain {
        if {![dict exists $values $key]} {
          error "views: no check for $key at every input transition"
        }
        lappend row [format "%.5f" [expr {$base + $factor * ([dict get $values $key] - [dict get $first $key])}]]
      }
      puts $out "${indent}values(\"[join $row {, }]\")$rest"
      incr tables
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return [list $tables $shifted]
}
