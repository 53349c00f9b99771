# =============================================================================
# pins.tcl : top-level pin sides
# =============================================================================

# Pin regions follow the placed partitions, so this runs at the floorplan and
# again after the first global placement.
set block [ord::get_db_block]

proc pin_microns {value} {
  return [ord::dbu_to_microns $value]
}

proc bit_names {port low count} {
  set names {}
  for {set i $low} {$i < $low + $count} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

# x range of some partition pins, widened about its centre where a group of
# count pins needs more room at a 0.192 um pitch, and kept on the die
proc pin_span {insts pattern count} {
  set low  1e9
  set high -1e9
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box  [$iterm getBBox]
        set low  [expr {min($low,  [pin_microns [$box xMin]])}]
        set high [expr {max($high, [pin_microns [$box xMax]])}]
      }
    }
  }
  set needed [expr {$count * 0.192}]
  if {$high - $low < $needed} {
    set centre [expr {($low + $high) / 2.0}]
    set low    [expr {$centre - $needed / 2.0}]
    set high   [expr {$centre + $needed / 2.0}]
  }
  set die_width [pin_microns [[[ord::get_db_block] getDieArea] xMax]]
  set shift [expr {max(0.0, -$low) - max(0.0, $high - $die_width)}]
  return [format "%.3f-%.3f" [expr {$low + $shift}] [expr {$high + $shift}]]
}

# -----------------------------------------------------------------------------
# Placed partitions
# -----------------------------------------------------------------------------

foreach index {0 1 2 3} {
  set bank($index) [$block findInst u_bank$index]
}
set lookup [$block findInst u_lookup]

set bank_column(west) [list $bank(0) $bank(2)]
set bank_column(east) [list $bank(1) $bank(3)]
set sector_column {0 west 1 east 2 west 3 east}

set south_strip_top [pin_microns [[$bank(2) getBBox] yMin]]

# -----------------------------------------------------------------------------
# South edge: load-store unit
# -----------------------------------------------------------------------------

# Store data enters below its bank's column.
set store_pins(west) {}
set store_pins(east) {}
dict for {sector side} $sector_column {
  lappend store_pins($side) {*}[bit_names lsu_req_data [expr {256 * $sector}] 256]
}
foreach side {west east} {
  set_io_pin_constraint -pin_names $store_pins($side) \
    -region bottom:[pin_span $bank_column($side) st_* [llength $store_pins($side)]]
}

# The byte mask decides in the cycle of its arrival whether a store is
# partial, and that decision ends at the lookup's request pins, so the mask
# enters below the lookup. The pin placer leaves a region this narrow empty
# while wider ones overlap it, so these pins are placed one by one.
lassign [split [pin_span [list $lookup] req_* 128] -] mask_low mask_high
set mask_x [expr {($mask_low + $mask_high) / 2.0 - 64 * 0.192}]
for {set bit 0} {$bit < 128} {incr bit} {
  place_pin -pin_name "lsu_req_byte_mask\[$bit\]" -layer M5 -location [list $mask_x 0.0] \
    -pin_size {0.024 0.300} -force_to_die_boundary
  set mask_x [expr {$mask_x + 0.192}]
}

# The core clock enters at the lookup's foot, beside the mask pins, so that
# the chains to the four banks' side channels and the lookup are all short
# and of like length. The pin placer had put it among the load-store pins,
# 235 um west of the lookup (top run 16).
place_pin -pin_name clk -layer M5 -location [list [expr {$mask_x + 1.92}] 0.0] \
  -pin_size {0.024 0.300} -force_to_die_boundary

set_io_pin_constraint -region bottom:* -pin_names {
  lsu_req_valid lsu_req_ready lsu_req_va* lsu_req_store lsu_req_sector_mask* lsu_req_lane_mask*
  lsu_req_word_offset* lsu_req_warp* lsu_req_reg* lsu_rsp_*
}

# -----------------------------------------------------------------------------
# North edge: network-on-chip and L2 TLB
# -----------------------------------------------------------------------------

# Request data and byte masks leave above their bank's column, in line with
# the column's write-through pins.
set request_pins(west) {}
set request_pins(east) {}
dict for {sector side} $sector_column {
  lappend request_pins($side) {*}[bit_names noc_req_data      [expr {256 * $sector}] 256] \
                              {*}[bit_names noc_req_byte_mask [expr {32 * $sector}]  32]
}
foreach side {west east} {
  set_io_pin_constraint -pin_names $request_pins($side) \
    -region top:[pin_span $bank_column($side) wt_* [llength $request_pins($side)]]
}

# Fill, NoC control and the L2 TLB lie near the centre, over the lookup.
set centre_pins {
  noc_req_valid noc_req_ready noc_req_kind noc_req_line* noc_req_sector_mask* noc_req_id*
  noc_fill_* l2tlb_*
}
set_io_pin_constraint -pin_names $centre_pins \
  -region top:[pin_span [list $lookup] * [llength [get_ports $centre_pins]]]

# -----------------------------------------------------------------------------
# West edge: register ring, scan and core reset
# -----------------------------------------------------------------------------

# The bank columns reach the west edge, so its pins stay beside the strips:
# the ring beside the north strip, where its stages are, and scan and the core
# reset beside the south strip.
set north_strip_low [pin_microns [[$bank(0) getBBox] yMax]]
set die_height      [pin_microns [[$block getDieArea] yMax]]
set_io_pin_constraint -pin_names {ring_*} -region left:[format "%.3f-%.3f" $north_strip_low $die_height]
set_io_pin_constraint -pin_names {scan_* rst_n} -region left:[format "0-%.3f" $south_strip_top]
