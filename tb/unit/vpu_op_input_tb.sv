// ----------------------------------------------------------------------------
// vpu_op_input_tb.sv  Unit testbench of the operation input queue
// ----------------------------------------------------------------------------

module vpu_op_input_tb;

  import vpu_pkg::*;

  localparam int DEPTH = 4;

  // the reserved bits 40:0 read as zero at the head
  localparam logic [OP_W-1:0] RESERVED_MASK = {{(OP_W - 41){1'b1}}, 41'd0};

  // ==========================================================================
  // Clock, link and flush as the top makes them
  // ==========================================================================

  logic clk;
  logic rst_n;
  logic link_pin;
  logic link_up;
  logic link_stays;
  logic flush;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always_ff @(posedge clk) begin
    link_up <= link_pin;
    if (!rst_n)
      flush <= 1'b1;
    else
      flush <= !link_up;
  end

  assign link_stays = link_pin && link_up;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic            op_valid;
  logic [OP_W-1:0] op_data;
  logic            op_ready;
  logic            head_valid;
  op_t             head_op;
  logic            head_pop;
  logic            ev_op_accepted;

  vpu_op_input dut (
    .clk            (clk),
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
  // Reference queue and checks at every edge
  // ==========================================================================

  logic [OP_W-1:0] expected[$];
  int passed;
  int failed;
  int accepted;
  int popped;
  int events;
  int ready_cycles;
  logic accepted_last;
  logic was_empty;
  logic [OP_W-1:0] last_accepted;
  logic check_head_next;
  logic ready_dropped;
  logic reset_last;
  logic started;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  initial begin
    passed          = 0;
    failed          = 0;
    accepted        = 0;
    popped          = 0;
    events          = 0;
    ready_cycles    = 0;
    accepted_last   = 1'b0;
    check_head_next = 1'b0;
    reset_last      = 1'b1;
    started         = 1'b0;
  end

  // Values read here are the ones before the edge. Nothing is judged at
  // the first edge, before the reset has acted.
  always @(posedge clk) if (started) begin
    if (check_head_next) begin
      check(head_valid === 1'b1, "head valid in the cycle after the handshake");
      check(head_op === op_t'(last_accepted & RESERVED_MASK), "head is the operation just accepted");
    end
    check_head_next = 1'b0;

    check(ev_op_accepted === accepted_last, "event one cycle after each handshake");
    if (ev_op_accepted === 1'b1)
      events++;

    // a synchronous reset acts at its first edge
    check(!(op_ready && !rst_n && reset_last), "op_ready low during reset");
    check(!(op_ready && flush), "op_ready low during flush");
    check(!(op_ready && expected.size() >= DEPTH), "op_ready only with a free entry");
    if (rst_n) begin
      check(head_valid === (expected.size() != 0), "head valid matches the queue");
      if (expected.size() != 0)
        check(head_op === op_t'(expected[0] & RESERVED_MASK), "head is the oldest operation");
    end

    accepted_last = 1'b0;
    if (!rst_n || flush) begin
      expected.delete();
    end else begin
      was_empty = (expected.size() == 0);
      if (head_valid && head_pop) begin
        void'(expected.pop_front());
        popped++;
      end
      if (op_valid && op_ready) begin
        expected.push_back(op_data);
        accepted++;
        accepted_last = 1'b1;
        last_accepted = op_data;
        check_head_next = was_empty;
      end
    end
    if (op_ready)
      ready_cycles++;
    reset_last = !rst_n;
  end

  always @(posedge clk) started <= 1'b1;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int valid_percent;
  int pop_percent;

  function automatic logic [OP_W-1:0] random_op();
    logic [OP_W-1:0] value;
    for (int i = 0; i < OP_W; i += 32)
      value[i +: 32] = $urandom();
    return value;
  endfunction

  // inputs change half a cycle after the edge
  task automatic drive_cycle();
    @(negedge clk);
    op_valid = ($urandom_range(99) < valid_percent);
    op_data  = random_op();
    head_pop = ($urandom_range(99) < pop_percent);
  endtask

  task automatic run(input int cycles, input int valid_rate, input int pop_rate);
    valid_percent = valid_rate;
    pop_percent   = pop_rate;
    repeat (cycles) drive_cycle();
  endtask

  int start_accepted;
  int start_events;
  int release_edge;
  int edge_count;

  always @(posedge clk) edge_count++;

  initial begin
    edge_count    = 0;
    rst_n         = 1'b0;
    link_pin      = 1'b1;
    op_valid      = 1'b0;
    op_data       = '0;
    head_pop      = 1'b0;
    valid_percent = 0;
    pop_percent   = 0;

    // Reset, then the first ready cycle. op_ready rises at the first edge
    // that sees the reset released, which in the quad is the second cycle
    // after the synchronizer's release.
    repeat (4) @(negedge clk);
    valid_percent = 100;
    rst_n = 1'b1;
    release_edge = edge_count;
    while (!op_ready) begin
      drive_cycle();
      check(edge_count - release_edge <= 1, "op_ready by the first edge that sees the release");
    end
    check(edge_count - release_edge == 1, "op_ready at the first edge that sees the release");

    // op_ready does not follow op_valid within a cycle
    @(negedge clk);
    op_valid = 1'b0;
    #1;
    ready_dropped = op_ready;
    op_valid = 1'b1;
    #1;
    check(op_ready === ready_dropped, "op_ready independent of op_valid");
    op_valid = 1'b0;

    // random traffic at several rates
    run(500, 50, 50);
    run(500, 90, 30);
    run(500, 30, 90);
    run(300, 100, 0);
    check(!op_ready, "full queue drops op_ready");
    run(300, 100, 100);

    // one operation a cycle when both sides run at full rate
    start_accepted = accepted;
    run(200, 100, 100);
    check(accepted - start_accepted >= 198, "full rate streaming");

    // a full queue popped each cycle refills
    run(20, 100, 0);
    start_accepted = accepted;
    run(100, 100, 100);
    check(accepted - start_accepted >= 95, "refill after a full queue");

    // link down in mid-traffic
    run(50, 70, 40);
    @(negedge clk);
    link_pin = 1'b0;
    drive_cycle();
    check(!op_ready, "op_ready low from the edge that samples the pin low");
    run(20, 70, 40);
    check(!head_valid, "queue empty after the flush");
    @(negedge clk);
    link_pin = 1'b1;
    run(300, 70, 60);

    // reset in mid-traffic
    run(20, 100, 10);
    @(negedge clk);
    rst_n = 1'b0;
    run(5, 100, 50);
    check(!head_valid && !op_ready, "reset empties the queue");
    @(negedge clk);
    rst_n = 1'b1;
    run(500, 60, 60);

    // drain
    run(30, 0, 100);
    check(expected.size() == 0 && !head_valid, "queue drains");
    start_events = events;
    run(3, 0, 100);
    check(events == start_events, "no event without a handshake");

    $display("%0d operations accepted, %0d popped, %0d ready cycles", accepted, popped, ready_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("operation input testbench failed");
    else
      $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
