# =============================================================================
# views.tcl : abstract and timing view of the routed top at one corner
# =============================================================================

# The partitions' views stand in for their instances. They are read ahead of
# the flow's views script, whose loader then reads the standard cells, the
# database and the SDC.
foreach lib $env(BLOCK_LIBS) {
  read_liberty $lib
}

# The top's flat instance names hold slashes (u_response/u_west_lanes/_1021_),
# which the SDF writer escapes and the reader then cannot find, so 21,067 of
# the top's 37,568 cells kept their plain delays in the derated and earliest
# models (top run 22). Each annotation file is read with the slashes plain.
rename read_sdf read_sdf_escaped

proc read_sdf {args} {
  set file [lindex $args end]
  set in [open $file]
  set text [read $in]
  close $in
  set plain [open $file.plain w]
  puts -nonewline $plain [string map {\\/ /} $text]
  close $plain
  read_sdf_escaped {*}[lrange $args 0 end-1] $file.plain
}

source flow/scripts/views.tcl
