# =============================================================================
# moire_l1d.func.sdc : top level, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The scan enable is held low by case analysis because no chain shifts in functional mode.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' timing views carry no transition limit on their pins, so the
# cells' own limit is set on the whole design, and a long wire into a
# partition is held to it too.
set_max_transition 320 [current_design]

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# core_clk interfaces
# -----------------------------------------------------------------------------

# load-store unit
set lsu_inputs  [get_ports -filter "direction == input"  lsu_*]
set lsu_outputs [get_ports -filter "direction == output" lsu_*]
set_input_delay  {*}$core_outside -max 500 $lsu_inputs
set_input_delay  {*}$core_outside -min 0   $lsu_inputs
set_output_delay {*}$core_outside -max 450 $lsu_outputs
set_output_delay {*}$core_outside -min 0   $lsu_outputs

# network-on-chip request and fill
set noc_inputs  [get_ports -filter "direction == input"  noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay  {*}$core_outside -max 610 $noc_inputs
set_input_delay  {*}$core_outside -min 0   $noc_inputs
set_output_delay {*}$core_outside -max 610 $noc_outputs
set_output_delay {*}$core_outside -min 0   $noc_outputs

# L2 TLB
set l2tlb_inputs  [get_ports -filter "direction == input"  l2tlb_*]
set l2tlb_outputs [get_ports -filter "direction == output" l2tlb_*]
set_input_delay  {*}$core_outside -max 555 $l2tlb_inputs
set_input_delay  {*}$core_outside -min 0   $l2tlb_inputs
set_output_delay {*}$core_outside -max 555 $l2tlb_outputs
set_output_delay {*}$core_outside -min 0   $l2tlb_outputs

# The chains are idle while scan_en is low, but their ports stay timed, with
# 100 ps outside the block each way. Their pins on the west edge lie up to
# 600 um from the far partitions.
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[3]  scan_in[4]  scan_in[6]  scan_in[7]
                              scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[3]  scan_out[4]  scan_out[6]  scan_out[7]
                              scan_out[8]  scan_out[9]  scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core_outside -max 100 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# -----------------------------------------------------------------------------
# ring_clk interfaces
# -----------------------------------------------------------------------------

# register ring
set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ring scan chains of the top and the lookup
set ring_scan_in  [get_ports {scan_in[2]  scan_in[5]}]
set ring_scan_out [get_ports {scan_out[2] scan_out[5]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0    $ring_scan_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous and reach only their synchronizers, so they are
# bounded in delay and carry no hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# rst_n enters the data pin of the core reset synchronizer, which is an
# endpoint of core_clk. It gets an input delay of 0 on core_clk so that the
# bound above has a start point. The value is no budget, because the
# synchronizer absorbs any arrival.
set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# -----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------

# The ring head passes requests and read data by a four-phase handshake through
# two-flop synchronizers, and the data it carries is stable before the request
# toggles. Each crossing is bounded to one core period instead of being timed
# against the unrelated edge, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
