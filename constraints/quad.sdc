# ----------------------------------------------------------------------------
# quad.sdc  Lane quad clocks, port budgets and crossings
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

if {![info exists sdc_mode]} {
  set sdc_mode func
}

if {$sdc_mode eq "func"} {
  set vclk_period 1250
  set hclk_period 2000
  set shifting    0
} else {
  set vclk_period 10000
  set hclk_period 10000
  set shifting    1
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name vclk -period $vclk_period [get_ports vclk]
set_clock_uncertainty -setup 40 [get_clocks vclk]
set_clock_uncertainty -hold  10 [get_clocks vclk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ============================================================================
# Test controls
# ============================================================================

# Scan enable is low in functional mode and high while shifting. The flow
# leaves it free, so that shift paths get hold repair.
set_case_analysis $shifting [get_ports scan_en]

# Test mode bypasses the reset synchronizers while shifting and is low in
# functional mode. The flow leaves it free as well.
set_case_analysis $shifting [get_ports test_mode]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The strip's memories have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Boundary
# ============================================================================

# Left out while the timing views are written, because the view would fold
# the clock port's driver into every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set vclk_arrival [at_mean_arrival vclk]
set hclk_arrival [at_mean_arrival hclk]

# ============================================================================
# Operations, north, vclk
# ============================================================================

set op_inputs  [get_ports -filter "direction == input"  op_*]
set op_outputs [get_ports -filter "direction == output" op_*]
set_input_delay  {*}$vclk_arrival -max 625 $op_inputs
set_input_delay  {*}$vclk_arrival -min 0   $op_inputs
set_output_delay {*}$vclk_arrival -max 625 $op_outputs
set_output_delay {*}$vclk_arrival -min 0   $op_outputs

# ============================================================================
# Load-return and store links, west, vclk
# ============================================================================

set link_inputs  [get_ports -filter "direction == input"  {lr_* st_*}]
set link_outputs [get_ports -filter "direction == output" {lr_* st_*}]
set_input_delay  {*}$vclk_arrival -max 680 $link_inputs
set_input_delay  {*}$vclk_arrival -min 0   $link_inputs
set_output_delay {*}$vclk_arrival -max 680 $link_outputs
set_output_delay {*}$vclk_arrival -min 0   $link_outputs

# ============================================================================
# AHB-Lite slave, north, hclk
# ============================================================================

set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$hclk_arrival -max 800 $ahb_inputs
set_input_delay  {*}$hclk_arrival -min 0   $ahb_inputs
set_output_delay {*}$hclk_arrival -max 800 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0   $ahb_outputs

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous at the pins and reach only their own domain's
# synchronizer and the test-mode bypass behind it.
set_input_delay {*}$vclk_arrival 0 [get_ports vrst_n]
set_input_delay {*}$hclk_arrival 0 [get_ports hrst_n]

# vrst_n keeps a bound of one vclk cycle to its synchronizer.
set_max_delay $vclk_period -ignore_clock_latency -from [get_ports vrst_n]

# hrst_n keeps a bound of one hclk cycle to its synchronizer.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hrst_n]

# Neither reset has a hold check, since both are asynchronous at the pins.
set_false_path -hold -from [get_ports {vrst_n hrst_n}]

# ============================================================================
# Test ports
# ============================================================================

# Chain 15 holds the hclk registers, the others vclk registers. Scan data
# moves only at the shift clock, so the pins get a fifth of the period for
# the tester's side in both modes.
set vclk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set vclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set test_budget   [expr {$vclk_period / 5}]

set_input_delay  {*}$vclk_arrival -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay  {*}$vclk_arrival -min 0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$vclk_arrival -max $test_budget $vclk_scan_in
set_input_delay  {*}$vclk_arrival -min 0            $vclk_scan_in
set_output_delay {*}$vclk_arrival -max $test_budget $vclk_scan_out
set_output_delay {*}$vclk_arrival -min 0            $vclk_scan_out

set_input_delay  {*}$hclk_arrival -max [expr {$hclk_period / 5}] [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_arrival -min 0                         [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_arrival -max [expr {$hclk_period / 5}] [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_arrival -min 0                         [get_ports {scan_out[15]}]

# ============================================================================
# Crossings between vclk and hclk
# ============================================================================

# Request and acknowledge toggles pass through two-flop synchronizers, and
# the address and data that they qualify are held while they cross. Each
# way keeps a bound of one vclk cycle.
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks hclk]

# The hclk to vclk way of the same handshake, with the same bound
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks vclk]

# No hold check across the asynchronous clocks, vclk to hclk
set_false_path -hold -from [get_clocks vclk] -to [get_clocks hclk]

# No hold check across the asynchronous clocks, hclk to vclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks vclk]
