// ----------------------------------------------------------------------------
// vpu_tb_lane_record.sv  Quad testbench recording the ports of lane 0
// ----------------------------------------------------------------------------

module vpu_tb_lane_record;

  timeunit 1ns;
  timeprecision 1ps;

  import vpu_pkg::*;

  // The sign-off bench stands unchanged inside. This wrapper only reads the
  // ports of lane 0 and writes them to the file that +record= names.
  vpu_quad_tb u_bench ();

  // ==========================================================================
  // Ports of lane 0
  // ==========================================================================

  localparam int PORT_BITS = 1 + 1 + 2 * LANE_CHAINS + 2 * CMD_W + 2 * LINE_W + 2 * (LINE_W - WORD_W);

  logic [PORT_BITS-1:0] ports;
  logic [PORT_BITS-1:0] written;

  // inputs first, in the order of the file's header
  assign ports = {u_bench.dut.u_lane0.rst_n,
                  u_bench.dut.u_lane0.scan_en,
                  u_bench.dut.u_lane0.scan_in,
                  u_bench.dut.u_lane0.cmd_in,
                  u_bench.dut.u_lane0.ld_in,
                  u_bench.dut.u_lane0.st_in,
                  u_bench.dut.u_lane0.cmd_out,
                  u_bench.dut.u_lane0.ld_out,
                  u_bench.dut.u_lane0.st_out,
                  u_bench.dut.u_lane0.scan_out};

  // ==========================================================================
  // Record
  // ==========================================================================

  // Every lane input comes from a register or a constant, so all ports are
  // settled at the falling edge. A line is written only when a port bit
  // changes, with X and Z kept.
  int    file = 0;
  string path = "";

  initial begin
    if (!$value$plusargs("record=%s", path)) begin
      $display("RECORD FAIL: no +record= file given");
      $fatal(1, "no record file");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("RECORD FAIL: cannot write %s", path);
      $fatal(1, "cannot write the record");
    end
    $fwrite(file, "ports rst_n:1 scan_en:1 scan_in:%0d cmd_in:%0d ld_in:%0d st_in:%0d", LANE_CHAINS, CMD_W, LINE_W,
            LINE_W - WORD_W);
    $fdisplay(file, " cmd_out:%0d ld_out:%0d st_out:%0d scan_out:%0d", CMD_W, LINE_W - WORD_W, LINE_W, LANE_CHAINS);
    $fdisplay(file, "%0d %b", 0, ports);
    written = ports;
  end

  always @(negedge u_bench.vclk) begin
    if (file != 0 && ports !== written) begin
      $fdisplay(file, "%0d %b", u_bench.cycle, ports);
      written = ports;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", u_bench.cycle);
      $fclose(file);
    end
  end

endmodule
