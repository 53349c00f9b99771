# =============================================================================
# outline.tcl : partition outlines from the frozen core areas
# =============================================================================

set die_margin   1.08
set channel      10.0
set north_strip  20.0
set south_strip  50.0

set site         [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width   [ord::dbu_to_microns [$site getWidth]]
set row_height   [ord::dbu_to_microns [$site getHeight]]

# Each level's synthesized cell area (synthesis buffers left out, flops at
# the area of their scan twins) with 2% spares, plus its macros, in um2. Both
# were frozen with the RTL, from the synthesis before the bank's slots were
# gated in groups.
set utilization  0.56
set bank_area    [expr {15352.55176 / $utilization}]
set lookup_area  [expr {6147.89224 / $utilization}]

# -----------------------------------------------------------------------------
# Bank height
# -----------------------------------------------------------------------------

# Two bank columns, the lookup and two channels make the die's width, and two
# bank rows, a channel and the two strips its height. The lookup spans both
# bank rows. The bank height that makes the die 2:1 is found by bisection.
proc die_excess {bank_height} {
  global bank_area lookup_area die_margin channel north_strip south_strip
  set bank_die_height   [expr {$bank_height + 2 * $die_margin}]
  set bank_die_width    [expr {$bank_area / $bank_height + 2 * $die_margin}]
  set lookup_height     [expr {2 * $bank_die_height + $channel - 2 * $die_margin}]
  set lookup_die_width  [expr {$lookup_area / $lookup_height + 2 * $die_margin}]
  set die_width         [expr {2 * $bank_die_width + $lookup_die_width + 2 * $channel}]
  set die_height        [expr {$south_strip + 2 * $bank_die_height + $channel + $north_strip}]
  expr {$die_width - 2 * $die_height}
}

set low  20.0
set high 400.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[die_excess $middle] > 0} {
    set low $middle
  } else {
    set high $middle
  }
}

set bank_core_height   [expr {round($low / $row_height) * $row_height}]
set bank_core_width    [expr {ceil($bank_area / $bank_core_height / $site_width) * $site_width}]
set lookup_core_height [expr {round((2 * $bank_core_height + 2 * $die_margin + $channel) / $row_height) * $row_height}]
set lookup_core_width  [expr {ceil($lookup_area / $lookup_core_height / $site_width) * $site_width}]

puts [format "Bank core %.2f x %.2f um, lookup core %.2f x %.2f um" \
        $bank_core_width $bank_core_height $lookup_core_width $lookup_core_height]
