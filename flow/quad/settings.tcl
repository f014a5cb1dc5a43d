# ----------------------------------------------------------------------------
# settings.tcl  Lane quad top settings by flow stage
# ----------------------------------------------------------------------------

set design               vpu_quad

# ============================================================================
# Libraries
# ============================================================================

set flavours             {L R}
set lane_views           $::env(LANE_VIEWS)
set macro_lefs           [list $platform/lef/fakeregfile_128x64.lef $lane_views/vpu_lane.lef]
set macro_libs           [dict create \
                            SS [list $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/vpu_lane_SS.lib] \
                            TT [list $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/vpu_lane_TT.lib] \
                            FF [list $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/vpu_lane_FF.lib]]

# ============================================================================
# Floorplan
# ============================================================================

# The strip's width follows from its synthesized area with scan flops at the
# target utilization. The lanes stand east of it in one row.
set core_margin          0.27
set core_height          148.50
set strip_width          auto
set width_step           1.08
set utilization_target   0.56
set utilization_range    {0.50 0.62}

set lane_master          vpu_lane
set lane_pattern         {u_lane}
set lane_orient          R0
set channel_width        6.048

# The last lane's unused east inputs are tied at the top. Without rows east
# of it, their 192 wires could reach the pins only along the die's edge.
set east_channel         3.24
set north_channel        8.10

set memory_master        fakeregfile_128x64
set memory_pattern       {u_buffer}
set west_band            12.96
set row_halo             {1.08 0.54}

# As in the lane, a mirrored memory stands half an M5 pitch east of where
# place_macro puts it, so that the router can enter its pins cleanly.
set mirror_shift         0.024

# ============================================================================
# Pins
# ============================================================================

set west_layers          {M4 M6}
set north_layers         {M5 M7}
set pin_sides            {
  west  {lr_* st_*}
  north {op_* ahb_* vclk hclk vrst_n hrst_n test_mode scan_*}
}

# ============================================================================
# Power grid
# ============================================================================

set grid_pins            {}
set grid_straps          {
  {M5 0.120 0.072 2.70  0.300}
  {M6 0.288 0.096 5.40  0.513}
  {M7 0.544 0.544 2.70  1.000}
  {M8 2.000 1.600 10.00 2.000}
  {M9 2.000 1.600 10.00 2.000}
}
set grid_connects        {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 {0.34 0.08}}
  {M7 M8 {}}
  {M8 M9 {0.114 0.114}}
}
set grid_block_master    vpu_lane

# The top's M5 and M6 straps stop short of the lanes, so that the wires to
# the lanes' edge pins on those layers find room where a strap runs at a
# pin's height.
set grid_block_halo      {1.08 1.08}

# ============================================================================
# Scan
# ============================================================================

# Twelve lane chains pass through, and the strip's registers make three
# vclk chains and one hclk chain.
set scan_chains          {
  {0 u_lane0:0}  {1 u_lane0:1}  {2 u_lane0:2}
  {3 u_lane1:0}  {4 u_lane1:1}  {5 u_lane1:2}
  {6 u_lane2:0}  {7 u_lane2:1}  {8 u_lane2:2}
  {9 u_lane3:0}  {10 u_lane3:1} {11 u_lane3:2}
  {12 vclk} {13 vclk} {14 vclk} {15 hclk}
}
set scan_max_length      3000

# ============================================================================
# Placement
# ============================================================================

set min_layer            M2
set max_layer            M7
set clock_min_layer      M4
set place_density        0.66

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew       20
set clock_max_slew       60
set clock_gate_cell      ICGx4_ASAP7_75t_L

# Memories hang on the register tree ahead of the registers that feed them.
# A tap buffer at the memory takes about tap_delay, and its input wire from
# the tree about tap_wire_delay ps a micron until measured. The choice of
# tree buffer weighs each micron of that wire as tap_cost_per_micron ps, and
# aims half a tap_delay_step early. The size of the tap buffer and up to
# tap_delays_most delay buffers ahead of it trim the lead, and a memory more
# than tap_tolerance off its lead stops the stage. A memory that the rounds
# leave outside the trim's reach is measured on up to tap_search_nodes tree
# buffers, those within tap_search_span ps before the latest useful arrival.
# Each memory pin is behind its port's clock gate (memory_gate_of_pin, beside
# memory_instance in the wrapper), which takes about memory_gate_delay and is
# counted in the lead.
#
# The memories stand in the west band, up to about 100 um from the tree
# buffers of the right arrival. A source buffer beside the tree buffer,
# taking about tap_source_delay, drives each such wire, which would else
# slow the tree buffer and every register below it by tens of ps.
set memory_clock         vclk
set memory_clock_pins    {rclk wclk}
set memory_lead          70
set memory_gate_delay    50
set memory_instance      u_macro
set memory_gate_of_pin   {rclk u_read_gate.u_icg wclk u_write_gate.u_icg}
set gate_clock_pin       CLK
set gate_output_pin      GCLK
set memory_tap_buffers   {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tap_delay            20
set tap_wire_delay       0.1
set tap_cost_per_micron  0.5
set tap_rounds           3
set tap_tolerance        20
set tap_delay_buffers    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tap_delay_step       15
set tap_delays_most      6
set tap_source_buffer    BUFx4_ASAP7_75t_L
set tap_search_span      400
set tap_search_nodes     16
set tap_source_delay     15

# A register more than early_clock_limit ps ahead of the registers' mean
# clock arrival at SS gets up to early_clock_delays delay buffers.
set early_clock_limit    15
set early_clock_delays   3

# ============================================================================
# Repair
# ============================================================================

set setup_margin         15
set hold_margin          10
set routed_hold_margin   5
set repair_rounds        3
set hold_end_buffer      BUFx2_ASAP7_75t_R
set hold_end_setup_room  30

# ============================================================================
# Routing
# ============================================================================

set routing_adjustment   0.25
set route_least_slack    -25
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
