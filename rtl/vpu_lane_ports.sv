// ----------------------------------------------------------------------------
// vpu_lane_ports.sv  Load and store stations and feedthroughs
// ----------------------------------------------------------------------------

module vpu_lane_ports
  import vpu_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  // lane buses
  input  logic [CMD_W-1:0]                    cmd_in,
  output logic [CMD_W-1:0]                    cmd_out,
  input  logic [LINE_W-1:0]                   ld_in,
  output logic [LINE_W-WORD_W-1:0]            ld_out,
  output logic [LINE_W-1:0]                   st_out,
  input  logic [LINE_W-WORD_W-1:0]            st_in,

  // lane side
  output logic [WORD_W-1:0]                   load_data,
  input  logic                                store_enable,
  input  logic [2:0]                          store_word,
  input  logic [STORE_WORDS-1:0][WORD_W-1:0]  store_buffer
);

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================

  assign cmd_out = cmd_in;
  assign ld_out  = ld_in[LINE_W-1:WORD_W];

  // ==========================================================================
  // Load station
  // ==========================================================================

  always_ff @(posedge clk) begin
    load_data <= ld_in[WORD_W-1:0];
  end

  // ==========================================================================
  // Store station
  // ==========================================================================

  logic              store_clk;
  logic [WORD_W-1:0] store_data;

  vpu_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= store_buffer[store_word];
  end

  assign st_out = {st_in, store_data};

endmodule
