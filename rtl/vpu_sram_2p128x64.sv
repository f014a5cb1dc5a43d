// ----------------------------------------------------------------------------
// vpu_sram_2p128x64.sv  Two-port 128x64 memory wrapper
// ----------------------------------------------------------------------------

module vpu_sram_2p128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data
);

  // Port clocks
  //
  // Each port is clocked only in the cycles in which it is enabled, since the
  // memory's model charges every clock edge. The read data holds while the
  // read clock is off, as it does with ren_in low. No memory is in a scan
  // chain, so the gates' test enables are tied low and the gates follow the
  // enables while scan_en is high too.
  logic read_clk;
  logic write_clk;

  vpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  vpu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // Memory

  // every bit written, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_row),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_row),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
