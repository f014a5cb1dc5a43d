// ----------------------------------------------------------------------------
// vpu_lane_tb_ports.sv  Port-level testbench of the vector lane
// ----------------------------------------------------------------------------

module vpu_lane_tb_ports;

  timeunit 1ns;
  timeprecision 1ps;

  import vpu_pkg::*;
  import vpu_lane_tb_program::*;

  // ==========================================================================
  // Clock and lane
  // ==========================================================================

  real  period = 1.25;
  logic vclk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      vclk = ~vclk;
    end
  end

  logic                     rst_n;
  logic                     scan_en;
  logic [LANE_CHAINS-1:0]   scan_in;
  logic [LANE_CHAINS-1:0]   scan_out;
  logic [CMD_W-1:0]         cmd_in;
  logic [CMD_W-1:0]         cmd_out;
  logic [LINE_W-1:0]        ld_in;
  logic [LINE_W-WORD_W-1:0] ld_out;
  logic [LINE_W-1:0]        st_out;
  logic [LINE_W-WORD_W-1:0] st_in;

  vpu_lane dut (
    .cmd_in   (cmd_in),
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

  // ==========================================================================
  // Run and compare
  // ==========================================================================

  lane_program program_;

  int errors = 0;
  int checks = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %s", text);
    end
  endfunction

  function automatic logic [LINE_W-1:0] random_line();
    logic [LINE_W-1:0] line;
    for (int n = 0; n < LINE_W / 32; n++) begin
      line[32*n +: 32] = program_.random32();
    end
    return line;
  endfunction

  logic [WORD_W-1:0] held;
  bit                holding;

  // Inputs change at the falling edge. The outputs of cycle c are judged
  // there before the inputs of command c + 1 are driven.
  task automatic run_lane();
    holding = 1'b0;
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_in  = program_.command[0];
    ld_in   = random_line();
    st_in   = (LINE_W-WORD_W)'(random_line());
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge vclk);

      // feedthroughs
      checks += 3;
      if (cmd_out !== cmd_in) begin
        error($sformatf("%0d: cmd_out %h, cmd_in %h", c, cmd_out, cmd_in));
      end
      if (ld_out !== ld_in[LINE_W-1:WORD_W]) begin
        error($sformatf("%0d: ld_out %h, ld_in slots 1 to 3 %h", c, ld_out, ld_in[LINE_W-1:WORD_W]));
      end
      if (st_out[LINE_W-1:WORD_W] !== st_in) begin
        error($sformatf("%0d: st_out slots 1 to 3 %h, st_in %h", c, st_out[LINE_W-1:WORD_W], st_in));
      end

      // store station
      case (program_.expect_kind[c])
        EXPECT_VALUE: begin
          holding = 1'b0;
          checks++;
          if (st_out[WORD_W-1:0] !== program_.expect_store[c]) begin
            error($sformatf("%0d: store station %h, expected %h", c, st_out[WORD_W-1:0], program_.expect_store[c]));
          end
        end
        EXPECT_HOLD: begin
          if (!holding) begin
            held    = st_out[WORD_W-1:0];
            holding = 1'b1;
          end else begin
            checks++;
            if (st_out[WORD_W-1:0] !== held) begin
              error($sformatf("%0d: store station changed from %h to %h with no store since reset", c, held,
                              st_out[WORD_W-1:0]));
              held = st_out[WORD_W-1:0];
            end
          end
        end
        default: begin
          holding = 1'b0;
        end
      endcase

      // inputs of command c + 1
      rst_n   = !program_.reset_low[c+1];
      cmd_in  = program_.command[c+1];
      ld_in   = random_line();
      ld_in[WORD_W-1:0] = program_.load_data[c+1];
      st_in   = (LINE_W-WORD_W)'(random_line());
      scan_in = LANE_CHAINS'(program_.random32());
    end
  endtask

  // ==========================================================================
  // Replay of lane 0 in the quad's workload run
  // ==========================================================================

  // Each trace row holds the inputs of one falling edge and the store
  // station seen there, or no station where it was still unknown.
  localparam int TRACE_ROWS = 8192;
  localparam int TRACE_W    = 744;
  localparam int ROW_CMD    = 512;
  localparam int ROW_LD     = 256;
  localparam int ROW_ST     = WORD_W;

  logic [TRACE_W-1:0] trace  [TRACE_ROWS];
  logic [31:0]        window [3];
  int                 starts = 0;

  // Inputs change at the falling edge as in the quad. All outputs are
  // judged a quarter period later, before the next rising edge.
  task automatic replay_workload();
    int rows;
    int first;
    int last;

    $readmemh("tests/cases/lane_workload.trace.hex", trace);
    $readmemh("tests/cases/lane_workload.window.hex", window);
    rows  = int'(window[0]);
    first = int'(window[1]);
    last  = int'(window[2]);
    if (rows < 1 || rows > TRACE_ROWS || first < 1 || last <= first || last >= rows) begin
      errors++;
      $display("ERROR: lane_workload.window.hex gives %0d rows and the kernel from edge %0d to %0d", rows, first, last);
      return;
    end
    $display("# run workload: %0d rows of lane 0 in the quad's workload run, target kernel from edge %0d to %0d", rows,
             first, last);

    for (int c = 0; c < rows; c++) begin
      cmd_t command;

      if (c > 0) begin
        @(negedge vclk);
      end
      rst_n   = trace[c][TRACE_W-4];
      scan_en = trace[c][TRACE_W-5];
      scan_in = trace[c][TRACE_W-6 -: LANE_CHAINS];
      cmd_in  = trace[c][ROW_CMD +: CMD_W];
      ld_in   = trace[c][ROW_LD +: LINE_W];
      st_in   = trace[c][ROW_ST +: LINE_W-WORD_W];

      // element starts of the commands inside the kernel window
      command = cmd_t'(cmd_in);
      if (c >= first && c < last) begin
        for (int p = 0; p < FMA_PIPES; p++) begin
          starts += int'(command.pipe[p].valid);
        end
      end

      #(period / 4.0);
      checks += 3;
      if (cmd_out !== cmd_in) begin
        error($sformatf("%0d: cmd_out %h, recorded %h", c, cmd_out, cmd_in));
      end
      if (ld_out !== ld_in[LINE_W-1:WORD_W]) begin
        error($sformatf("%0d: ld_out %h, recorded %h", c, ld_out, ld_in[LINE_W-1:WORD_W]));
      end
      if (st_out[LINE_W-1:WORD_W] !== st_in) begin
        error($sformatf("%0d: st_out slots 1 to 3 %h, recorded %h", c, st_out[LINE_W-1:WORD_W], st_in));
      end
      if (trace[c][TRACE_W-1]) begin
        checks++;
        if (st_out[WORD_W-1:0] !== trace[c][WORD_W-1:0]) begin
          error($sformatf("%0d: store station %h, recorded %h", c, st_out[WORD_W-1:0], trace[c][WORD_W-1:0]));
        end
      end
    end

    // edge k at (k + 0.5) periods, as in the quad bench
    $display("FIGURE workload_from_ns %.3f", (real'(first) + 0.5) * period);
    $display("FIGURE workload_to_ns %.3f", (real'(last) + 0.5) * period);
    $display("FIGURE lane_fma_per_cycle %.3f", real'(starts) / real'(last - first));
    $display("FIGURE cycles %0d", rows);
  endtask

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================

  initial begin
    string test;
    int    seed;
    int    at;
    test = "directed";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));

    fork
      begin
        #(period * ((test == "workload" ? TRACE_ROWS : CYCLES) + 200));
        $display("ERROR: watchdog, run %s still going", test);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    program_ = new();
    if (test == "workload") begin
      replay_workload();
      if (checks == 0) begin
        errors++;
      end
    end else begin
      at = program_.build(test, seed);
      $display("# run %s seed %0d: program of %0d cycles, %0d FMA words forwarded, %0d store words to check", test,
               seed, at, program_.forwarded_words(), program_.checked_words);
      run_lane();
    end

    $display("# run %s: %0d checks, %0d errors, %0d bench errors, %0d coverage points missing", test, checks, errors,
             program_.bench_errors, program_.missing);
    if (errors == 0 && program_.bench_errors == 0 && program_.missing == 0) begin
      $display("PASS %s", test);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL %s", test);
      $display("BENCH FAIL");
      $error("run %s failed", test);
      $finish;
    end
  end

endmodule
