// ----------------------------------------------------------------------------
// vpu_quad_tb.sv  Self-checking top-level testbench of the lane quad
// ----------------------------------------------------------------------------

module vpu_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vpu_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  vclk_period = 1.25;
  real  hclk_period = 2.0;
  logic vclk        = 1'b0;
  logic hclk        = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", vclk_period));
    forever begin
      #(vclk_period / 2.0);
      vclk = ~vclk;
    end
  end

  // hclk starts off the vclk grid so that its edges sweep through vclk phases
  initial begin
    #0.3;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  int unsigned cycle = 0;

  always @(posedge vclk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Resets and the judging window
  // ==========================================================================

  logic vrst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic judge  = 1'b0;

  // Edge counts of vrst_n and lr_link_up as sampled by vclk. They change by
  // nonblocking assignment, so every monitor reads at edge E what was sampled
  // up to edge E - 1.
  int   vrst_low_edges  = 0;
  int   vrst_high_edges = 0;
  logic link_up_1       = 1'b0;
  logic link_up_2       = 1'b0;

  always @(posedge vclk) begin
    if (vrst_n) begin
      vrst_high_edges <= vrst_high_edges + 1;
      if (vrst_high_edges >= 4) begin
        vrst_low_edges <= 0;
      end
    end else begin
      vrst_high_edges <= 0;
      vrst_low_edges  <= vrst_low_edges + 1;
    end
  end

  // The synchronizer releases the domain at the third edge after vrst_n
  // rises (e3), so op_ready, st_link_up, st_valid and lr_credit are low up
  // to the sample at e4 and st_link_up is high from e5. The assertion is
  // judged from the fourth low sample. The quad stops at the edge that
  // samples lr_link_up low, so the outputs are quiet from the next sample
  // on, while a rise takes two edges to reach the ports.
  logic reset_quiet;
  logic domain_up;
  logic link_quiet;

  assign reset_quiet = vrst_low_edges >= 3 && vrst_high_edges <= 3;
  assign domain_up   = vrst_high_edges >= 4;
  assign link_quiet  = !link_up_1 || !link_up_2;

  // edge of the vclk domain's release after each rise of vrst_n
  realtime vclk_release_time = 0;

  // First edge at which a handshake can take place after the latest release
  // of vrst_n (e5) or rise of lr_link_up, whichever is later. The sequencer
  // issues nothing in the DRAIN_CYCLES cycles from there on.
  int unsigned ready_edge = 0;
  logic        link_up_3  = 1'b0;

  always @(posedge vclk) begin
    link_up_3 <= link_up_2;
    if (vrst_n && vrst_high_edges == 4 && link_up_2) begin
      ready_edge <= cycle;
    end
    if (link_up_2 && !link_up_3 && domain_up) begin
      ready_edge <= cycle;
    end
  end

  // Nothing issues in the drain, and an issued store still passes the 12
  // registers that the store path bound counts after the operation register.
  // One edge is left for where the drain's count starts.
  localparam int DRAIN_TO_LINE_MIN = 11;

  // The first operation's first store line after the drain: a store on an
  // otherwise idle quad takes at most 13 edges from its handshake to the
  // sampled st_valid, counted from the drain's end where that is later.
  function automatic int first_after_drain(input int segment);
    int unsigned accepted;
    int unsigned from;
    int          line;
    accepted = u_ops.accept_edge[u_ops.first_of(8'(segment))];
    from     = accepted > ready_edge + DRAIN_CYCLES ? accepted : ready_edge + DRAIN_CYCLES;
    line     = u_cache.first_store(8'(segment));
    if (line < 0 || u_cache.store_edge[line] == 0) begin
      report_error($sformatf("segment %0d: no store line to time the first operation after the drain", segment));
      return 1000;
    end
    return int'(u_cache.store_edge[line]) - int'(from);
  endfunction

  always @(posedge vrst_n) begin
    repeat (3) @(posedge vclk);
    vclk_release_time = $realtime;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         op_valid;
  logic [95:0]  op_data;
  logic         op_ready;
  logic         lr_link_up;
  logic         lr_valid;
  logic [6:0]   lr_tag;
  logic [255:0] lr_data;
  logic         lr_credit;
  logic         st_link_up;
  logic         st_valid;
  logic [255:0] st_data;
  logic [31:0]  st_strb;
  logic         st_last;
  logic         st_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  // A run that moves lr_link_up in the time step of an edge races the quad's
  // sample, so that edge counts as sampling it high: the later edge for a
  // fall and the earlier one for a rise. Samples 1 ps after each edge show
  // such a change.
  logic link_before_edge = 1'b0;

  always @(negedge vclk) begin
    #0.001;
    link_before_edge = lr_link_up;
  end

  always @(posedge vclk) begin
    #0.001;
    link_up_1 <= lr_link_up || link_before_edge;
    link_up_2 <= link_up_1;
  end

  vpu_quad dut (
    .vclk          (vclk),
    .hclk          (hclk),
    .vrst_n        (vrst_n),
    .hrst_n        (hrst_n),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .lr_link_up    (lr_link_up),
    .lr_valid      (lr_valid),
    .lr_tag        (lr_tag),
    .lr_data       (lr_data),
    .lr_credit     (lr_credit),
    .st_link_up    (st_link_up),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_strb       (st_strb),
    .st_last       (st_last),
    .st_credit     (st_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  vpu_tb_ops u_ops (
    .vclk     (vclk),
    .cycle    (cycle),
    .judge    (judge),
    .quiet    (reset_quiet || link_quiet),
    .op_valid (op_valid),
    .op_data  (op_data),
    .op_ready (op_ready)
  );

  vpu_tb_cache u_cache (
    .vclk        (vclk),
    .cycle       (cycle),
    .judge       (judge),
    .reset_quiet (reset_quiet),
    .link_quiet  (link_quiet),
    .lr_link_up  (lr_link_up),
    .lr_valid    (lr_valid),
    .lr_tag      (lr_tag),
    .lr_data     (lr_data),
    .lr_credit   (lr_credit),
    .st_link_up  (st_link_up),
    .st_valid    (st_valid),
    .st_data     (st_data),
    .st_strb     (st_strb),
    .st_last     (st_last),
    .st_credit   (st_credit)
  );

  vpu_tb_ahb u_ahb (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .judge         (judge),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // st_link_up follows the domain's own reset alone
  always @(posedge vclk) begin
    if (judge && reset_quiet && st_link_up !== 1'b0) begin
      report_error("st_link_up is high in reset");
    end
    if (judge && domain_up && st_link_up !== 1'b1) begin
      report_error($sformatf("st_link_up is %b %0d edges after vrst_n rose", st_link_up, vrst_high_edges + 1));
    end
  end

  // Every vclk output comes from a register, so it changes only at a rising
  // vclk edge and never with an input that the bench moves between edges.
  always @(op_ready, lr_credit, st_link_up, st_valid, st_data, st_strb, st_last) begin
    if (judge && vclk !== 1'b1) begin
      report_error("a vclk output changes away from the rising edge of vclk");
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  string test     = "workload";
  int    fma_pipes = 0;

  task automatic vclk_cycles(input int count);
    repeat (count) @(posedge vclk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit traffic_left();
    return u_ops.busy() || u_cache.expect_queue.size() != 0 || u_cache.line_queue.size() != 0;
  endfunction

  // Waits until every queued operation, line and expected store is through,
  // then lets the pipeline settle.
  task automatic wait_idle(input string what, input int limit = 6000);
    int waited;
    waited = 0;
    while (traffic_left() && waited < limit) begin
      @(posedge vclk);
      waited++;
    end
    // a hung run ends here, since every later step would wait as long
    if (traffic_left()) begin
      report_error($sformatf("%s: no progress after %0d cycles (%0d operations, %0d lines, %0d store lines left)",
                             what, limit, u_ops.pending.size() + (u_ops.current >= 0), u_cache.line_queue.size(),
                             u_cache.expect_queue.size()));
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    vclk_cycles(24);
  endtask

  task automatic run_segment(input int segment, input string what, input bit lines = 1);
    if (lines) begin
      u_cache.queue_lines(8'(segment));
    end
    u_cache.expect_segment(8'(segment));
    u_ops.queue_segment(8'(segment));
    wait_idle(what);
  endtask

  function automatic int first_accept(input int segment);
    return int'(u_ops.accept_edge[u_ops.first_of(8'(segment))]);
  endfunction

  function automatic int first_line(input int segment);
    int index;
    index = u_cache.first_store(8'(segment));
    return index < 0 ? 0 : int'(u_cache.store_edge[index]);
  endfunction

  // Two requests that cross to vclk at the same point of their AHB transfers
  // reach the vclk domain a whole number of edges apart, the span between
  // their address phases rounded either way.
  task automatic check_span(input int unsigned counted, input realtime first, input realtime second, input string what);
    real edges;
    edges = (second - first) / vclk_period;
    check(real'(counted) >= $floor(edges) && real'(counted) <= $ceil(edges),
          $sformatf("%s: %0d vclk cycles counted, %.2f between the requests", what, counted, edges));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read_ok(addr, data);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write_ok(addr, data);
  endtask

  task automatic read_id();
    logic [31:0] id;
    read_register(REG_ID, id);
    check(id[31:8] == ID_UPPER[31:8], $sformatf("ID reads %08h", id));
    fma_pipes = int'(id[7:0]);
    check(fma_pipes == 2 || fma_pipes == 3, $sformatf("ID gives %0d FMA pipes", fma_pipes));
  endtask

  task automatic wait_credits(input int credits, input string what);
    int waited;
    waited = 0;
    while (u_cache.lr_credits < credits && waited < 400) begin
      @(posedge vclk);
      waited++;
    end
    vclk_cycles(40);
    check(u_cache.lr_credits == credits,
          $sformatf("%s: the cache holds %0d load-return credits, expected %0d", what, u_cache.lr_credits, credits));
  endtask

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (!op_ready && waited < 200) begin
      @(posedge vclk);
      waited++;
    end
    check(op_ready, $sformatf("%s: op_ready does not rise", what));
  endtask

  // Both resets low, then released with the cache. The judging starts while
  // the reset is held, so outputs are not judged from a random start state.
  task automatic start_up();
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    u_cache.set_up(0);
    vclk_cycles(8);
    judge = 1'b1;
    vclk_cycles(4);
    @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge vclk);
    vrst_n = 1'b1;
    u_cache.set_up(1);
    wait_ready("start-up");
    wait_credits(128, "start-up");
    hclk_cycles(4);
    read_id();
  endtask

  task automatic status_check(input int credits, input bit idle, input string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    check(status[0] == 1'b1 && status[1] == 1'b1, $sformatf("%s: STATUS %08h shows a link down", what, status));
    check(status[2] == idle, $sformatf("%s: STATUS %08h, idle expected %0d", what, status, idle));
    if (credits >= 0) begin
      check(int'(status[15:8]) == (credits > 255 ? 255 : credits),
            $sformatf("%s: STATUS %08h shows %0d store credits, the cache has granted %0d", what, status, status[15:8], credits));
    end
  endtask

  // every vclk register answers after at least one wait state
  task automatic counter(input logic [11:0] addr, output int unsigned value);
    logic [31:0] data;
    read_register(addr, data);
    check(u_ahb.result_list[0].waits >= 1, $sformatf("AHB read of %03h ends without a wait state", addr));
    value = data;
  endtask

  // ==========================================================================
  // Issue timing against the cycle model
  // ==========================================================================

  // The timing file gives, for each operation of some segments, the edge of
  // its handshake that the cycle model of the sequencer and banks predicts
  // behind the four-entry operation queue, counted from the first handshake
  // of its segment. The RTL shares the model's policy, so every edge must
  // match.
  logic [31:0] model_edges [0:MAX_RECORDS-1];
  string       timing_path = "";
  bit          timing_loaded = 0;

  task automatic load_model_edges();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      model_edges[i] = '0;
    end
    $readmemh(timing_path, model_edges);
    timing_loaded = 1;
    if (int'(model_edges[0]) != u_ops.record_count) begin
      report_error($sformatf("%s holds %0d records for %0d operations", timing_path, model_edges[0], u_ops.record_count));
    end
  endtask

  task automatic check_issue_timing(input int segment);
    int first;
    int last;
    int timed;
    int wrong;
    int measured;
    int expected;

    if (!timing_loaded) begin
      load_model_edges();
    end
    first = u_ops.first_of(8'(segment));
    last  = u_ops.last_of(8'(segment));
    timed = 0;
    wrong = 0;
    for (int i = first; first >= 0 && i <= last; i++) begin
      if (u_ops.segment_of(i) == 8'(segment) && model_edges[i + 1][31]) begin
        timed++;
        measured = int'(u_ops.accept_edge[i]) - int'(u_ops.accept_edge[first]);
        expected = int'(model_edges[i + 1][30:0]);
        if (measured != expected) begin
          if (wrong == 0) begin
            report_error($sformatf("segment %0d: operation %0d of %0d is accepted %0d edges after the first, the cycle model gives %0d",
                                   segment, i - first, last - first + 1, measured, expected));
          end
          wrong++;
        end
      end
    end
    check(timed > 0, $sformatf("segment %0d has no handshake edges from the cycle model", segment));
    if (wrong > 1) begin
      report_error($sformatf("segment %0d: %0d of %0d handshakes away from the cycle model", segment, wrong, timed));
    end
  endtask

  // ==========================================================================
  // Run: throughput workloads, FP32 or packed BF16
  // ==========================================================================

  // FMA element starts per cycle over the middle 90% of a segment, taken as
  // the cycle model takes them, with each FMA counted at its handshake: the
  // operation queue holds a bounded number, so over some thousand cycles the
  // handshakes keep pace with the starts. Load lines are the rows freed in
  // the same window (one lr_credit each) and store lines those sampled on
  // the store link.
  task automatic throughput(input int segment, input string suffix, input bit bf16, input bit held);
    int unsigned edges [$];
    int          skip;
    int unsigned first;
    int unsigned last;
    real         per_op;
    real         rate;
    real         loads;
    real         stores;
    real         target;
    string       form;
    string       name;

    for (int i = 0; i < u_ops.record_count; i++) begin
      if (u_ops.segment_of(i) == 8'(segment) && is_fma(u_ops.op_of(i))) begin
        edges.push_back(u_ops.accept_edge[i]);
      end
    end
    if (edges.size() < 40) begin
      report_error($sformatf("segment %0d holds %0d FMAs, too few to measure", segment, edges.size()));
      return;
    end
    skip   = edges.size() / 20;
    first  = edges[skip];
    last   = edges[edges.size() - 1 - skip];
    per_op = bf16 ? 64.0 : 32.0;
    rate   = per_op * real'(edges.size() - 2 * skip - 1) / real'(last - first);
    loads  = real'(u_cache.credits_between(first, last)) / real'(last - first);
    stores = real'(u_cache.lines_between(first, last)) / real'(last - first);
    target = (bf16 ? 2.0 : 1.0) * real'(4 * fma_pipes - 1);
    form   = "";
    name   = {"fma_per_cycle", suffix};
    if (bf16) begin
      form = "_bf16";
      name = {"bf16_", name};
    end

    $display("# %s: %0d of %0d FMA handshakes, edges %0d to %0d, %0d FMAs each", name, edges.size() - 2 * skip,
             edges.size(), first, last, bf16 ? 64 : 32);
    $display("FIGURE %s %.3f", name, rate);
    $display("FIGURE load_lines_per_cycle%s%s %.3f", form, suffix, loads);
    $display("FIGURE store_lines_per_cycle%s%s %.3f", form, suffix, stores);
    if (held) begin
      check(rate >= target, $sformatf("%s %.3f is below %.1f", name, rate, target));
    end
    check(rate <= (bf16 ? 8.0 : 4.0) * real'(fma_pipes),
          $sformatf("%s %.3f is above the peak of %0d pipes a lane", name, rate, fma_pipes));

    // window of the figure for activity-based power, edge k at (k + 0.5) periods
    if (segment == 1 && !bf16) begin
      $display("FIGURE workload_from_ns %.3f", (real'(first) + 0.5) * vclk_period);
      $display("FIGURE workload_to_ns %.3f", (real'(last) + 0.5) * vclk_period);
    end
  endtask

  task automatic run_workload(input bit bf16);
    int unsigned issued;

    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 64;
    write_register(REG_CTRL, 32'h3);
    $display("FIGURE fma_pipes %0d", fma_pipes);
    check(fma_pipes == FMA_PIPES, $sformatf("ID gives %0d FMA pipes, the quad has %0d", fma_pipes, FMA_PIPES));

    // each workload after the loads of the registers it reads first
    for (int part = 0; part < (bf16 ? 1 : 3); part++) begin
      run_segment(2 * part, "workload setup");
      u_cache.queue_lines(8'(2 * part + 1));
      u_cache.expect_segment(8'(2 * part + 1));
      u_ops.queue_segment(8'(2 * part + 1));
      wait_idle($sformatf("workload segment %0d", 2 * part + 1), 20000);
    end

    // streaming kernel, held to the target; the others are reported
    throughput(1, "", bf16, 1);
    if (!bf16) begin
      throughput(3, "_half_rate", 0, 0);
      throughput(5, "_short_distance", 0, 0);
    end

    counter(REG_FMAS, issued);
    check(issued == u_ops.fma_count, $sformatf("FMAS reads %0d, the bench handed over %0d", issued, u_ops.fma_count));
  endtask

  // ==========================================================================
  // Run: fixed latencies at the ports
  // ==========================================================================

  // Edges from the first handshake of a segment to the sample of its first
  // store line, the earlier of two segments whose store is offered one
  // cycle apart.
  function automatic int earlier_path(input int segment);
    int first;
    int second;
    first  = first_line(segment) - first_accept(segment);
    second = first_line(segment + 1) - first_accept(segment + 1);
    return first < second ? first : second;
  endfunction

  task automatic run_latency();
    int store_path;
    int load_path;
    int chain [1:4];
    int forward;
    int load_share;
    int operand_share;
    int credit_path;
    int waited;

    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 8;
    u_cache.queue_lines(8'd2);
    u_cache.queue_lines(8'd3);
    run_segment(0, "latency setup");

    for (int segment = 1; segment <= 11; segment++) begin
      u_cache.expect_segment(8'(segment));
      vclk_cycles(8);
      u_ops.queue_segment(8'(segment));
      wait_idle($sformatf("latency segment %0d", segment));
    end
    store_path = first_line(1) - first_accept(1);
    load_path  = earlier_path(2);
    for (int length = 1; length <= 4; length++) begin
      chain[length] = earlier_path(2 + 2 * length);
    end
    forward = 0;
    for (int length = 1; length < 4; length++) begin
      forward = (chain[length + 1] - chain[length] > forward) ? chain[length + 1] - chain[length] : forward;
    end

    // Every figure below counts edges from the handshake H of the first
    // operation to the edge at which the cache samples the first st_valid.
    // A store that starts at T reads word w at T + w - 1 at the latest, its
    // station takes the word in cycle T + w, and line 0 is in the port
    // register at T + 6 and sampled at T + 7. A dependent store starts at
    // the first cycle that fits or one after it, since a failed placement
    // tries again two cycles on. Of two such stores offered one cycle apart
    // the earlier line shows the first cycle that fits.

    // store alone: first read R = H + 5 = T - 1, so 5 + 8
    $display("# lat_store_path: store alone; handshake to first bank read, bank read to store buffer write and");
    $display("#   store buffer write to st_valid together");
    $display("FIGURE lat_store_path %0d", store_path);
    check(store_path <= 13, $sformatf("store path takes %0d edges, bound 13", store_path));

    // Load, then a store of its register. First buffer read B at H + 5 at
    // the latest, word w written into its bank at B + 6 + w and readable by
    // a read at B + 7 + w. Word 3 puts the store's start at T >= B + 8:
    // 5 + 8 + 7 = 20.
    $display("# lat_load_store_path: load, then a store of its register (earlier of two store offsets)");
    $display("FIGURE lat_load_store_path %0d", load_path);
    check(load_path <= 20, $sformatf("load and store path takes %0d edges, bound 20", load_path));

    // The composite is (B - H) + (bank write of word 0 - B) + 2 + 7, and the
    // load is decided at H + 1 at the earliest and reads at B >= H + 3, so
    // the composite less 12 bounds the buffer read to bank write from above.
    load_share = load_path - 12;
    $display("# lat_load_to_bank_write: first buffer read to the bank write of word 0, at most the load and store");
    $display("#   path less 12 edges");
    $display("FIGURE lat_load_to_bank_write %0d", load_share);
    check(load_share <= 7, $sformatf("load buffer read to bank write measures up to %0d edges, bound 7", load_share));

    // FMA from registers, then a store of its result. The issue floor of
    // the cycle model puts the start at S = H + 7 (stage 1 in cycle H, five
    // cycles for three banks after the next, and one cycle of lead). Word 3
    // of the result is readable at S + 14, so T >= S + 12: 7 + 12 + 7 = 26.
    $display("# lat_fma_store_path: FMA from registers, then a store of its result (earlier of two store offsets)");
    $display("FIGURE lat_fma_store_path %0d", chain[1]);
    check(chain[1] <= 26, $sformatf("FMA and store path takes %0d edges, bound 26", chain[1]));

    // The start lies one cycle of lead after the cycle in which the first
    // word read at H + 5 can be used, so the composite less 25 is the
    // crossbar's share. A slower crossbar hides behind the lead, and the
    // lane probes measure it directly.
    operand_share = chain[1] - 25;
    $display("# lat_bank_to_operand: first bank read at H + 5 to the FMA's start, less the one cycle of lead");
    $display("FIGURE lat_bank_to_operand %0d", operand_share);
    check(operand_share <= 1, $sformatf("bank read to operand register measures %0d edges, bound 1", operand_share));

    // each added FMA moves the store by its own start
    $display("# lat_fma_forward: largest difference between chains of k+1 and k dependent FMAs ending in a store");
    $display("#   (k = 1 to 3, chains of %0d, %0d, %0d, %0d edges)", chain[1], chain[2], chain[3], chain[4]);
    $display("FIGURE lat_fma_forward %0d", forward);
    check(forward <= 5, $sformatf("dependent FMA with forwarding takes %0d edges, bound 5", forward));

    // late credit: the line waits in the store buffer, then one credit is granted
    u_cache.store_policy = GRANT_HOLD;
    u_cache.expect_segment(8'd12);
    u_cache.grant_now = 8;
    u_ops.queue_segment(8'd12);
    wait_idle("latency credit take-up");
    u_cache.expect_segment(8'd13);
    u_ops.queue_segment(8'd13);
    vclk_cycles(40);
    check(u_cache.expect_queue.size() == 1, "a store line left without a credit");
    check(u_cache.store_out == 0, $sformatf("latency: the cache still counts %0d store credits out", u_cache.store_out));
    @(negedge vclk);
    u_cache.ready_lines = 1;
    u_cache.grant_now   = 1;
    waited = 0;
    while (u_cache.expect_queue.size() != 0 && waited < 50) begin
      @(posedge vclk);
      waited++;
    end
    credit_path = first_line(13) - int'(u_cache.grant_edge);
    $display("# lat_credit_to_store_valid: edge that samples st_credit to the edge that samples st_valid, with the");
    $display("#   line complete in the store buffer");
    $display("FIGURE lat_credit_to_store_valid %0d", credit_path);
    check(credit_path <= CREDIT_TO_LINE, $sformatf("a late credit sends its line after %0d edges, bound %0d", credit_path,
                                                   CREDIT_TO_LINE));
    u_cache.store_policy = GRANT_MATCH;
    wait_idle("latency end");
  endtask

  // ==========================================================================
  // Run: loads at every offset and count
  // ==========================================================================

  task automatic run_loads();
    int worst;
    int worst_segment;
    int path;
    int first;
    int segments;

    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 16;
    run_segment(0, "loads setup");

    // loads alone, each with its lines in the buffer before it is offered
    worst         = 0;
    worst_segment = 0;
    segments      = 0;
    for (int segment = 1; segment < LOADS_BATCH; segment++) begin
      first = u_ops.first_of(8'(segment));
      if (first < 0) begin
        break;
      end
      u_cache.queue_lines(8'(segment));
      u_cache.wait_lines_sent();
      vclk_cycles(4);
      run_segment(segment, $sformatf("loads segment %0d", segment), 0);
      segments++;
      path = first_line(segment) - first_accept(segment);
      if (path > worst) begin
        worst         = path;
        worst_segment = segment;
      end
    end
    check(segments > 0, "the loads run holds no load alone");

    // Every offset keeps word 0 at B + 6, so the bound is that of
    // lat_load_store_path, and one more for a store that starts a cycle
    // after the first that fits: 5 + 9 + 7 = 21.
    first = u_ops.first_of(8'(worst_segment));
    $display("# lat_load_store_worst: over %0d loads alone of every offset, load handshake to the first", segments);
    $display("#   st_valid of a dependent store; worst at offset %0d, count %0d",
             u_ops.op_of(first)[53:51], u_ops.op_of(first)[59:54]);
    $display("FIGURE lat_load_store_worst %0d", worst);
    check(worst <= 21, $sformatf("a load and dependent store take %0d edges, bound 21", worst));

    // every count from 0 to 32 at each offset, back to back
    for (int offset = 0; offset < 8; offset++) begin
      check(u_ops.first_of(8'(LOADS_BATCH + offset)) >= 0, $sformatf("the loads run holds no loads at offset %0d", offset));
      run_segment(LOADS_BATCH + offset, $sformatf("loads of every count at offset %0d", offset));
    end

    // loads back to back with their lines in place, then their stores
    check(u_ops.first_of(8'(LOADS_BURST)) >= 0, "the loads run holds no burst of loads");
    u_cache.queue_lines(8'(LOADS_BURST));
    u_cache.wait_lines_sent();
    vclk_cycles(4);
    run_segment(LOADS_BURST, "loads back to back", 0);

    for (int segment = 1; segment <= segments; segment++) begin
      check_issue_timing(segment);
    end
    check_issue_timing(LOADS_BURST);
  endtask

  // ==========================================================================
  // Run: stores at every count and offset, credit withheld
  // ==========================================================================

  // Lines of the stores that issue with no credit at all: the longest run of
  // the segment whose rows and partial lines fit the store buffer and the
  // strobe queue.
  function automatic int issued_lines(input int segment);
    int rows;
    int entries;
    rows    = 0;
    entries = 0;
    for (int i = u_ops.first_of(8'(segment)); i <= u_ops.last_of(8'(segment)); i++) begin
      if (rows + op_lines(u_ops.op_of(i)) > 128 || entries + op_partial_lines(u_ops.op_of(i)) > 16) begin
        break;
      end
      rows    += op_lines(u_ops.op_of(i));
      entries += op_partial_lines(u_ops.op_of(i));
    end
    return rows;
  endfunction

  // Offers a segment with no store credit, until the stores wait at issue,
  // then grants exactly the credits that its lines need. The lines of the
  // stores that issued are complete by then, so each must follow its credit
  // within three edges.
  task automatic withheld_segment(input int segment, input int minimum_accepted);
    int unsigned stalls_before;
    int unsigned stalls_after;
    int unsigned taken;
    int unsigned accepted;
    int          waited;

    u_cache.store_policy = GRANT_HOLD;
    taken    = u_cache.lines_taken;
    accepted = u_ops.accepted;
    u_cache.expect_segment(8'(segment));
    u_ops.queue_segment(8'(segment));
    waited = 0;
    while (waited < 3000 && !(u_ops.ready_low > 40 || (!u_ops.busy() && u_ops.accepted - accepted >= minimum_accepted))) begin
      @(posedge vclk);
      waited++;
    end
    vclk_cycles(30);
    counter(REG_STALLS, stalls_before);
    vclk_cycles(40);
    counter(REG_STALLS, stalls_after);
    check(u_cache.lines_taken == taken, $sformatf("segment %0d: lines left without credit", segment));
    check(stalls_after - stalls_before >= 40,
          $sformatf("segment %0d: the oldest store does not wait at issue (STALLS %0d to %0d)", segment, stalls_before, stalls_after));
    check(u_ops.accepted - accepted >= minimum_accepted,
          $sformatf("segment %0d: %0d stores accepted before the wait, expected at least %0d", segment,
                    u_ops.accepted - accepted, minimum_accepted));
    status_check(0, 0, $sformatf("stores segment %0d", segment));
    check(u_cache.store_out == 0, $sformatf("segment %0d: the cache still counts %0d store credits out", segment, u_cache.store_out));
    @(negedge vclk);
    u_cache.ready_lines  = issued_lines(segment);
    u_cache.store_policy = GRANT_MATCH;
    wait_idle($sformatf("stores segment %0d", segment));
    check(u_cache.ready_lines == 0, $sformatf("segment %0d: %0d complete lines got no credit", segment, u_cache.ready_lines));
  endtask

  task automatic run_stores();
    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 128;
    write_register(REG_CTRL, 32'h3);
    run_segment(0, "stores setup");

    for (int segment = 1; segment <= 4; segment++) begin
      withheld_segment(segment, 1);
    end

    // 34 stores of four full lines: 32 fill the 128 rows, the 33rd waits
    withheld_segment(5, 33);

    // the ninth store needs strobe entries 16 and 17 and waits
    withheld_segment(6, 9);
  endtask

  // ==========================================================================
  // Run: link start-up, cache restart, vrst_n with a request outstanding
  // ==========================================================================

  // The cache also pulses st_credit in every cycle in which st_link_up is
  // low, which the quad must ignore, so STATUS shows the granted credits alone.
  task automatic link_start(input int order);
    u_ops.flush();
    vrst_n = 1'b0;
    u_cache.set_up(0);
    u_cache.stray_credits = 1000;
    vclk_cycles(12);
    @(negedge vclk);
    if (order <= 0) begin
      u_cache.set_up(1);
    end
    if (order >= 0) begin
      vrst_n = 1'b1;
    end
    if (order != 0) begin
      @(negedge vclk);
      if (order < 0) begin
        vrst_n = 1'b1;
      end else begin
        u_cache.set_up(1);
      end
    end
    wait_ready("link start-up");
    u_cache.stray_credits = 0;
    wait_credits(128, $sformatf("link start-up, cache %s the quad", order < 0 ? "before" : order == 0 ? "with" : "after"));
    check(u_cache.credits_since_up == 128,
          $sformatf("link start-up: %0d load-return credits returned, expected 128", u_cache.credits_since_up));
    check(u_cache.store_out == u_cache.store_depth,
          $sformatf("link start-up: %0d store credits granted, expected %0d", u_cache.store_out, u_cache.store_depth));
    status_check(u_cache.store_depth, 1, "link start-up");
  endtask

  // Waits for the expected store lines on a single slot. A credit that the
  // quad never counted holds the slot for good, so after a bounded wait the
  // cache takes its credits back, or grants one a line left where it grants
  // nothing by itself, and the run goes on.
  task automatic wait_slot_lines(input string what);
    int waited;
    waited = 0;
    while (traffic_left() && waited < 1000) begin
      @(posedge vclk);
      waited++;
    end
    if (traffic_left()) begin
      report_error($sformatf("%s: %0d store lines never arrived, the cache holding %0d store credit out for them",
                             what, u_cache.expect_queue.size(), u_cache.store_out));
      @(negedge vclk);
      u_cache.store_out = 0;
      if (u_cache.store_policy == GRANT_HOLD) begin
        u_cache.grant_now = u_cache.expect_queue.size();
      end
    end
    wait_idle(what);
  endtask

  // lr_link_up rises the given number of falling edges on, and the cache
  // grants its single store slot in that same cycle
  task automatic rise_with_slot(input int cycles, input string what);
    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 1;
    u_cache.link_rise(cycles);
    wait_ready(what);
    wait_credits(128, what);
    check(u_cache.rise_grant_edge == u_cache.rise_edge,
          $sformatf("%s: the first store credit is sampled at edge %0d, the rise of lr_link_up at %0d", what,
                    u_cache.rise_grant_edge, u_cache.rise_edge));
    check(u_cache.store_out == 1, $sformatf("%s: the cache has granted %0d store credits, expected 1", what, u_cache.store_out));
    status_check(1, 1, what);
  endtask

  task automatic queue_traffic(input int segment, input int lines = 4096);
    u_cache.queue_lines(8'(segment), lines);
    u_cache.expect_segment(8'(segment));
    u_ops.queue_segment(8'(segment));
  endtask

  // A credit pulsed as lr_link_up falls must be dropped with the link, and
  // one pulsed as it rises must count. The link stays low one or two cycles,
  // and the rise brings the slot's credit or none.
  task automatic credit_at_fall(input int low, input bit with_rise);
    string       what;
    int unsigned taken;
    logic [31:0] status;

    what = $sformatf("link, credit with the fall, lr_link_up low for %0d cycles, %0d with the rise", low, int'(with_rise));
    u_cache.store_policy = GRANT_HOLD;
    u_cache.store_depth  = 1;
    u_cache.link_down(1);
    if (with_rise) begin
      rise_with_slot(low, what);
    end else begin
      u_cache.link_rise(low);
      wait_ready(what);
      wait_credits(128, what);
      status_check(0, 1, what);
    end
    check(u_cache.fall_granted, $sformatf("%s: no store credit was sampled with the fall of lr_link_up", what));

    // held credits send lines, the dropped one none
    u_cache.store_policy = GRANT_HOLD;
    taken = u_cache.lines_taken;
    queue_traffic(8);
    vclk_cycles(200);
    check(!u_ops.busy(), $sformatf("%s: operations still wait to be accepted", what));
    check(u_cache.lines_taken - taken == int'(with_rise),
          $sformatf("%s: %0d store lines sent on %0d store credits granted", what, u_cache.lines_taken - taken, int'(with_rise)));
    read_register(REG_STATUS, status);
    check(status[15:8] == 8'd0, $sformatf("%s: STATUS %08h shows store credits held, none granted and unused", what, status));
    @(negedge vclk);
    u_cache.store_policy = GRANT_FREE;
    wait_slot_lines(what);
  endtask

  // lr_link_up low for exactly the given cycles. The run drops its offered
  // operations and expected store lines with the fall, as the quad does.
  task automatic link_drop(input int low, input bit credit = 0);
    u_cache.link_down(credit);
    u_ops.flush();
    u_cache.expect_queue.delete();
    u_cache.link_rise(low);
  endtask

  // The quad stops at the edge that samples the fall, so pulses in flight
  // then never reach a cache that has already risen again. After the rise
  // it returns exactly one credit a row.
  task automatic check_fresh_credits(input string what);
    int credits;
    wait_ready(what);
    wait_credits(128, what);
    credits = u_cache.credits_between(u_cache.rise_edge, cycle + 1);
    check(credits == 128, $sformatf("%s: %0d lr_credit pulses from the rise at edge %0d, expected 128", what, credits,
                                    u_cache.rise_edge));
  endtask

  // Store lines wait complete in the buffer, and the link drops for one or
  // two cycles with a credit in the cycle of the fall and one in the cycle
  // of the rise. Only the rise credit counts, and no line of the old buffer
  // is sent on it.
  task automatic rise_credit_lines_waiting(input int low);
    string       what;
    int unsigned taken;
    int          waited;

    what = $sformatf("link, %0d-cycle drop with store lines waiting", low);
    u_cache.store_policy = GRANT_HOLD;
    queue_traffic(8);
    waited = 0;
    while (u_ops.busy() && waited < 600) begin
      @(posedge vclk);
      waited++;
    end
    vclk_cycles(60);
    check(!u_ops.busy() && u_cache.expect_queue.size() > 0,
          $sformatf("%s: %0d store lines wait at the fall, operations %0s", what, u_cache.expect_queue.size(),
                    u_ops.busy() ? "still offered" : "all accepted"));

    u_cache.link_down(1);
    u_ops.flush();
    u_cache.expect_queue.delete();
    taken = u_cache.lines_taken;
    rise_with_slot(low, what);
    check(u_cache.fall_granted, $sformatf("%s: no store credit was sampled with the fall of lr_link_up", what));
    check(u_cache.lines_taken == taken,
          $sformatf("%s: %0d store lines of the dropped buffer sent after the rise", what, u_cache.lines_taken - taken));

    queue_traffic(6);
    wait_slot_lines(what);
  endtask

  // A drop in the middle of the start-up credits, or just after a load has
  // freed rows whose credits are still going out
  task automatic drop_in_credits(input int low, input bit after_load);
    string what;
    int    waited;
    int    credits;

    if (after_load) begin
      what = $sformatf("link, %0d-cycle drop as a load frees its rows", low);
    end else begin
      what = $sformatf("link, %0d-cycle drop in the start-up credits", low);
    end
    u_cache.store_policy = GRANT_HOLD;
    if (after_load) begin
      credits = u_cache.credit_edges.size();
      queue_traffic(8);
      waited = 0;
      while (u_cache.credit_edges.size() == credits && waited < 600) begin
        @(posedge vclk);
        waited++;
      end
      check(u_cache.credit_edges.size() > credits, $sformatf("%s: no row is freed", what));
    end else begin
      u_cache.link_down(0);
      vclk_cycles(20);
      u_cache.link_rise(1);
      waited = 0;
      while (u_cache.credits_since_up < 40 && waited < 200) begin
        @(posedge vclk);
        waited++;
      end
      check(u_cache.credits_since_up == 40,
            $sformatf("%s: the drop comes after %0d start-up credits, 40 intended", what, u_cache.credits_since_up));
    end
    link_drop(low);
    check_fresh_credits(what);
    status_check(0, 1, what);
  endtask

  // The cache grants three credits in the cycles before the fall, so lines
  // are due on them after it. None may leave after the fall edge, none of
  // the lost buffer may leave on the credits granted with the rise, and the
  // next traffic sends exactly its own lines.
  task automatic drop_with_lines_due(input int low);
    string       what;
    int unsigned taken;
    int unsigned granted;
    int          waited;

    what = $sformatf("link, %0d-cycle drop with store lines due", low);
    u_cache.store_policy = GRANT_HOLD;
    queue_traffic(8);
    waited = 0;
    while (u_ops.busy() && waited < 600) begin
      @(posedge vclk);
      waited++;
    end
    vclk_cycles(60);
    check(u_cache.expect_queue.size() == 7,
          $sformatf("%s: %0d store lines wait before the credits, 7 expected", what, u_cache.expect_queue.size()));

    @(posedge vclk);
    u_cache.grant_now = 3;
    vclk_cycles(3);
    u_cache.link_down(0);
    u_ops.flush();
    u_cache.expect_queue.delete();
    taken   = u_cache.lines_taken;
    granted = u_cache.grant_edge;

    // seven credits from the rise on, as many as the next traffic uses
    u_cache.grant_now = 7;
    u_cache.link_rise(low);
    check(granted + 1 == u_cache.fall_edge,
          $sformatf("%s: the last credit before the fall is sampled at edge %0d, the fall at %0d", what, granted,
                    u_cache.fall_edge));
    check_fresh_credits(what);
    check(u_cache.lines_taken == taken,
          $sformatf("%s: %0d store lines sent after the rise with no operation accepted", what,
                    u_cache.lines_taken - taken));
    status_check(7, 1, what);

    queue_traffic(6);
    wait_slot_lines(what);
    check(u_cache.lines_taken - taken == 7,
          $sformatf("%s: %0d store lines after the rise, the 7 of the new traffic expected", what,
                    u_cache.lines_taken - taken));
    status_check(0, 1, what);
  endtask

  // op_valid stays high across a one-cycle drop. The quad accepts nothing
  // after the fall edge until the start-up time has passed, operations
  // accepted up to the fall leave no store line, and the traffic offered
  // after the rise runs as the model expects. OPS counts every handshake,
  // including one at the fall edge.
  task automatic drop_with_ops_offered();
    string        what;
    int unsigned  accepted;
    int unsigned  taken;
    int unsigned  ops;
    int unsigned  fall;
    int unsigned  store;
    int           waited;
    int           early;

    what = "link, 1-cycle drop with op_valid held high";
    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 20;
    write_register(REG_CTRL, 32'h3);
    accepted = u_ops.accepted;
    queue_traffic(9);

    // The traffic opens with a store. The link falls at the edge after the
    // second handshake, long before the store's line is due, and the third
    // operation can be accepted there with a queue entry still free. Counts
    // are read a quarter cycle after the edge, past the monitors.
    waited = 0;
    while (u_ops.accepted - accepted < 2 && waited < 300) begin
      @(posedge vclk);
      #(vclk_period / 4.0);
      waited++;
    end
    u_cache.link_down(0);
    u_cache.link_rise(1);
    #(vclk_period / 4.0);
    fall = u_cache.fall_edge;
    check(u_ops.busy(), $sformatf("%s: op_valid is not held over the drop", what));
    store = u_ops.accept_edge[u_ops.first_of(8'd9)];
    check(store < fall && store + 4 >= fall,
          $sformatf("%s: the store is accepted at edge %0d, the fall at %0d", what, store, fall));
    u_ops.flush();
    u_cache.expect_queue.delete();
    taken = u_cache.lines_taken;
    queue_traffic(8);
    wait_idle(what);

    early = u_ops.accepts_between(fall + 1, ready_edge);
    check(early == 0, $sformatf("%s: %0d operations accepted from edge %0d, after the fall, to edge %0d", what, early,
                                fall + 1, ready_edge - 1));
    check(u_cache.lines_taken - taken == 7,
          $sformatf("%s: %0d store lines after the drop, the 7 of the traffic offered after it expected", what,
                    u_cache.lines_taken - taken));
    counter(REG_OPS, ops);
    check(ops == u_ops.accepted - accepted,
          $sformatf("%s: OPS counts %0d operations, %0d handshakes", what, ops, u_ops.accepted - accepted));
    write_register(REG_CTRL, 32'h2);
    wait_credits(128, what);
    status_check(20, 1, what);
  endtask

  task automatic run_link();
    logic [31:0] status;
    int          after;
    int unsigned taken;
    int          waited;

    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 20;

    for (int order = -1; order <= 1; order++) begin
      link_start(order);
      run_segment(order + 1, "link traffic after start-up");
      check(u_cache.lr_credits == 128, $sformatf("link: %0d load-return credits at idle", u_cache.lr_credits));
    end

    // a second line for a valid row costs its credit
    u_cache.queue_lines(8'd3);
    u_cache.wait_lines_sent();
    vclk_cycles(4);
    run_segment(3, "link line for a valid row", 0);
    check(u_cache.lr_credits == 127, $sformatf("link: %0d credits after a line for a valid row, expected 127", u_cache.lr_credits));

    // a line with no credit is ignored
    u_cache.queue_lines(8'd4);
    u_cache.wait_lines_sent();
    vclk_cycles(4);
    run_segment(4, "link line with no credit", 0);
    check(u_cache.lr_credits == 127, $sformatf("link: %0d credits after a line with no credit, expected 127", u_cache.lr_credits));

    // the cache restarts alone while lines wait in both directions
    u_cache.store_policy  = GRANT_HOLD;
    u_cache.ignore_stores = 1;
    u_cache.queue_lines(8'd5, 6);
    u_ops.queue_segment(8'd5);
    vclk_cycles(80);
    status_check(-1, 0, "link, load waiting for its lines");
    @(negedge vclk);
    u_cache.set_up(0);
    vclk_cycles(4);
    u_ops.flush();
    read_register(REG_STATUS, status);
    check(status[1:0] == 2'b10 && status[15:8] == 8'd0,
          $sformatf("link: STATUS %08h while the cache is down, expected only st_link_up and no store credits", status));
    vclk_cycles(20);
    @(negedge vclk);
    u_cache.ignore_stores = 0;
    u_cache.store_policy  = GRANT_FREE;
    u_cache.set_up(1);
    wait_ready("link cache restart");
    wait_credits(128, "link cache restart");
    check(u_cache.credits_since_up == 128,
          $sformatf("link cache restart: %0d credits returned, expected 128 fresh ones", u_cache.credits_since_up));
    status_check(u_cache.store_depth, 1, "link cache restart");
    run_segment(6, "link traffic after the cache restart");

    // vrst_n alone while the cache holds a line request with no credit
    u_cache.queue_lines(8'd7);
    while (u_cache.line_queue.size() > 1) begin
      @(posedge vclk);
    end
    vclk_cycles(10);
    check(u_cache.lr_credits == 0 && u_cache.line_queue.size() == 1, "link: the cache holds no request outstanding");
    u_cache.ignore_stores = 1;
    vrst_n = 1'b0;
    vclk_cycles(12);
    check(u_cache.line_queue.size() == 0, "link: the cache kept its request across the quad's reset");
    u_cache.ignore_stores = 0;
    @(negedge vclk);
    vrst_n = 1'b1;
    wait_ready("link vrst_n");
    wait_credits(128, "link vrst_n");
    run_segment(8, "link traffic after vrst_n");
    check(u_cache.lr_credits == 128, $sformatf("link: %0d load-return credits at the end", u_cache.lr_credits));

    // the cache restarts with the next operation already offered
    @(negedge vclk);
    u_cache.set_up(0);
    vclk_cycles(20);
    u_cache.queue_lines(8'd9);
    u_cache.expect_segment(8'd9);
    u_ops.queue_segment(8'd9);
    vclk_cycles(10);
    @(negedge vclk);
    u_cache.set_up(1);
    wait_idle("link traffic offered across a restart");
    after = first_after_drain(9);
    $display("# first_after_link: from the later of the handshake and the end of the %0d-cycle drain after", DRAIN_CYCLES);
    $display("#   lr_link_up rose to the edge that samples the first store's st_valid");
    $display("FIGURE first_after_link %0d", after);
    check(after <= 13, $sformatf("after a link restart the first store's line is sampled %0d edges after the drain, bound 13",
                                 after));
    check(after >= DRAIN_TO_LINE_MIN,
          $sformatf("after a link restart the first store's line is sampled %0d edges after the drain, at least %0d expected",
                    after, DRAIN_TO_LINE_MIN));

    // The cache leaves reset long after the quad, whose st_link_up it sees
    // high, and grants its single store slot in the cycle lr_link_up rises.
    u_ops.flush();
    vrst_n = 1'b0;
    u_cache.set_up(0);
    vclk_cycles(12);
    @(negedge vclk);
    vrst_n = 1'b1;
    vclk_cycles(30);
    check(st_link_up === 1'b1, "link, cache after the quad: st_link_up is low before the cache leaves reset");
    rise_with_slot(1, "link, cache after the quad");
    queue_traffic(6);
    wait_slot_lines("link traffic on the slot granted with the rise");

    // Two passes of the same traffic on the single slot. The link falls with
    // store lines of the first pass waiting for the slot and the second
    // pass's second load waiting for its lines, and rises with the slot's
    // credit. The lines sent before the fall are checked as a prefix.
    taken = u_cache.lines_taken;
    queue_traffic(6);
    waited = 0;
    while (u_cache.lr_credits < 128 && waited < 300) begin
      @(posedge vclk);
      waited++;
    end
    queue_traffic(6, 4);
    waited = 0;
    while (u_cache.lines_taken - taken < 3 && waited < 600) begin
      @(posedge vclk);
      waited++;
    end
    check(u_cache.lines_taken - taken == 3 && u_cache.line_queue.size() == 0 && u_cache.expect_queue.size() > 7,
          $sformatf("link, fall in mid-traffic: %0d store lines sent and %0d due, %0d load-return lines queued at the fall",
                    u_cache.lines_taken - taken, u_cache.expect_queue.size(), u_cache.line_queue.size()));
    u_cache.link_down(0);
    vclk_cycles(4);
    u_ops.flush();
    u_cache.expect_queue.delete();
    vclk_cycles(20);
    rise_with_slot(1, "link, rise after a fall in mid-traffic");
    queue_traffic(8);
    wait_slot_lines("link traffic after a fall in mid-traffic");

    for (int low = 1; low <= 2; low++) begin
      credit_at_fall(low, 0);
      credit_at_fall(low, 1);
    end

    // short drops against store lines, credits and offered operations
    for (int low = 1; low <= 2; low++) begin
      rise_credit_lines_waiting(low);
    end
    for (int low = 1; low <= 2; low++) begin
      drop_in_credits(low, 0);
      drop_in_credits(low, 1);
    end
    for (int low = 1; low <= 2; low++) begin
      drop_with_lines_due(low);
    end
    drop_with_ops_offered();
    check(u_cache.lr_credits == 128, $sformatf("link: %0d load-return credits at the end", u_cache.lr_credits));
  endtask

  // ==========================================================================
  // Run: chaining over every pipe pair
  // ==========================================================================

  // The store chain stands in its own segment, with its registers loaded in
  // the segment before and the registers that it writes stored in the one
  // after. Its four stores come last and send five lines each.
  localparam int STORE_CHAIN = 7;
  localparam int CHAIN_LINES = 20;

  // Every word of the four stores is readable before the station takes it,
  // so their lines leave on consecutive edges.
  task automatic check_chain_lines();
    int first;
    int last;
    last = -1;
    for (int i = 0; i < u_cache.store_count; i++) begin
      if (u_cache.store_segment(i) == 8'(STORE_CHAIN)) begin
        last = i;
      end
    end
    first = last - CHAIN_LINES + 1;
    if (first < 0 || u_cache.store_segment(first) != 8'(STORE_CHAIN)) begin
      report_error($sformatf("segment %0d holds fewer than the %0d store lines of the chain", STORE_CHAIN, CHAIN_LINES));
      return;
    end
    check(u_cache.store_edge[last] - u_cache.store_edge[first] == CHAIN_LINES - 1,
          $sformatf("the store chain's %0d lines leave from edge %0d to %0d, not on consecutive edges", CHAIN_LINES,
                    u_cache.store_edge[first], u_cache.store_edge[last]));
  endtask

  task automatic run_chaining();
    int first;
    int last;
    real spacing;

    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 32;
    run_segment(0, "chaining setup");
    run_segment(1, "chaining long chain");

    // the chain's handshakes follow its issue once the queue is full
    first   = u_ops.first_of(8'd1) + 6;
    last    = u_ops.first_of(8'd1) + 23;
    spacing = real'(u_ops.accept_edge[last] - u_ops.accept_edge[first]) / real'(last - first);
    $display("# chain_edges_per_fma: handshake spacing of dependent FMAs %0d to %0d of a back-to-back chain", 6, 23);
    $display("FIGURE chain_edges_per_fma %.3f", spacing);
    check(spacing <= 5.0, $sformatf("dependent FMAs issue every %.2f edges, forwarding allows 5", spacing));

    run_segment(2, "chaining with gaps");
    run_segment(3, "chaining two producers");
    run_segment(4, "chaining late forwarded starts");
    run_segment(5, "chaining between every pair of pipes");

    // four stores behind an FMA that starts late
    check(u_ops.first_of(8'(STORE_CHAIN)) >= 0, $sformatf("segment %0d, the store chain, is missing from the case files",
                                                          STORE_CHAIN));
    run_segment(STORE_CHAIN - 1, "store chain setup");
    run_segment(STORE_CHAIN, "store chain behind a late FMA");
    check_chain_lines();
    run_segment(STORE_CHAIN + 1, "store chain results");

    for (int segment = 1; segment <= 5; segment++) begin
      check_issue_timing(segment);
    end
    check_issue_timing(STORE_CHAIN);
  endtask

  // ==========================================================================
  // Run: bank conflicts
  // ==========================================================================

  // FP32 FMAs per cycle between handshakes, leaving out the queue filling
  // at the start of the segment and draining at its end
  function automatic real segment_rate(input int segment);
    int first;
    int last;
    int fmas;
    first = u_ops.first_of(8'(segment)) + 8;
    last  = u_ops.last_of(8'(segment)) - 4;
    fmas  = 0;
    for (int i = first; i < last; i++) begin
      fmas += int'(is_fma(u_ops.op_of(i)));
    end
    return 32.0 * real'(fmas) / real'(u_ops.accept_edge[last] - u_ops.accept_edge[first]);
  endfunction

  task automatic run_conflicts();
    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 32;
    run_segment(0, "conflicts setup");
    run_segment(1, "conflicts pair");
    run_segment(2, "conflicts one bank");
    run_segment(3, "conflicts phase");
    run_segment(4, "conflicts equal registers");
    run_segment(5, "conflicts results");
    run_segment(6, "conflicts rewritten registers");
    run_segment(7, "conflicts source in the bank of a pair");
    run_segment(8, "conflicts store and FMA on an idle quad");
    run_segment(9, "conflicts reads at both ends of their windows");
    for (int segment = 1; segment <= 9; segment++) begin
      check_issue_timing(segment);
    end
    $display("# conflict rates: FP32 FMAs per cycle between the 9th and the 5th last handshake of each segment");
    $display("FIGURE conflict_pair_fma_per_cycle %.3f", segment_rate(1));
    $display("FIGURE conflict_bank_fma_per_cycle %.3f", segment_rate(2));
    $display("FIGURE conflict_phase_fma_per_cycle %.3f", segment_rate(3));

    // Two sources in one bank and two pipes in phase with a store keep the
    // sustained rate. With three sources in one bank every FMA takes three
    // reads from each of four banks, and one read port a bank allows 32 / 3
    // FMAs a cycle, which the check holds to within 6%.
    check(segment_rate(1) >= real'(4 * fma_pipes - 1),
          $sformatf("sources equal modulo 8 run at %.3f FMAs per cycle", segment_rate(1)));
    check(segment_rate(2) >= 0.94 * 32.0 / 3.0,
          $sformatf("three sources in one bank run at %.3f FMAs per cycle", segment_rate(2)));
    check(segment_rate(3) >= real'(4 * fma_pipes - 1),
          $sformatf("two pipes in phase with a store run at %.3f FMAs per cycle", segment_rate(3)));
  endtask

  // ==========================================================================
  // Run: special values
  // ==========================================================================

  task automatic run_special();
    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 32;
    run_segment(0, "special setup");
    run_segment(1, "special values through loads and stores");
    run_segment(2, "special FMAs");
    run_segment(3, "special FMAs with every count field");
    for (int segment = 1; segment <= 3; segment++) begin
      check_issue_timing(segment);
    end
  endtask

  // ==========================================================================
  // Run: AHB registers, responses and counters
  // ==========================================================================

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    u_ahb.add(u_ahb.make(write, addr, 32'h1, size));
    u_ahb.execute();
    check(u_ahb.result_list[0].done && u_ahb.result_list[0].error, $sformatf("%s answers OKAY", what));
    check(u_ahb.result_list[0].waits == 1, $sformatf("%s: ERROR after %0d wait states", what, u_ahb.result_list[0].waits - 1));
  endtask

  task automatic read_counters(output int unsigned values [6]);
    logic [11:0] addresses [6];
    addresses = '{REG_CYCLES, REG_OPS, REG_FMAS, REG_LDLINES, REG_STLINES, REG_STALLS};
    for (int i = 0; i < 6; i++) begin
      counter(addresses[i], values[i]);
    end
  endtask

  task automatic run_ahb();
    logic [31:0]   data;
    int unsigned   values [6];
    int unsigned   again  [6];
    int unsigned   ops;
    int unsigned   fmas;
    int unsigned   sent;
    int unsigned   taken;
    realtime       enable_time;
    realtime       disable_time;
    realtime       first_read;
    int unsigned   stalls [2];
    int unsigned   holds  [2];
    int unsigned   start;
    logic [11:0]   unmapped [6];
    logic [11:0]   mapped   [4];
    ahb_transfer_t x;

    u_cache.store_policy = GRANT_MATCH;
    u_cache.store_depth  = 16;

    // reset values and wait states
    u_ahb.add(u_ahb.make(0, REG_ID));
    u_ahb.execute();
    check(u_ahb.result_list[0].waits == 0, $sformatf("ID read takes %0d wait states", u_ahb.result_list[0].waits));
    read_register(REG_CTRL, data);
    check(data == 32'h0, $sformatf("CTRL reads %08h after reset", data));
    check(u_ahb.result_list[0].waits >= 1, "CTRL read without a wait state");
    read_counters(values);
    foreach (values[i]) begin
      check(values[i] == 0, $sformatf("counter %0d reads %0d after reset", i, values[i]));
    end
    status_check(0, 1, "ahb reset");

    // counters against the bench's own counts, CYCLES against the span
    // between the two CTRL writes
    write_register(REG_CTRL, 32'h2);
    read_register(REG_CTRL, data);
    check(data == 32'h0, $sformatf("CTRL reads %08h after CLEAR", data));
    ops   = u_ops.accepted;
    fmas  = u_ops.fma_count;
    sent  = u_cache.lines_sent;
    taken = u_cache.lines_taken;
    write_register(REG_CTRL, 32'h1);
    enable_time = u_ahb.result_list[0].addr_time;
    run_segment(0, "ahb counted traffic");
    write_register(REG_CTRL, 32'h0);
    disable_time = u_ahb.result_list[0].addr_time;
    read_counters(values);
    check_span(values[0], enable_time, disable_time, "CYCLES between enable and disable");
    check(values[1] == u_ops.accepted - ops, $sformatf("OPS reads %0d, the bench counts %0d", values[1], u_ops.accepted - ops));
    check(values[2] == u_ops.fma_count - fmas, $sformatf("FMAS reads %0d, the bench counts %0d", values[2], u_ops.fma_count - fmas));
    check(values[3] == u_cache.lines_sent - sent,
          $sformatf("LDLINES reads %0d, the bench counts %0d", values[3], u_cache.lines_sent - sent));
    check(values[4] == u_cache.lines_taken - taken,
          $sformatf("STLINES reads %0d, the bench counts %0d", values[4], u_cache.lines_taken - taken));
    vclk_cycles(50);
    read_counters(again);
    foreach (values[i]) begin
      check(again[i] == values[i], $sformatf("counter %0d moves while COUNT_EN is 0", i));
    end

    // writes to read-only registers change nothing
    foreach (values[i]) begin
      write_register(REG_CYCLES + 12'(4 * i), 32'hFFFF_FFFF);
    end
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    read_counters(again);
    foreach (values[i]) begin
      check(again[i] == values[i], $sformatf("a write changes read-only counter %0d", i));
    end
    read_id();
    status_check(0, 1, "ahb read-only writes");

    // CLEAR alone
    write_register(REG_CTRL, 32'h2);
    read_counters(again);
    foreach (again[i]) begin
      check(again[i] == 0, $sformatf("counter %0d reads %0d after CLEAR", i, again[i]));
    end

    // A load waits at issue for lines that the cache holds back. Two hold
    // times are compared, so the fixed edges around the wait cancel and the
    // difference of STALLS is exact.
    holds = '{100, 150};
    foreach (holds[i]) begin
      write_register(REG_CTRL, 32'h3);
      u_cache.lr_pause = 1;
      u_cache.queue_lines(8'd1);
      u_cache.expect_segment(8'd1);
      u_ops.queue_segment(8'd1);
      start = cycle;
      vclk_cycles(60);
      status_check(u_cache.store_out, 0, "ahb waiting load");
      while (cycle < start + holds[i]) begin
        @(posedge vclk);
      end
      u_cache.lr_pause = 0;
      wait_idle("ahb waiting load");
      write_register(REG_CTRL, 32'h0);
      counter(REG_STALLS, stalls[i]);
    end
    $display("# stall_cycles: STALLS after a load waited at issue for lines held back %0d edges", holds[0]);
    $display("FIGURE stall_cycles %0d", stalls[0]);
    check(stalls[0] + 10 >= holds[0] && stalls[0] <= holds[0] + 20,
          $sformatf("STALLS reads %0d for lines held back %0d edges", stalls[0], holds[0]));
    check(stalls[1] - stalls[0] == holds[1] - holds[0],
          $sformatf("STALLS grows by %0d for lines held back %0d edges longer", stalls[1] - stalls[0], holds[1] - holds[0]));

    // spaced operations with nothing to wait for
    write_register(REG_CTRL, 32'h3);
    run_segment(2, "ahb spaced operations");
    write_register(REG_CTRL, 32'h0);
    counter(REG_STALLS, values[5]);
    check(values[5] == 0, $sformatf("STALLS reads %0d over spaced independent operations", values[5]));

    // ERROR responses
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    mapped   = '{REG_ID, REG_CTRL, REG_STATUS, REG_CYCLES};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'd2, $sformatf("read of unmapped %03h", unmapped[i]));
      expect_error(1, unmapped[i], 3'd2, $sformatf("write of unmapped %03h", unmapped[i]));
    end
    foreach (mapped[i]) begin
      for (int size = 0; size < 4; size++) begin
        if (size != 2) begin
          expect_error(0, mapped[i], 3'(size), $sformatf("read of %03h, size %0d", mapped[i], size));
          expect_error(1, mapped[i], 3'(size), $sformatf("write of %03h, size %0d", mapped[i], size));
        end
      end
    end
    read_register(REG_CTRL, data);
    check(data == 32'h0, $sformatf("CTRL reads %08h after writes that got ERROR", data));

    // pipelined transfers, an IDLE transfer and another slave's wait states
    u_ahb.add(u_ahb.make(0, REG_ID));
    u_ahb.add(u_ahb.make(0, REG_CTRL));
    u_ahb.add(u_ahb.make(1, REG_CTRL, 32'h1));
    u_ahb.add(u_ahb.make(0, REG_CTRL));
    u_ahb.add(u_ahb.make(1, 12'h030, 32'h1));
    u_ahb.add(u_ahb.make(0, REG_STATUS));
    x = u_ahb.make(0, REG_ID);
    x.idle = 1;
    u_ahb.add(x);
    x = u_ahb.make(1, REG_CTRL, 32'h0);
    x.select      = 0;
    x.other_waits = 3;
    u_ahb.add(x);
    u_ahb.add(u_ahb.make(0, REG_CTRL));
    u_ahb.add(u_ahb.make(1, REG_CTRL, 32'h0));
    u_ahb.add(u_ahb.make(0, REG_CTRL, 32'h0, 3'd2, 2));
    u_ahb.execute();
    check(u_ahb.result_list[0].rdata[31:8] == ID_UPPER[31:8] && !u_ahb.result_list[0].error, "pipelined ID read");
    check(u_ahb.result_list[1].rdata == 32'h0 && !u_ahb.result_list[1].error, "pipelined CTRL read");
    check(!u_ahb.result_list[2].error, "pipelined CTRL write");
    check(u_ahb.result_list[3].rdata == 32'h1, $sformatf("CTRL reads %08h right after a write of 1", u_ahb.result_list[3].rdata));
    check(u_ahb.result_list[4].error, "pipelined write of unmapped 030 answers OKAY");
    check(!u_ahb.result_list[5].error && u_ahb.result_list[5].rdata[2:0] == 3'b111,
          $sformatf("pipelined STATUS read after an ERROR gives %08h", u_ahb.result_list[5].rdata));
    check(u_ahb.result_list[8].rdata == 32'h1 && !u_ahb.result_list[8].error,
          $sformatf("CTRL reads %08h after another slave's write and wait states", u_ahb.result_list[8].rdata));
    check(u_ahb.result_list[10].rdata == 32'h0, "CTRL read after a write of 0");
    foreach (u_ahb.result_list[i]) begin
      check(u_ahb.result_list[i].done, $sformatf("pipelined transfer %0d did not complete", i));
    end

    // CLEAR reads 0 and counting resumes
    write_register(REG_CTRL, 32'h3);
    read_register(REG_CTRL, data);
    check(data == 32'h1, $sformatf("CTRL reads %08h after a write of 3", data));
    counter(REG_CYCLES, values[0]);
    first_read = u_ahb.result_list[0].addr_time;
    vclk_cycles(100);
    counter(REG_CYCLES, again[0]);
    check_span(again[0] - values[0], first_read, u_ahb.result_list[0].addr_time, "CYCLES between two reads");

    // store credits held up to the cache's limit
    write_register(REG_CTRL, 32'h0);
    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = STORE_CREDIT_LIMIT;
    vclk_cycles(300);
    status_check(STORE_CREDIT_LIMIT, 1, "ahb 255 store credits");
    u_cache.store_policy = GRANT_HOLD;
    run_segment(0, "ahb traffic on 255 credits");
    check(u_cache.store_out < STORE_CREDIT_LIMIT, $sformatf("ahb: the cache still counts %0d store credits out", u_cache.store_out));
    status_check(u_cache.store_out, 1, "ahb credits after traffic");
  endtask

  // ==========================================================================
  // Run: each reset alone
  // ==========================================================================

  // One vrst_n in mid-traffic. The release lies phase x 0.25 ns after an hclk
  // edge, and a CTRL read samples its address at the slot-th hclk edge after.
  // The store lines that leave before the reset are a prefix of the
  // segment's own, so they are checked, and the rest is dropped.
  int worst_after_reset = 0;

  task automatic vrst_iteration(input int iteration, input int phase, input int slot,
                                inout int counts [3]);
    realtime     sampled;
    int          index;
    int          after;
    logic [31:0] data;

    // traffic, and CTRL set so that the reset can be seen to clear it
    u_cache.queue_lines(8'd0);
    u_cache.expect_segment(8'd0);
    u_ops.queue_segment(8'd0);
    write_register(REG_CTRL, 32'h1);
    vclk_cycles(5 * (iteration % 13));

    #(0.2 * (iteration % 5));
    vrst_n = 1'b0;
    vclk_cycles(6);
    u_ops.flush();
    u_cache.expect_queue.delete();

    // first operation, line and credit of the recovery are offered during reset
    u_cache.queue_lines(8'(1 + iteration));
    u_cache.expect_segment(8'(1 + iteration));
    u_ops.queue_segment(8'(1 + iteration));
    read_register(REG_ID, data);
    check(data[31:8] == ID_UPPER[31:8], "ID read during vrst_n");
    u_ahb.add(u_ahb.make(0, REG_CTRL));
    u_ahb.execute();
    check(u_ahb.result_list[0].error && u_ahb.result_list[0].waits == 1, "CTRL read during vrst_n gets no two-cycle ERROR");

    @(posedge hclk);
    fork
      begin
        #(0.125 + 0.25 * phase);
        vrst_n = 1'b1;
      end
      begin
        #(hclk_period * slot - 1.5);
        u_ahb.add(u_ahb.make(0, REG_CTRL));
        u_ahb.execute();
      end
    join
    wait_ready("vrst_n recovery");

    // Before the vclk release the read gets ERROR. The first three hclk
    // edges after it may answer either way, and later ones must answer OKAY.
    sampled = u_ahb.result_list[0].addr_time;
    index   = sampled < vclk_release_time ? 0 : int'($ceil((sampled - vclk_release_time) / hclk_period));
    if (index == 0) begin
      counts[0]++;
      check(u_ahb.result_list[0].error, $sformatf("CTRL read at %.3f ns, before the vclk domain left reset at %.3f ns, answers OKAY",
                                                 sampled, vclk_release_time));
    end else if (index <= 3) begin
      counts[1]++;
      check(u_ahb.result_list[0].error || u_ahb.result_list[0].rdata == 32'h0,
            $sformatf("CTRL reads %08h in the window after vrst_n", u_ahb.result_list[0].rdata));
    end else begin
      counts[2]++;
      check(!u_ahb.result_list[0].error && u_ahb.result_list[0].rdata == 32'h0,
            $sformatf("CTRL read at hclk edge %0d after the vclk release gives %s %08h", index,
                      u_ahb.result_list[0].error ? "ERROR" : "OKAY", u_ahb.result_list[0].rdata));
    end
    wait_idle($sformatf("vrst_n recovery %0d", iteration));
    wait_credits(128, $sformatf("vrst_n recovery %0d", iteration));

    after = first_after_drain(1 + iteration);
    worst_after_reset = after > worst_after_reset ? after : worst_after_reset;
    check(after <= 13, $sformatf("vrst_n recovery %0d: the first store's line is sampled %0d edges after the drain, bound 13",
                                 iteration, after));
    check(after >= DRAIN_TO_LINE_MIN,
          $sformatf("vrst_n recovery %0d: the first store's line is sampled %0d edges after the drain, at least %0d expected",
                    iteration, after, DRAIN_TO_LINE_MIN));
  endtask

  // A CTRL write of COUNT_EN cut by a vrst_n pulse over a single vclk edge,
  // which falls delay hclk edges and phase x 0.25 ns after the address phase.
  // The write was issued before the reset, which clears CTRL, so CTRL must
  // read 0 once the domain is back, whichever answer the transfer got.
  task automatic short_reset_write(input int delay, input int phase, inout int answers [2]);
    logic [31:0] data;

    fork
      begin
        u_ahb.add(u_ahb.make(1, REG_CTRL, 32'h1));
        u_ahb.execute();
      end
      begin
        do begin
          @(posedge hclk);
        end while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hready));
        hclk_cycles(delay);
        #(0.25 * phase);
        vrst_n = 1'b0;
        @(posedge vclk);
        #0.3;
        vrst_n = 1'b1;
      end
    join
    check(u_ahb.result_list[0].done, "a CTRL write cut by a vrst_n pulse did not end");
    answers[int'(u_ahb.result_list[0].error)]++;
    wait_ready("short vrst_n pulse");
    wait_credits(128, "short vrst_n pulse");
    read_register(REG_CTRL, data);
    check(data == 32'h0, $sformatf("CTRL reads %08h after a vrst_n pulse %0d hclk edges and %.2f ns into a write of 1",
                                   data, delay, 0.25 * phase));
  endtask

  task automatic run_resets();
    int          counts [3];
    int unsigned values [6];
    int unsigned earlier;
    int unsigned after;
    int unsigned ops;
    int          landed;
    int          answers [2];
    int          index;
    int          not_taken;
    logic [31:0] data;
    realtime     earlier_time;
    realtime     release_at;
    realtime     fall_time;

    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 16;

    // vrst_n alone, swept over eight phases of hclk and six read slots
    counts = '{0, 0, 0};
    for (int iteration = 0; iteration < 48; iteration++) begin
      vrst_iteration(iteration, iteration % 8, 1 + iteration / 8, counts);
    end
    $display("# vrst_n sweep: CTRL reads before the vclk release %0d, in the three-cycle window %0d, after it %0d",
             counts[0], counts[1], counts[2]);
    $display("# first_after_reset: worst over 48 resets, from the later of the handshake and the end of the");
    $display("#   %0d-cycle drain to the edge that samples the first store's st_valid", DRAIN_CYCLES);
    $display("FIGURE first_after_reset %0d", worst_after_reset);

    // the last reset cleared CTRL, so the counters were cleared and stayed
    read_counters(values);
    foreach (values[i]) begin
      check(values[i] == 0, $sformatf("counter %0d reads %0d after vrst_n", i, values[i]));
    end

    // vrst_n falls 0 to 3 hclk cycles into the data phase of a counter read,
    // which must end with either answer
    landed = 0;
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      fork
        begin
          u_ahb.add(u_ahb.make(0, REG_CYCLES));
          u_ahb.execute();
        end
        begin
          do begin
            @(posedge hclk);
          end while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hready));
          hclk_cycles(wait_cycles);
          #0.3;
          fall_time = $realtime;
          vrst_n    = 1'b0;
        end
      join
      check(u_ahb.result_list[0].done, "an AHB read in flight across vrst_n did not end");
      landed += int'(fall_time < u_ahb.result_list[0].end_time);
      vclk_cycles(10);
      @(negedge vclk);
      vrst_n = 1'b1;
      wait_ready("vrst_n during an AHB read");
      wait_credits(128, "vrst_n during an AHB read");
    end
    $display("# vrst_n fell inside the data phase of %0d of 4 counter reads", landed);

    // short vrst_n pulses across a CTRL write, eight phases of hclk
    answers = '{0, 0};
    for (int iteration = 0; iteration < 48; iteration++) begin
      short_reset_write(1 + iteration % 6, iteration / 6, answers);
    end
    $display("# short vrst_n pulses: %0d cut CTRL writes answered OKAY, %0d ERROR", answers[0], answers[1]);

    // hrst_n alone in mid-traffic, with a counter read in flight
    write_register(REG_CTRL, 32'h3);
    ops = u_ops.accepted;
    u_cache.queue_lines(8'd100);
    u_cache.expect_segment(8'd100);
    u_ops.queue_segment(8'd100);
    vclk_cycles(20);
    counter(REG_CYCLES, earlier);
    earlier_time = u_ahb.result_list[0].addr_time;
    fork
      begin
        u_ahb.add(u_ahb.make(0, REG_CYCLES));
        u_ahb.execute();
      end
      begin
        hclk_cycles(2);
        #0.7;
        hrst_n = 1'b0;
      end
    join
    hclk_cycles(6);

    // A CTRL write and five ID reads at the first six hclk edges after the
    // release. The domain leaves reset at the third edge, so the first two
    // are ignored, the third may be, and the rest are answered.
    @(posedge hclk);
    #0.9;
    hrst_n     = 1'b1;
    release_at = $realtime;
    u_ahb.add(u_ahb.make(1, REG_CTRL, 32'h0));
    for (int i = 1; i < 6; i++) begin
      u_ahb.add(u_ahb.make(0, REG_ID));
    end
    u_ahb.execute();
    not_taken = 0;
    for (int i = 0; i < 6; i++) begin
      index = int'($ceil((u_ahb.result_list[i].addr_time - release_at) / hclk_period));
      check(!u_ahb.result_list[i].error && u_ahb.result_list[i].waits == 0,
            $sformatf("transfer at hclk edge %0d after hrst_n gets ERROR or wait states", index));
      if (i > 0 && index <= 2) begin
        check(u_ahb.result_list[i].rdata == 32'h0, $sformatf("ID read at hclk edge %0d after hrst_n is taken", index));
      end else if (i > 0 && index >= 4) begin
        check(u_ahb.result_list[i].rdata[31:8] == ID_UPPER[31:8],
              $sformatf("ID read at hclk edge %0d after hrst_n gives %08h", index, u_ahb.result_list[i].rdata));
      end
      not_taken += int'(i > 0 && u_ahb.result_list[i].rdata == 32'h0);
    end
    check(int'($ceil((u_ahb.result_list[0].addr_time - release_at) / hclk_period)) == 1, "the CTRL write after hrst_n missed edge 1");
    $display("# hrst_n: %0d of the ID reads at edges 2 to 6 after the release were ignored", not_taken);

    // the ignored write left CTRL, and CYCLES ran on across hrst_n
    read_register(REG_CTRL, data);
    check(data == 32'h1, $sformatf("CTRL reads %08h after hrst_n, expected it kept", data));
    counter(REG_CYCLES, after);
    check_span(after - earlier, earlier_time, u_ahb.result_list[0].addr_time, "CYCLES across hrst_n");
    wait_idle("hrst_n traffic");
    counter(REG_OPS, after);
    check(after == u_ops.accepted - ops, $sformatf("OPS reads %0d after hrst_n, the bench counts %0d", after, u_ops.accepted - ops));
  endtask

  // ==========================================================================
  // Run: random mix
  // ==========================================================================

  bit random_running = 0;

  task automatic credit_weather();
    while (random_running) begin
      u_cache.store_policy = ($urandom % 3 == 0) ? GRANT_HOLD : GRANT_FREE;
      u_cache.store_depth  = 1 + $urandom % 40;
      u_cache.lr_pause     = ($urandom % 4 == 0);
      vclk_cycles(20 + $urandom % 200);
    end
    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 32;
    u_cache.lr_pause     = 0;
  endtask

  task automatic run_random();
    u_cache.store_policy = GRANT_FREE;
    u_cache.store_depth  = 32;
    run_segment(0, "random setup");
    random_running = 1;
    fork
      credit_weather();
    join_none
    u_cache.queue_lines(8'd1);
    u_cache.expect_segment(8'd1);
    u_ops.queue_segment(8'd1);
    while (u_ops.busy()) begin
      @(posedge vclk);
    end
    random_running = 0;
    vclk_cycles(250);
    u_cache.expect_segment(8'd2);
    u_ops.queue_segment(8'd2);
    wait_idle("random", 12000);
  endtask

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================

  initial begin
    string path;
    int    limit;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    limit = 40000;
    void'($value$plusargs("limit=%d", limit));
    path = "build/eco1/src/cases";
    void'($value$plusargs("cases=%s", path));
    path = {path, "/", test};
    u_ops.load_file({path, ".ops.hex"});
    u_cache.load_files({path, ".lines.hex"}, {path, ".stores.hex"});
    timing_path = {path, ".timing.hex"};

    fork
      begin
        vclk_cycles(limit);
        report_error($sformatf("watchdog: run %s still going after %0d cycles", test, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();
    case (test)
      "workload":  run_workload(0);
      "bf16":      run_workload(1);
      "latency":   run_latency();
      "loads":     run_loads();
      "stores":    run_stores();
      "link":      run_link();
      "chaining":  run_chaining();
      "conflicts": run_conflicts();
      "special":   run_special();
      "ahb":       run_ahb();
      "resets":    run_resets();
      "random":    run_random();
      default:     report_error($sformatf("no run named %s", test));
    endcase

    check(u_cache.expect_queue.size() == 0, $sformatf("%0d store lines never arrived", u_cache.expect_queue.size()));

    // checks of benches built around this one
    run_over = 1;
    for (int i = 0; i < 100 && probes_closed < probes_attached; i++) begin
      @(posedge vclk);
    end
    check(probes_closed == probes_attached, $sformatf("%0d of %0d probe checks did not end", probes_attached - probes_closed,
                                                      probes_attached));
    $display("FIGURE cycles %0d", cycle);
    $display("# run %s: %0d cycles, %0d operations, %0d lines in, %0d store lines out", test, cycle, u_ops.accepted,
             u_cache.lines_sent, u_cache.lines_taken);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule

