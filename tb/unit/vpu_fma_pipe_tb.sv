// ----------------------------------------------------------------------------
// vpu_fma_pipe_tb.sv  Unit testbench of the FMA pipe against model vectors
// ----------------------------------------------------------------------------

module vpu_fma_pipe_tb;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int DEPTH    = 1 << 18;
  localparam int SOURCES  = 3;
  localparam int LATENCY  = 4;
  localparam int RESETS   = 3;
  localparam int MAX_SHOW = 10;

  // control, a, b, c, expected result
  typedef logic [135:0] vector_t;

  vector_t directed   [DEPTH];
  vector_t random_fp32[DEPTH];
  vector_t random_bf16[DEPTH];

  int count [SOURCES];
  int next  [SOURCES];

  function automatic vector_t entry(int source, int index);
    case (source)
      0:       return directed[index];
      1:       return random_fp32[index];
      default: return random_bf16[index];
    endcase
  endfunction

  function automatic int entries(int source);
    int total;
    total = 0;
    while (total < DEPTH) begin
      vector_t vector;
      vector = entry(source, total);
      if (!vector[135]) begin
        break;
      end
      total++;
    end
    return total;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        in_valid;
  logic        bf16;
  logic        round_zero;
  logic        neg_prod;
  logic        neg_add;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        result_valid;
  logic [31:0] result;

  vpu_fma_pipe u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .bf16         (bf16),
    .round_zero   (round_zero),
    .neg_prod     (neg_prod),
    .neg_add      (neg_add),
    .a            (a),
    .b            (b),
    .c            (c),
    .result_valid (result_valid),
    .result       (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Clock gate activity
  // ==========================================================================

  longint clock_edges;
  longint gated_edges;

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
  end

  always @(posedge u_dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // ==========================================================================
  // Stimulus and checking, both on the falling edge
  // ==========================================================================

  typedef struct {
    vector_t vector;
    longint  due;
  } flight_t;

  flight_t  in_flight[$];
  vector_t  retry[$];
  longint   cycle;
  int       passed;
  int       failed;
  int       issued;
  int       reset_at[RESETS];
  int       reset_left;
  int       idle_cycles;

  task automatic drive_idle();
    in_valid   = 1'b0;
    bf16       = 1'($urandom);
    round_zero = 1'($urandom);
    neg_prod   = 1'($urandom);
    neg_add    = 1'($urandom);
    a          = $urandom;
    b          = $urandom;
    c          = $urandom;
  endtask

  task automatic drive(vector_t vector);
    in_valid   = 1'b1;
    bf16       = vector[131];
    round_zero = vector[130];
    neg_prod   = vector[129];
    neg_add    = vector[128];
    a          = vector[127:96];
    b          = vector[95:64];
    c          = vector[63:32];
  endtask

  function automatic bit pick(output vector_t vector);
    int left;
    int choice;
    if (retry.size() > 0) begin
      vector = retry.pop_front();
      return 1'b1;
    end
    left = 0;
    for (int source = 0; source < SOURCES; source++) begin
      left += count[source] - next[source];
    end
    if (left == 0) begin
      return 1'b0;
    end
    // a source drawn in proportion to what it has left, so modes interleave
    choice = int'($urandom_range(left - 1));
    for (int source = 0; source < SOURCES; source++) begin
      if (choice < count[source] - next[source]) begin
        vector = entry(source, next[source]);
        next[source]++;
        return 1'b1;
      end
      choice -= count[source] - next[source];
    end
    return 1'b0;
  endfunction

  task automatic check_output();
    if (in_flight.size() > 0 && in_flight[0].due == cycle) begin
      flight_t front;
      front = in_flight.pop_front();
      if (result_valid !== 1'b1 || result !== front.vector[31:0]) begin
        failed++;
        if (failed <= MAX_SHOW) begin
          $display("MISMATCH cycle %0d: ctrl %02h a %08h b %08h c %08h: valid %b result %08h, expected %08h",
                   cycle, front.vector[135:128], front.vector[127:96], front.vector[95:64],
                   front.vector[63:32], result_valid, result, front.vector[31:0]);
        end
      end else begin
        passed++;
      end
    end else if (result_valid !== 1'b0) begin
      failed++;
      if (failed <= MAX_SHOW) begin
        $display("MISMATCH cycle %0d: result_valid without an element due", cycle);
      end
    end
  endtask

  task automatic pulse_reset();
    int length;
    length = int'($urandom_range(3, 1));

    // elements in flight are lost and issued again after the reset
    while (in_flight.size() > 0) begin
      flight_t lost;
      lost = in_flight.pop_front();
      retry.push_back(lost.vector);
    end

    // in_valid asserted in reset must be ignored
    for (int step = 0; step < length; step++) begin
      if (step > 0) begin
        @(negedge clk);
        cycle++;
        if (result_valid !== 1'b0) begin
          failed++;
          $display("MISMATCH cycle %0d: result_valid in reset", cycle);
        end
      end
      rst_n = 1'b0;
      drive_idle();
      in_valid = 1'($urandom);
    end
  endtask

  initial begin
    string cases;
    vector_t vector;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fma";
    end
    // entries past the end of a file must read as absent
    for (int index = 0; index < DEPTH; index++) begin
      directed[index]    = '0;
      random_fp32[index] = '0;
      random_bf16[index] = '0;
    end
    $readmemh({cases, "/directed.hex"}, directed);
    $readmemh({cases, "/random_fp32.hex"}, random_fp32);
    $readmemh({cases, "/random_bf16.hex"}, random_bf16);
    for (int source = 0; source < SOURCES; source++) begin
      count[source] = entries(source);
      next[source]  = 0;
    end
    $display("vectors: directed %0d, random FP32 %0d, random BF16 %0d", count[0], count[1], count[2]);
    if (count[0] + count[1] + count[2] == 0) begin
      $fatal(1, "no vectors read from %s", cases);
    end

    for (int index = 0; index < RESETS; index++) begin
      reset_at[index] = (index + 1) * (count[0] + count[1] + count[2]) / (RESETS + 1);
    end
    reset_left  = RESETS;
    cycle       = 0;
    passed      = 0;
    failed      = 0;
    issued      = 0;
    idle_cycles = 0;
    clock_edges = 0;
    gated_edges = 0;

    // start in reset for a few cycles
    rst_n   = 1'b0;
    scan_en = 1'b0;
    drive_idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      cycle++;
      check_output();

      if (reset_left > 0 && issued >= reset_at[RESETS - reset_left]) begin
        reset_left--;
        pulse_reset();
        @(negedge clk);
        cycle++;
        rst_n = 1'b1;
        check_output();

        // an element in the first cycle after the reset
        if (pick(vector)) begin
          drive(vector);
          issued++;
          in_flight.push_back('{vector, cycle + longint'(LATENCY)});
        end
        continue;
      end

      scan_en = ($urandom_range(19) == 0);
      if ($urandom_range(9) < 3) begin
        drive_idle();
        idle_cycles++;
      end else if (pick(vector)) begin
        drive(vector);
        issued++;
        in_flight.push_back('{vector, cycle + longint'(LATENCY)});
      end else begin
        drive_idle();
        if (in_flight.size() == 0) begin
          break;
        end
      end
    end

    // the gate must close once the pipe is empty
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    begin
      longint edges_seen;
      edges_seen = gated_edges;
      repeat (8) @(negedge clk);
      if (gated_edges != edges_seen) begin
        failed++;
        $display("MISMATCH: gated clock runs while the pipe is empty");
      end
    end

    $display("issued %0d elements over %0d cycles, %0d idle, gated clock %0d of %0d edges",
             issued, cycle, idle_cycles, gated_edges, clock_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "FMA pipe bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
