# =============================================================================
# spare_dedicated_clock.tcl : spare flops of one group hung below a leaf
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[string match spare0_flop* [$inst getName]]} {
    lappend flops $inst
  }
}

# A buffer next to the group, driven from the leaf of a working register,
# drives a net that clocks these flops alone: a level below a leaf.
set first  [lindex $flops 0]
set source ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && ![string match spare* [$inst getName]]
      && [$inst findITerm GCLK] eq "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set source [$clock getNet]
    break
  }
}
if {$source eq ""} {
  error "no working register with a clock net"
}
set net    [odb::dbNet_create $block spare0_dedicated_clock]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] dedicated_clock_buffer]
$buffer setLocation {*}[$first getLocation]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $source
[$buffer findITerm Y] connect $net
foreach inst $flops {
  [$inst findITerm CLK] connect $net
}

puts "Moved [llength $flops] spare flops from [$source getName] to [$net getName]"
write_db $env(OUTPUT)
