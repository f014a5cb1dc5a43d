// ----------------------------------------------------------------------------
// vpu_ahb_vclk_regs.sv  Control, status and event counters, vclk domain
// ----------------------------------------------------------------------------

module vpu_ahb_vclk_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [2:0]  request_index,
  input  logic [1:0]  request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        domain_up,
  input  logic        reset_seen,

  input  logic        ev_op_accepted,
  input  logic        ev_fma_issued,
  input  logic        ev_stall,
  input  logic        ev_line_received,
  input  logic        ev_line_sent,
  input  logic        busy,
  input  logic [7:0]  st_credits,
  input  logic        lr_link_up,
  input  logic        st_link_up,
  input  logic        lr_error
);

  localparam int COUNTERS = 6;

  // register index carried by the request
  localparam logic [2:0] INDEX_CTRL   = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // After reset the domain comes up, and takes requests, only once the hclk
  // side reports through reset_seen that it has seen domain_up low and holds
  // no request, and request is seen low here. A request launched before the
  // hclk side saw the reset, or answered just before it, is then gone from
  // the crossing and cannot be taken, or answered twice, after the release.
  logic take;

  assign take = request & domain_up & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      domain_up   <= 1'b0;
    end else begin
      if (reset_seen && !request)
        domain_up <= 1'b1;
      if (take)
        acknowledge <= 1'b1;
      else if (!request)
        acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic count_enable;
  logic clear;

  assign clear = take && request_write && request_index == INDEX_CTRL && request_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_enable <= 1'b0;
    else if (take && request_write && request_index == INDEX_CTRL)
      count_enable <= request_wdata[0];
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // CYCLES, OPS, FMAS, LDLINES, STLINES, STALLS
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][31:0] counter;

  assign event_pulse = {ev_stall, ev_line_sent, ev_line_received, ev_fma_issued, ev_op_accepted, 1'b1};

  // A clear in the same cycle as an event leaves the counter at zero.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || clear)
        counter[i] <= 32'd0;
      else if (count_enable && event_pulse[i])
        counter[i] <= counter[i] + 32'd1;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      INDEX_CTRL:   read_value = {31'd0, count_enable};
      INDEX_STATUS: read_value = {16'd0, st_credits, 4'd0, lr_error, !busy, st_link_up, lr_link_up};
      3'd2:         read_value = counter[0];
      3'd3:         read_value = counter[1];
      3'd4:         read_value = counter[2];
      3'd5:         read_value = counter[3];
      3'd6:         read_value = counter[4];
      default:      read_value = counter[5];
    endcase
  end

  // Crossing data back to hclk, held while acknowledge is high. No reset, so
  // that a vrst_n right after an answer cannot change the word that the hclk
  // side is about to take.
  always_ff @(posedge clk) begin
    if (take)
      response_data <= read_value;
  end

endmodule
