# ----------------------------------------------------------------------------
# settings.tcl  Lane partition settings by flow stage
# ----------------------------------------------------------------------------

set design               vpu_lane

# ============================================================================
# Libraries
# ============================================================================

set flavours             {L R}
set macro_lefs           [list $platform/lef/fakeregfile_128x64.lef]
set macro_libs           [dict create \
                            SS [list $platform/lib/NLDM/fakeregfile_128x64.lib] \
                            TT [list $platform/lib/NLDM/fakeregfile_128x64.lib] \
                            FF [list $platform/lib/NLDM/fakeregfile_128x64.lib]]

# ============================================================================
# Floorplan
# ============================================================================

# The height holds four banks in a column. The width follows from the
# synthesized area with scan flops at the target utilization.
set core_margin          0.54
set core_height          139.32
set core_width           auto
set width_step           1.08
set utilization_target   0.56
set utilization_range    {0.50 0.62}

set memory_master        fakeregfile_128x64
set bank_pattern         {u_bank}
set bank_west            {0 1 2 3}
set bank_east            {4 5 6 7}
set west_band            12.96
set east_band            4.32
set row_halo             {2.16 0.54}

# The router finds no clean way into the pins of a mirrored memory where
# place_macro puts it: each via onto a pin crowds the end of the supply
# strap beside it. Half an M5 pitch east, the pins route as those of the
# unmirrored memories do (2,805 violations against 12 in a trial route).
set mirror_shift         0.024

# ============================================================================
# Pins
# ============================================================================

# West and east pins of one slot share height and layer, so the top's
# channel wires run straight from lane to lane.
set edge_layers          {M4 M6}
set edge_buses           {ld st cmd}
set north_layer          M5
set north_pins           {vclk rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]}
set pin_sides            {
  west  {cmd_in* ld_in* st_out*}
  east  {cmd_out* ld_out* st_in*}
  north {vclk rst_n scan_en scan_in* scan_out*}
}

# ============================================================================
# Power grid
# ============================================================================

set grid_pins            M6
set grid_straps          {
  {M5 0.120 0.072 2.70 0.300}
  {M6 0.288 0.096 5.40 0.513}
}
set grid_connects        {{M1 M2 {}} {M2 M5 {}} {M5 M6 {}}}
set grid_block_master    {}

# ============================================================================
# Scan
# ============================================================================

set scan_chains          {{0 vclk} {1 vclk} {2 vclk}}
set scan_max_length      3000

# ============================================================================
# Placement
# ============================================================================

set min_layer            M2
set max_layer            M6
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
set tap_delays_most      3
set tap_search_span      400
set tap_search_nodes     16
set tap_source_buffer    {}
set tap_source_delay     0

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
