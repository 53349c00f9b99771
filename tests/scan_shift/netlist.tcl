# =============================================================================
# netlist.tcl : netlist, chain table and bench ports of a level
# =============================================================================

source [file join [file dirname [info script]] chains.tcl]

set block  [ord::get_db_block]
set level  [$block getName]
set output $env(OUTPUT_DIR)

# A stepping builds in a folder of its own name, so the files below are
# named by the block.
puts "Block $level"

# A final netlist is simulated as it is.
if {$env(NETLIST) eq ""} {
  write_verilog $output/$level.v
}

# -----------------------------------------------------------------------------
# Cells without a model
# -----------------------------------------------------------------------------

# Tap, fill and decap cells have no logic, and the clock gate has no model
# from Liberty, so both are listed for the run script.
set physical    [open $output/$level.physical.v w]
set clock_gates [open $output/$level.clock_gates w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach name [lsort [dict keys $masters]] {
  set master [dict get $masters $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $physical "module $name ();\nendmodule\n"
  } elseif {[string match ICG* $name]} {
    puts $clock_gates $name
  }
}
close $physical
close $clock_gates

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------

# A line holds the chain, its flops and its inversions, with those of the
# blocks that it crosses added from their own tables.
proc block_chain {output master inner} {
  set file [open $output/$master.chains]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[lindex $line 0] == $inner} {
      return [lrange $line 1 2]
    }
  }
  error "$master has no chain $inner in its table"
}

set table [open $output/$level.chains w]
set count [chain_count $block]
for {set index 0} {$index < $count} {incr index} {
  lassign [trace_chain $block $index] flops length inversions blocks
  foreach crossed $blocks {
    lassign [block_chain $output {*}$crossed] inner_length inner_inversions
    incr length     $inner_length
    incr inversions $inner_inversions
  }
  puts $table [list $index $length $inversions]
  puts [format "Chain %2d: %5d flops, %5d inversions, %d blocks crossed" \
          $index $length $inversions [llength $blocks]]
}
close $table

# -----------------------------------------------------------------------------
# Bench instance
# -----------------------------------------------------------------------------

# Clock ports take the shift clock, scan_en is held high, and every other
# input is held low.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  dict set ports $base [$bterm getIoType]
}

set instance [open $output/scan_shift_dut.svh w]
puts $instance "  $level dut ("
set connections {}
foreach base [lsort [dict keys $ports]] {
  set direction [dict get $ports $base]
  if {$base eq "scan_en"} {
    set value "1'b1"
  } elseif {$base in {scan_in scan_out}} {
    set value $base
  } elseif {$direction ne "INPUT"} {
    set value ""
  } elseif {[string match *clk $base]} {
    set value "shift_clock"
  } else {
    set value "'0"
  }
  lappend connections [format "    .%-24s (%s)" $base $value]
}
puts $instance [join $connections ",\n"]
puts $instance "  );"
close $instance

set parameters [open $output/scan_shift_chains.svh w]
set lengths    {}
set parities   {}
set file [open $output/$level.chains]
foreach line [split [string trim [read $file]] \n] {
  lappend lengths  [lindex $line 1]
  lappend parities [expr {[lindex $line 2] % 2}]
}
close $file
puts $parameters "  localparam string LEVEL           = \"$level\";"
puts $parameters "  localparam int    CHAINS          = $count;"
puts $parameters "  localparam int    LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $parameters "  localparam bit    INVERT \[CHAINS\] = '{[join $parities {, }]};"
close $parameters
