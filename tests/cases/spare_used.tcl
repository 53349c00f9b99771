# =============================================================================
# spare_used.tcl : lookup with two spares used and one removed
# =============================================================================

set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  return $inst
}

# The inverter of group 3 takes scan_en and drives input A of the group's NAND.
# Spare gates are dont_touch, so each is released for its change and held again.
set inverter [spare spare3_invx2]
set nand     [spare spare3_nand2x1]
set link     [odb::dbNet_create $block spare3_case_link]
$inverter setDoNotTouch 0
$nand     setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect [[$block findBTerm scan_en] getNet]
[$inverter findITerm Y] connect $link
[$nand findITerm A] disconnect
[$nand findITerm A] connect $link
$inverter setDoNotTouch 1
$nand     setDoNotTouch 1

# The buffer of group 5 is removed, as no metal-only change can do.
set buffer [spare spare5_bufx2]
$buffer setDoNotTouch 0
odb::dbInst_destroy $buffer

puts "Used spare3_invx2 and spare3_nand2x1, removed spare5_bufx2"
write_db $env(OUTPUT)
