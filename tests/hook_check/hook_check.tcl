# =============================================================================
# hook_check.tcl : B0 hooks in an A0 lookup database or netlist
# =============================================================================

set platform $::env(PLATFORM_DIR)
set input    $::env(HOOK_INPUT)

if {![file isfile $input]} {
  puts "HOOK CHECK FAIL: $input not found"
  exit 1
}
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fake*.lef] {
    read_lef $lef
  }
  read_verilog $input
  link_design moire_lookup
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "moire_lookup"} {
  puts "HOOK CHECK FAIL: $input holds no moire_lookup"
  exit 1
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

set misses {}

proc miss {hook what} {
  lappend ::misses "$hook: $what"
}

# The database escapes the brackets of a bit that a flattened name holds.
proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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

proc master_of {inst} {
  [$inst getMaster] getName
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc single_input {inst} {
  regexp {^(BUF|INV|HB)} [master_of $inst]
}

# The flop behind a net, through buffers and inverters only.
proc register_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[sequential $driver]} {
      return $driver
    }
    if {![single_input $driver]} {
      return ""
    }
    set net [[lindex [inputs_of $driver] 0] getNet]
  }
  return ""
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Whether a net reaches a pin through at most a few gates.
proc reaches {net target {depth 0}} {
  foreach iterm [loads_of $net] {
    if {$iterm eq $target} {
      return 1
    }
    set inst [$iterm getInst]
    if {$depth >= 6 || [sequential $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc flop_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [sequential $inst]} {
      return $inst
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Occupancy count
# -----------------------------------------------------------------------------

set hook "occupancy count"
set found 0
for {set bit 0} {$bit < 6} {incr bit} {
  set name "u_replay.hook_occupancy\[$bit\]"
  set net [net_named $name]
  if {$net eq "NULL"} {
    miss $hook "net $name is missing"
    continue
  }
  if {[register_behind $net] eq ""} {
    miss $hook "net $name is not driven from a register"
    continue
  }
  if {![llength [loads_of $net]]} {
    miss $hook "net $name has no load"
    continue
  }
  incr found
}
lappend table [list $hook "u_replay.hook_occupancy\[5:0\]" "$found of 6 bits registered"]

# -----------------------------------------------------------------------------
# Arbiter select
# -----------------------------------------------------------------------------

set hook "arbiter select"
set net  [net_named hook_replay_wins]
set note ""
if {$net eq "NULL"} {
  miss $hook "net hook_replay_wins is missing"
} elseif {[driver_of $net] eq ""} {
  miss $hook "net hook_replay_wins has no driver"
} else {
  set buffers {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match u_replay_wins.* [$inst getName]] && [string match BUF* [master_of $inst]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1 || [llength [loads_of $net]] != 1} {
    set loads [lmap iterm [loads_of $net] {format "%s (%s)" [[$iterm getInst] getName] [master_of [$iterm getInst]]}]
    if {![llength $loads]} {
      set loads nothing
    }
    miss $hook "hook_replay_wins drives [join $loads {, }], not the buffer u_replay_wins alone"
  } else {
    set buffer [lindex $buffers 0]
    set after  [[$buffer findITerm Y] getNet]
    if {$after eq "NULL" || ![llength [loads_of $after]]} {
      miss $hook "buffer [$buffer getName] drives nothing"
    } else {
      set note "[$buffer getName] ([master_of $buffer]) drives [llength [loads_of $after]] pins"
    }
  }
}
lappend table [list $hook hook_replay_wins $note]

# -----------------------------------------------------------------------------
# Reserved status bit
# -----------------------------------------------------------------------------

set hook "reserved status bit"
set note ""
set flop [flop_named {u_status.hook_status_reserved*}]
set tie  [net_named u_status.hook_status_tie]
set bit  [net_named u_status.hook_status_reserved]
if {$flop eq ""} {
  miss $hook "no flop u_status.hook_status_reserved"
} elseif {$bit eq "NULL" || [register_behind $bit] ne $flop} {
  miss $hook "net u_status.hook_status_reserved is not the output of [$flop getName]"
} elseif {$tie eq "NULL"} {
  miss $hook "net u_status.hook_status_tie is missing"
} elseif {[driver_of $tie] eq "" || ![string match TIELO* [master_of [driver_of $tie]]]} {
  miss $hook "net u_status.hook_status_tie is not driven by a tie-low cell"
} elseif {![reaches $tie [$flop findITerm D]]} {
  miss $hook "the tie cell does not reach the data input of [$flop getName]"
} else {
  set note "[[driver_of $tie] getName] ([master_of [driver_of $tie]]) feeds [$flop getName]"
}
lappend table [list $hook u_status.hook_status_reserved $note]

# -----------------------------------------------------------------------------
# Status write-one strobe
# -----------------------------------------------------------------------------

set hook "status write strobe"
set note ""
set flop   [flop_named {u_status.hook_status_write_q*}]
set strobe [net_named u_status.hook_status_write]
if {$strobe eq "NULL"} {
  miss $hook "net u_status.hook_status_write is missing"
} elseif {[driver_of $strobe] eq ""} {
  miss $hook "net u_status.hook_status_write has no driver"
} elseif {$flop eq ""} {
  miss $hook "no kept flop u_status.hook_status_write_q"
} elseif {![reaches $strobe [$flop findITerm D]]} {
  miss $hook "net u_status.hook_status_write has [llength [loads_of $strobe]] loads and does not reach [$flop getName]"
} else {
  set note "driven by [[driver_of $strobe] getName], kept by [$flop getName]"
}
lappend table [list $hook u_status.hook_status_write $note]

# -----------------------------------------------------------------------------
# Held candidate and replay issue
# -----------------------------------------------------------------------------

set hook "held candidate"
set net  [net_named u_replay.hook_candidate_held]
set note ""
if {$net eq "NULL"} {
  miss $hook "net u_replay.hook_candidate_held is missing"
} elseif {[register_behind $net] eq ""} {
  miss $hook "net u_replay.hook_candidate_held is not driven from a register"
} else {
  set buffers {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match u_replay.u_candidate_held.* [$inst getName]] && [string match BUF* [master_of $inst]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    miss $hook "u_replay.hook_candidate_held does not drive the buffer u_replay.u_candidate_held"
  } else {
    set note "[[lindex $buffers 0] getName] ([master_of [lindex $buffers 0]])"
  }
}
lappend table [list $hook u_replay.hook_candidate_held $note]

set hook "replay issue"
set net  [net_named u_replay.hook_replay_issue]
set note ""
if {$net eq "NULL"} {
  miss $hook "net u_replay.hook_replay_issue is missing"
} elseif {[driver_of $net] eq "" || ![string match u_replay.u_replay_issue.* [[driver_of $net] getName]]} {
  miss $hook "net u_replay.hook_replay_issue is not driven by the buffer u_replay.u_replay_issue"
} elseif {![llength [loads_of $net]]} {
  miss $hook "net u_replay.hook_replay_issue has no load"
} else {
  set note "driven by [[driver_of $net] getName], [llength [loads_of $net]] loads"
}
lappend table [list $hook u_replay.hook_replay_issue $note]

# -----------------------------------------------------------------------------
# Waiting replay claim
# -----------------------------------------------------------------------------

set hook "replay claim"
set left    [net_named hook_replay_left]
set waiting [net_named hook_replay_waiting]
set note ""
if {$left eq "NULL" || $waiting eq "NULL"} {
  miss $hook "net hook_replay_left or hook_replay_waiting is missing"
} elseif {[driver_of $left] eq "" || [driver_of $waiting] eq ""} {
  miss $hook "net hook_replay_left or hook_replay_waiting has no driver"
} else {
  set buffers {}
  foreach iterm [loads_of $left] {
    set inst [$iterm getInst]
    if {[string match u_replay_held.* [$inst getName]] && [string match BUF* [master_of $inst]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    miss $hook "hook_replay_left does not drive the buffer u_replay_held"
  } else {
    set note "[[lindex $buffers 0] getName] ([master_of [lindex $buffers 0]]), hook_replay_waiting driven"
  }
}
lappend table [list $hook hook_replay_left $note]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "Hooks of $input:"
puts [format "  %-20s %-32s %s" hook net found]
foreach row $table {
  lassign $row hook net note
  puts [format "  %-20s %-32s %s" $hook $net [expr {$note eq "" ? "MISSING" : $note}]]
}
foreach line $misses {
  puts "  missing $line"
}
if {[llength $misses]} {
  puts "HOOK CHECK FAIL: [llength $misses] of the B0 hooks missing or broken in $input"
  exit 1
}
puts "HOOK CHECK PASS: every B0 hook is in $input"
