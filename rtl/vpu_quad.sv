// ----------------------------------------------------------------------------
// vpu_quad.sv  Lane quad top level, strip and four lanes
// ----------------------------------------------------------------------------

module vpu_quad
  import vpu_pkg::*;
(
  input  logic                   vclk,
  input  logic                   hclk,
  input  logic                   vrst_n,
  input  logic                   hrst_n,

  input  logic                   op_valid,
  input  logic [OP_W-1:0]        op_data,
  output logic                   op_ready,

  input  logic                   lr_link_up,
  input  logic                   lr_valid,
  input  logic [TAG_W-1:0]       lr_tag,
  input  logic [LINE_W-1:0]      lr_data,
  output logic                   lr_credit,

  output logic                   st_link_up,
  output logic                   st_valid,
  output logic [LINE_W-1:0]      st_data,
  output logic [31:0]            st_strb,
  output logic                   st_last,
  input  logic                   st_credit,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // Chains are inserted after the floorplan, so the strip's inputs stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUAD_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUAD_CHAINS-1:0] scan_out
);

  localparam int SLOT_W = WORD_W;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic rst_n;
  logic hclk_rst_n;

  vpu_reset_sync u_vclk_reset (
    .clk         (vclk),
    .reset_in_n  (vrst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_n)
  );

  vpu_reset_sync u_hclk_reset (
    .clk         (hclk),
    .reset_in_n  (hrst_n),
    .test_mode   (test_mode),
    .reset_out_n (hclk_rst_n)
  );

  // ==========================================================================
  // Link start-up and flush
  // ==========================================================================

  logic lr_link_up_q;
  logic st_link_up_q;
  logic flush;

  // The input register has no reset and samples the pin through reset, so
  // that op_ready can rise in the second cycle after the release.
  always_ff @(posedge vclk) begin
    lr_link_up_q <= lr_link_up;
  end

  // flush is one cycle behind lr_link_up_q, which the operation input uses
  // to drop op_ready before flush rises
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      st_link_up_q <= 1'b0;
      flush        <= 1'b1;
    end else begin
      st_link_up_q <= 1'b1;
      flush        <= !lr_link_up_q;
    end
  end

  assign st_link_up = st_link_up_q;

  // The outputs that grant or send on a link stop at the edge that samples
  // lr_link_up low, since flush follows it by two edges and a cache may
  // leave its reset within them.
  logic link_stays;

  assign link_stays = lr_link_up && lr_link_up_q;

  // ==========================================================================
  // Lane reset stations
  // ==========================================================================

  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge vclk) begin
    if (!rst_n)
      lane_rst_n <= '0;
    else
      lane_rst_n <= '1;
  end

  // ==========================================================================
  // Operation input
  // ==========================================================================

  logic head_valid;
  op_t  head_op;
  logic head_pop;
  logic ev_op_accepted;

  vpu_op_input u_op_input (
    .clk            (vclk),
    .rst_n          (rst_n),
    .flush          (flush),
    .link_up        (link_stays),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_ready       (op_ready),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_pop       (head_pop),
    .ev_op_accepted (ev_op_accepted)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic               ld_start;
  logic [TAG_W-1:0]   ld_tag;
  logic [2:0]         ld_offset;
  logic [COUNT_W-1:0] ld_count;
  logic [REG_W-1:0]   ld_dest;
  logic [LINES-1:0]   row_valid;

  logic               st_reserve;
  logic [2:0]         st_offset;
  logic [COUNT_W-1:0] st_count;
  logic [7:0]         rows_free;
  logic [4:0]         strobes_free;
  logic               st_word_valid;
  logic [1:0]         st_word;
  logic               st_word_last;

  cmd_t               seq_cmd;
  logic               ev_fma_issued;
  logic               ev_stall;
  logic               busy;

  vpu_seq u_seq (
    .clk           (vclk),
    .rst_n         (rst_n),
    .flush         (flush),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_pop      (head_pop),
    .ld_start      (ld_start),
    .ld_tag        (ld_tag),
    .ld_offset     (ld_offset),
    .ld_count      (ld_count),
    .ld_dest       (ld_dest),
    .row_valid     (row_valid),
    .st_reserve    (st_reserve),
    .st_offset     (st_offset),
    .st_count      (st_count),
    .rows_free     (rows_free),
    .strobes_free  (strobes_free),
    .st_word_valid (st_word_valid),
    .st_word       (st_word),
    .st_word_last  (st_word_last),
    .cmd           (seq_cmd),
    .ev_fma_issued (ev_fma_issued),
    .ev_stall      (ev_stall),
    .busy          (busy)
  );

  // ==========================================================================
  // Load path
  // ==========================================================================

  logic [LINE_W-1:0] ld_slots;
  logic              cmd_ld_en;
  logic [REG_W-1:0]  cmd_ld_dest;
  logic [1:0]        cmd_ld_word;
  logic              ev_line_received;
  logic              lr_error;

  vpu_load_path u_load_path (
    .clk              (vclk),
    .rst_n            (rst_n),
    .flush            (flush),
    .link_stays       (link_stays),
    .scan_en          (scan_en),
    .lr_valid         (lr_valid),
    .lr_tag           (lr_tag),
    .lr_data          (lr_data),
    .lr_credit        (lr_credit),
    .ld_start         (ld_start),
    .ld_tag           (ld_tag),
    .ld_offset        (ld_offset),
    .ld_count         (ld_count),
    .ld_dest          (ld_dest),
    .row_valid        (row_valid),
    .ld_slots         (ld_slots),
    .cmd_ld_en        (cmd_ld_en),
    .cmd_ld_dest      (cmd_ld_dest),
    .cmd_ld_word      (cmd_ld_word),
    .ev_line_received (ev_line_received),
    .lr_error         (lr_error)
  );

  // ==========================================================================
  // Store path
  // ==========================================================================

  logic [LINE_W-1:0] st_slots;
  logic [7:0]        st_credits;
  logic              ev_line_sent;

  vpu_store_path u_store_path (
    .clk           (vclk),
    .rst_n         (rst_n),
    .flush         (flush),
    .link_up       (lr_link_up_q),
    .link_stays    (link_stays),
    .scan_en       (scan_en),
    .st_reserve    (st_reserve),
    .st_offset     (st_offset),
    .st_count      (st_count),
    .st_word_valid (st_word_valid),
    .st_word       (st_word),
    .st_word_last  (st_word_last),
    .rows_free     (rows_free),
    .strobes_free  (strobes_free),
    .st_slots      (st_slots),
    .st_link_up    (st_link_up_q),
    .st_credit     (st_credit),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_strb       (st_strb),
    .st_last       (st_last),
    .st_credits    (st_credits),
    .ev_line_sent  (ev_line_sent)
  );

  // ==========================================================================
  // AHB-Lite block
  // ==========================================================================

  vpu_ahb_regs u_ahb (
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_n),
    .vclk             (vclk),
    .vclk_rst_n       (rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ev_op_accepted   (ev_op_accepted),
    .ev_fma_issued    (ev_fma_issued),
    .ev_stall         (ev_stall),
    .ev_line_received (ev_line_received),
    .ev_line_sent     (ev_line_sent),
    .busy             (busy),
    .st_credits       (st_credits),
    .lr_link_up       (lr_link_up_q),
    .st_link_up       (st_link_up_q),
    .lr_error         (lr_error)
  );

  // ==========================================================================
  // Lane slots
  // ==========================================================================

  // lane 0 takes the sequencer's command with the load path's load fields
  cmd_t lane0_cmd;

  always_comb begin
    lane0_cmd         = seq_cmd;
    lane0_cmd.ld_en   = cmd_ld_en;
    lane0_cmd.ld_dest = cmd_ld_dest;
    lane0_cmd.ld_word = cmd_ld_word;
  end

  logic [CMD_W-1:0]         lane_cmd_in  [LANES];
  logic [CMD_W-1:0]         lane_cmd_out [LANES];
  logic [LINE_W-1:0]        lane_ld_in   [LANES];
  logic [LINE_W-SLOT_W-1:0] lane_ld_out  [LANES];
  logic [LINE_W-SLOT_W-1:0] lane_st_in   [LANES];
  logic [LINE_W-1:0]        lane_st_out  [LANES];

  assign lane_cmd_in[0] = lane0_cmd;
  assign lane_ld_in[0]  = ld_slots;
  assign st_slots       = lane_st_out[0];

  // Slot j+1 of a lane's east edge is slot j of the next lane. The slot that
  // nobody drives and the store inputs of the east lane are tied to zero.
  for (genvar k = 0; k < LANES - 1; k++) begin : g_slot
    assign lane_cmd_in[k+1] = lane_cmd_out[k];
    assign lane_ld_in[k+1]  = {{SLOT_W{1'b0}}, lane_ld_out[k]};
    assign lane_st_in[k]    = lane_st_out[k+1][LINE_W-SLOT_W-1:0];
  end

  assign lane_st_in[LANES-1] = '0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  vpu_lane u_lane0 (
    .vclk     (vclk),
    .rst_n    (lane_rst_n[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0 +: LANE_CHAINS]),
    .scan_out (scan_out[0 +: LANE_CHAINS]),
    .cmd_in   (lane_cmd_in[0]),
    .cmd_out  (lane_cmd_out[0]),
    .ld_in    (lane_ld_in[0]),
    .ld_out   (lane_ld_out[0]),
    .st_in    (lane_st_in[0]),
    .st_out   (lane_st_out[0])
  );

  vpu_lane u_lane1 (
    .vclk     (vclk),
    .rst_n    (lane_rst_n[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[LANE_CHAINS +: LANE_CHAINS]),
    .scan_out (scan_out[LANE_CHAINS +: LANE_CHAINS]),
    .cmd_in   (lane_cmd_in[1]),
    .cmd_out  (lane_cmd_out[1]),
    .ld_in    (lane_ld_in[1]),
    .ld_out   (lane_ld_out[1]),
    .st_in    (lane_st_in[1]),
    .st_out   (lane_st_out[1])
  );

  vpu_lane u_lane2 (
    .vclk     (vclk),
    .rst_n    (lane_rst_n[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .cmd_in   (lane_cmd_in[2]),
    .cmd_out  (lane_cmd_out[2]),
    .ld_in    (lane_ld_in[2]),
    .ld_out   (lane_ld_out[2]),
    .st_in    (lane_st_in[2]),
    .st_out   (lane_st_out[2])
  );

  vpu_lane u_lane3 (
    .vclk     (vclk),
    .rst_n    (lane_rst_n[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .cmd_in   (lane_cmd_in[3]),
    .cmd_out  (lane_cmd_out[3]),
    .ld_in    (lane_ld_in[3]),
    .ld_out   (lane_ld_out[3]),
    .st_in    (lane_st_in[3]),
    .st_out   (lane_st_out[3])
  );

  // strip chains, stitched with the strip's flops after placement
  assign scan_out[QUAD_CHAINS-1:LANE_CHAINS*LANES] = '0;

endmodule
