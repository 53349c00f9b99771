# =============================================================================
# pins.tcl : data bank pin sides
# =============================================================================

# The east edge faces the lookup. The top mirrors the east column of banks, so
# that their lookup side faces it too.
#
# The lookup-side pins start 24 um up the edge, 0.4 um apart a layer. Left free,
# the pin placer put them in the south-east corner beside the last lane pins,
# and the router could not reach both sets there (bank run 12). The fill and
# write-through controls sit over the east end, where their logic lies, so
# that they do not run down a macro channel.
set pin_spacing {-min_distance 0.4}
set_io_pin_constraint -region right:24-104 -pin_names [get_ports {lk_* bank_index* clk rst_n scan_*}]
set_io_pin_constraint -region bottom:*     -pin_names [get_ports {st_valid st_slot*}]
set_io_pin_constraint -region top:200-255  -pin_names [get_ports {fill_valid fill_slot* wt_valid wt_ready}]

# The lane and store buses of a north bank and the write-through and fill
# buses of a south bank cross the other bank of the column on the top's M7,
# where the router counts about six usable tracks a micrometre. These pins
# are spread evenly over the whole edge, in bit order, so that the crossing
# never concentrates.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set margin  2.0
set low_x   [expr {[ord::dbu_to_microns [$die xMin]] + $margin}]
set high_x  [expr {[ord::dbu_to_microns [$die xMax]] - $margin}]
set top_y   [ord::dbu_to_microns [$die yMax]]

proc spread_pins {names low high y} {
  set pitch [expr {max(0.192, floor(($high - $low) / [llength $names] / 0.048) * 0.048)}]
  set x $low
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.300} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set south_pins {}
for {set bit 0} {$bit < 1024} {incr bit} {
  lappend south_pins "lane_data\[$bit\]"
  if {$bit % 4 == 3} {
    set store_bit [expr {$bit / 4}]
    lappend south_pins "st_data\[$store_bit\]"
    if {$store_bit % 8 == 7} {
      lappend south_pins "st_byte_mask\[[expr {$store_bit / 8}]\]"
    }
  }
}
spread_pins $south_pins $low_x $high_x 0.0

set north_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north_pins "wt_data\[$bit\]" "fill_data\[$bit\]"
  if {$bit % 8 == 7} {
    lappend north_pins "wt_byte_mask\[[expr {$bit / 8}]\]"
  }
}
spread_pins $north_pins $low_x $high_x $top_y
