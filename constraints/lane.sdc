# ----------------------------------------------------------------------------
# lane.sdc  Lane partition clocks, budgets and boundary
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

if {![info exists sdc_mode]} {
  set sdc_mode func
}

if {$sdc_mode eq "func"} {
  set vclk_period 1250
  set shifting    0
} else {
  set vclk_period 10000
  set shifting    1
}

# ============================================================================
# Clock vclk
# ============================================================================

create_clock -name vclk -period $vclk_period [get_ports vclk]
set_clock_uncertainty -setup 40 [get_clocks vclk]
set_clock_uncertainty -hold  10 [get_clocks vclk]

# ============================================================================
# Test controls
# ============================================================================

# Scan enable is low in functional mode and high while shifting. The flow
# leaves it free, so that shift paths get hold repair.
set_case_analysis $shifting [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register banks have a typical view only.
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

# ============================================================================
# Bus budgets
# ============================================================================

# One set for all four places, derived for lane 3. A feedthrough gets what
# the two budgets leave of the cycle, 160 ps.
set input_budget  600
set output_budget 450

set bus_inputs [get_ports {cmd_in[*] ld_in[*] st_in[*]}]
set_input_delay  {*}$vclk_arrival -max $input_budget $bus_inputs
set_input_delay  {*}$vclk_arrival -min 0             $bus_inputs

set bus_outputs [get_ports {cmd_out[*] ld_out[*] st_out[*]}]
set_output_delay {*}$vclk_arrival -max $output_budget $bus_outputs
set_output_delay {*}$vclk_arrival -min 0              $bus_outputs

# ============================================================================
# Reset and scan, north
# ============================================================================

set north_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$vclk_arrival -max $input_budget $north_inputs
set_input_delay  {*}$vclk_arrival -min 0             $north_inputs

set_output_delay {*}$vclk_arrival -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$vclk_arrival -min 0              [get_ports {scan_out[*]}]
