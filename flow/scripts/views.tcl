# =============================================================================
# views.tcl : LEF and one Liberty view of a routed level
# =============================================================================

# One corner is loaded a session, because a session with several gives every
# view the slow corner's clock-to-output.
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/block_lef.tcl
source flow/scripts/view_arcs.tcl

# The kit has one set of extraction rules, so every corner reads the SPEF of
# the final stage. The constraints are read again after it, so that the port
# budgets count from the mean arrival with extracted wires. Views of the
# clock tree stage (SPEF=none) take placement parasitics, so that the top's
# tree can allow for the partitions' insertion delay before they are routed.
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : "$build/8_final.spef"}]
if {$spef eq "none"} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set derates [read_sdc_derates $env(SDC)]
set_propagated_clock [all_clocks]

set views $build/[expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "routed_views"}]
file mkdir $views

if {$corner eq "SS"} {
  write_block_lef $views/$level.lef
}

# The mean clock arrival of the level's registers behind its clk pin, in ps,
# which the top balances against. The view's own clock-tree arcs give only
# the earliest and latest sinks, and their midpoint read 59 ps above the
# registers' mean at FF, where 144 spare flops on long leaves set the latest
# (bank run 13).
set insertion_file [open $views/${level}_$corner.insertion w]
puts $insertion_file [format "%.2f" [mean_clock_arrival core_clk $corner]]
close $insertion_file

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

set work $views/${level}_$corner.models
file mkdir $work
set library ${level}_$corner
set inputs [all_inputs -no_clocks]

# A check arc of the model is a single value taken at an ideal input edge,
# which hides the slow edges of long top wires, so the checks are written
# once for each input transition of the table.
set transitions {5 80 320 640}
set plain {}
foreach transition $transitions {
  set_input_transition $transition $inputs
  write_timing_model -library_name $library -cell_name $level $work/plain_$transition.lib
  lappend plain [read_check_values $work/plain_$transition.lib]
}
set_input_transition [lindex $transitions 0] $inputs

write_sdf -digits 4 -no_timestamp -no_version $work/delays.sdf
scale_sdf $work/delays.sdf $work/derated.sdf $derates derated
read_sdf $work/derated.sdf
write_timing_model -library_name $library -cell_name $level $work/derated.lib
set derated [read_check_values $work/derated.lib]

# The top derates the delay arcs itself. The model writer gives them the
# latest delays and the latest path, so the view of the hold corner is
# written from the earliest delays, and each clock-to-output arc is moved
# to the earliest path.
set spread [dict create]
if {$corner eq "FF"} {
  scale_sdf $work/delays.sdf $work/earliest.sdf $derates earliest
  read_sdf $work/earliest.sdf
  write_timing_model -library_name $library -cell_name $level $work/earliest.lib

  # The spread is measured on the annotated delays alone, since the SDC's
  # derates would part the early and late arrivals of every path.
  unset_timing_derate
  set spread [output_spread]
  set delay_model $work/earliest.lib
} else {
  set delay_model $work/plain_[lindex $transitions 0].lib
}

lassign [write_view $delay_model $derated $plain $transitions $derates $spread $views/${level}_$corner.lib] \
  tables shifted
puts "Views: $tables check tables, $shifted clock-to-output tables moved, in $views/${level}_$corner.lib"
file delete -force $work
