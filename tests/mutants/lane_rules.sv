// ----------------------------------------------------------------------------
// lane_rules.sv  Lane wrappers that pass only legal commands
// ----------------------------------------------------------------------------

// Each wrapper maps every input sequence onto one that keeps a rule of the
// lane's command word, and the lane sees only the mapped command. A proof
// through a wrapper covers every command stream that keeps the rule.

// ============================================================================
// Store buffer takes bank words only
// ============================================================================

module lane_store_rule
  import vpu_pkg::*;
(
  input  logic [CMD_W-1:0]         cmd_in,
  output logic [CMD_W-1:0]         cmd_out,
  input  logic [LINE_W-1:0]        ld_in,
  output logic [LINE_W-WORD_W-1:0] ld_out,
  output logic [LINE_W-1:0]        st_out,
  input  logic [LINE_W-WORD_W-1:0] st_in,
  input  logic                     vclk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

  cmd_t command;

  // An enabled store buffer source is a bank (0 to 7).
  always_comb begin
    command = cmd_t'(cmd_in);
    if (command.obuf[OBUF_STORE].en) begin
      command.obuf[OBUF_STORE].src[SRC_W-1] = 1'b0;
    end
  end

  vpu_lane u_lane (
    .cmd_in   (CMD_W'(command)),
    .cmd_out  (cmd_out),
    .ld_in    (ld_in),
    .ld_out   (ld_out),
    .st_out   (st_out),
    .st_in    (st_in),
    .vclk     (vclk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ============================================================================
// Forwarding reads a result register that holds an element
// ============================================================================

module lane_forward_rule
  import vpu_pkg::*;
(
  input  logic [CMD_W-1:0]         cmd_in,
  output logic [CMD_W-1:0]         cmd_out,
  input  logic [LINE_W-1:0]        ld_in,
  output logic [LINE_W-WORD_W-1:0] ld_out,
  output logic [LINE_W-1:0]        st_out,
  input  logic [LINE_W-WORD_W-1:0] st_in,
  input  logic                     vclk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

  localparam int DEPTH = 5;

  cmd_t command;

  assign command = cmd_t'(cmd_in);

  // port history: starts of each pipe and the reset pin, newest in bit 1
  logic [FMA_PIPES-1:0][DEPTH:1] started;
  logic [DEPTH:1]                running;

  always_ff @(posedge vclk) begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      started[p] <= {started[p][DEPTH-1:1], command.pipe[p].valid};
    end
    running <= {running[DEPTH-1:1], rst_n};
  end

  // A word offered at cycle t is the lane's command one cycle later, when
  // the element that entered the port at t - 4 is in the result register.
  // That element needs the pin high at t - 5 to t - 1.
  logic [FMA_PIPES-1:0] holds_element;
  cmd_t                 legal;

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      holds_element[p] = started[p][4] && (&running);
    end
    legal = command;
    for (int k = 0; k < OBUF_STORE; k++) begin
      for (int q = 0; q < FMA_PIPES; q++) begin
        if (command.obuf[k].src == SRC_W'(BANKS + q) && !holds_element[q]) begin
          legal.obuf[k].en = 1'b0;
        end
      end
    end
  end

  vpu_lane u_lane (
    .cmd_in   (CMD_W'(legal)),
    .cmd_out  (cmd_out),
    .ld_in    (ld_in),
    .ld_out   (ld_out),
    .st_out   (st_out),
    .st_in    (st_in),
    .vclk     (vclk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
