// ----------------------------------------------------------------------------
// vpu_ahb_regs.sv  AHB-Lite block with its clock-domain handshake
// ----------------------------------------------------------------------------

module vpu_ahb_regs (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        vclk,
  input  logic        vclk_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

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

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  logic        request_hclk;
  logic        request_vclk;
  logic        request_write;
  logic [2:0]  request_index;
  logic [1:0]  request_wdata;
  logic        acknowledge_vclk;
  logic        acknowledge_hclk;
  logic [31:0] response_data;
  logic        domain_up_vclk;
  logic        domain_up_hclk;
  logic        reset_seen_hclk;
  logic        reset_seen_vclk;

  // only CTRL bits 1:0 are writable
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:2] unused_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_wdata = ahb_hwdata[31:2];

  // ==========================================================================
  // hclk side
  // ==========================================================================

  vpu_ahb_slave u_slave (
    .clk           (hclk),
    .rst_n         (hclk_rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata[1:0]),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .request       (request_hclk),
    .request_write (request_write),
    .request_index (request_index),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge_hclk),
    .response_data (response_data),
    .domain_up     (domain_up_hclk),
    .reset_seen    (reset_seen_hclk)
  );

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  vpu_sync u_request_sync (
    .clk      (vclk),
    .data_in  (request_hclk),
    .data_out (request_vclk)
  );

  vpu_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge_vclk),
    .data_out (acknowledge_hclk)
  );

  vpu_sync u_domain_up_sync (
    .clk      (hclk),
    .data_in  (domain_up_vclk),
    .data_out (domain_up_hclk)
  );

  vpu_sync u_reset_seen_sync (
    .clk      (vclk),
    .data_in  (reset_seen_hclk),
    .data_out (reset_seen_vclk)
  );

  // ==========================================================================
  // vclk side
  // ==========================================================================

  vpu_ahb_vclk_regs u_vclk_regs (
    .clk              (vclk),
    .rst_n            (vclk_rst_n),
    .request          (request_vclk),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge_vclk),
    .response_data    (response_data),
    .domain_up        (domain_up_vclk),
    .reset_seen       (reset_seen_vclk),
    .ev_op_accepted   (ev_op_accepted),
    .ev_fma_issued    (ev_fma_issued),
    .ev_stall         (ev_stall),
    .ev_line_received (ev_line_received),
    .ev_line_sent     (ev_line_sent),
    .busy             (busy),
    .st_credits       (st_credits),
    .lr_link_up       (lr_link_up),
    .st_link_up       (st_link_up),
    .lr_error         (lr_error)
  );

endmodule
