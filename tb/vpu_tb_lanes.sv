// ----------------------------------------------------------------------------
// vpu_tb_lanes.sv  Quad testbench with read-only probes in every lane
// ----------------------------------------------------------------------------

module vpu_tb_lanes;

  timeunit 1ns;
  timeprecision 1ps;

  import vpu_pkg::*;

  // The sign-off bench stands unchanged inside, and the probes only read.
  // Their checks close the run before the bench gives its verdict.
  vpu_quad_tb u_bench ();

  logic active;

  assign active = u_bench.judge && u_bench.domain_up;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  vpu_tb_lane_probe #(.LANE(0)) u_probe0 (
    .vclk          (u_bench.vclk),
    .cycle         (u_bench.cycle),
    .active        (active),
    .read_enable   (u_bench.dut.u_lane0.read_enable),
    .write_enable  (u_bench.dut.u_lane0.write_enable),
    .bank_select   (u_bench.dut.u_lane0.bank_select),
    .result_select (u_bench.dut.u_lane0.result_select),
    .capture       (u_bench.dut.u_lane0.capture),
    .store_capture (u_bench.dut.u_lane0.store_capture),
    .pipe          (u_bench.dut.u_lane0.pipe),
    .store_enable  (u_bench.dut.u_lane0.store_enable)
  );

  vpu_tb_lane_probe #(.LANE(1)) u_probe1 (
    .vclk          (u_bench.vclk),
    .cycle         (u_bench.cycle),
    .active        (active),
    .read_enable   (u_bench.dut.u_lane1.read_enable),
    .write_enable  (u_bench.dut.u_lane1.write_enable),
    .bank_select   (u_bench.dut.u_lane1.bank_select),
    .result_select (u_bench.dut.u_lane1.result_select),
    .capture       (u_bench.dut.u_lane1.capture),
    .store_capture (u_bench.dut.u_lane1.store_capture),
    .pipe          (u_bench.dut.u_lane1.pipe),
    .store_enable  (u_bench.dut.u_lane1.store_enable)
  );

  vpu_tb_lane_probe #(.LANE(2)) u_probe2 (
    .vclk          (u_bench.vclk),
    .cycle         (u_bench.cycle),
    .active        (active),
    .read_enable   (u_bench.dut.u_lane2.read_enable),
    .write_enable  (u_bench.dut.u_lane2.write_enable),
    .bank_select   (u_bench.dut.u_lane2.bank_select),
    .result_select (u_bench.dut.u_lane2.result_select),
    .capture       (u_bench.dut.u_lane2.capture),
    .store_capture (u_bench.dut.u_lane2.store_capture),
    .pipe          (u_bench.dut.u_lane2.pipe),
    .store_enable  (u_bench.dut.u_lane2.store_enable)
  );

  vpu_tb_lane_probe #(.LANE(3)) u_probe3 (
    .vclk          (u_bench.vclk),
    .cycle         (u_bench.cycle),
    .active        (active),
    .read_enable   (u_bench.dut.u_lane3.read_enable),
    .write_enable  (u_bench.dut.u_lane3.write_enable),
    .bank_select   (u_bench.dut.u_lane3.bank_select),
    .result_select (u_bench.dut.u_lane3.result_select),
    .capture       (u_bench.dut.u_lane3.capture),
    .store_capture (u_bench.dut.u_lane3.store_capture),
    .pipe          (u_bench.dut.u_lane3.pipe),
    .store_enable  (u_bench.dut.u_lane3.store_enable)
  );

  // ==========================================================================
  // Strip: load-return buffer reads, store buffer writes, sampled st_valid
  // ==========================================================================

  int unsigned buffer_reads  [$];
  int unsigned buffer_writes [$];
  int unsigned valid_edges   [$];

  always @(posedge u_bench.vclk) begin
    if (active) begin
      if (u_bench.dut.u_load_path.g_buffer[0].u_buffer.rd_en) begin
        buffer_reads.push_back(u_bench.cycle);
      end
      if (u_bench.dut.u_store_path.g_buffer[0].u_buffer.wr_en) begin
        buffer_writes.push_back(u_bench.cycle);
      end
      if (u_bench.st_valid) begin
        valid_edges.push_back(u_bench.cycle);
      end
    end
  end

  function automatic int unsigned first_after(input int unsigned edges [$], input int unsigned from, input int n);
    int seen;
    seen = 0;
    foreach (edges[i]) begin
      if (edges[i] > from) begin
        if (seen == n) begin
          return edges[i];
        end
        seen++;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Segments
  // ==========================================================================

  function automatic int unsigned handshake(input int segment);
    int index;
    index = u_bench.u_ops.first_of(8'(segment));
    if (index < 0) begin
      vpu_tb_pkg::report_error($sformatf("probes: the run has no segment %0d", segment));
      return 0;
    end
    return u_bench.u_ops.accept_edge[index];
  endfunction

  // from the first handshake of a segment to that of the next one run
  function automatic void span(input int segment, input int next, output int unsigned first, output int unsigned last);
    first = handshake(segment);
    last  = next < 0 ? u_bench.cycle : handshake(next);
  endfunction

  // ==========================================================================
  // Closing checks by run
  // ==========================================================================

  // the four lanes give one figure
  task automatic same_in_lanes(input string name, input int values [4]);
    vpu_tb_pkg::check(values[0] == values[1] && values[0] == values[2] && values[0] == values[3],
                      $sformatf("%s differs between lanes: %0d %0d %0d %0d", name, values[0], values[1], values[2],
                                values[3]));
  endtask

  task automatic close_latency();
    int unsigned store;
    int unsigned load;
    int unsigned fma;
    int unsigned buffer;
    int unsigned stored [4];
    int unsigned from [3];
    int unsigned to [3];
    int unsigned valid;
    int          values [4];

    store  = handshake(1);
    load   = handshake(2);
    fma    = handshake(4);
    buffer = first_after(buffer_reads, load, 0);
    for (int w = 0; w < 4; w++) begin
      stored[w] = first_after(buffer_writes, store, w);
    end
    // chains of two to four FMAs
    for (int c = 0; c < 3; c++) begin
      span(6 + 2 * c, 7 + 2 * c, from[c], to[c]);
    end

    // strip events
    $display("FIGURE lat_handshake_to_buffer_read %0d", int'(buffer - load));
    vpu_tb_pkg::check(buffer != 0 && buffer - load <= 5,
                      $sformatf("handshake to the first load-return buffer read takes %0d edges, bound 5", buffer - load));
    valid = first_after(valid_edges, stored[0], 0);
    $display("FIGURE lat_store_buffer_to_valid %0d", int'(valid - 1 - stored[0]));
    vpu_tb_pkg::check(valid != 0 && valid - 1 - stored[0] <= 2,
                      $sformatf("store buffer write to st_valid takes %0d edges, bound 2", valid - 1 - stored[0]));

    u_probe0.close_latency(store, fma, buffer, stored, from, to);
    u_probe1.close_latency(store, fma, buffer, stored, from, to);
    u_probe2.close_latency(store, fma, buffer, stored, from, to);
    u_probe3.close_latency(store, fma, buffer, stored, from, to);
    values = '{u_probe0.result_read, u_probe1.result_read, u_probe2.result_read, u_probe3.result_read};
    same_in_lanes("handshake to first bank read", values);
    values = '{u_probe0.result_load, u_probe1.result_load, u_probe2.result_load, u_probe3.result_load};
    same_in_lanes("load-return buffer read to bank write", values);
    values = '{u_probe0.result_store, u_probe1.result_store, u_probe2.result_store, u_probe3.result_store};
    same_in_lanes("bank read to store buffer write", values);
    values = '{u_probe0.result_forward, u_probe1.result_forward, u_probe2.result_forward, u_probe3.result_forward};
    same_in_lanes("dependent FMA with forwarding", values);
  endtask

  // element starts at the lanes, beside the bench's figures from the handshakes
  task automatic close_workload(input bit bf16);
    string       names [3];
    string       form;
    int unsigned first;
    int unsigned last;
    real         rates [4];

    names = '{"", "_half_rate", "_short_distance"};
    form  = "";
    if (bf16) begin
      form = "bf16_";
    end
    for (int part = 0; part < (bf16 ? 1 : 3); part++) begin
      span(2 * part + 1, bf16 || part == 2 ? -1 : 2 * part + 2, first, last);
      rates[0] = u_probe0.fma_per_cycle(first, last, bf16 ? 64.0 : 32.0);
      rates[1] = u_probe1.fma_per_cycle(first, last, bf16 ? 64.0 : 32.0);
      rates[2] = u_probe2.fma_per_cycle(first, last, bf16 ? 64.0 : 32.0);
      rates[3] = u_probe3.fma_per_cycle(first, last, bf16 ? 64.0 : 32.0);
      $display("FIGURE %sfma_per_cycle%s_lanes %.3f", form, names[part], rates[0]);
      vpu_tb_pkg::check(rates[0] == rates[1] && rates[0] == rates[2] && rates[0] == rates[3],
                        $sformatf("element starts per cycle differ between lanes: %.3f %.3f %.3f %.3f", rates[0],
                                  rates[1], rates[2], rates[3]));
      if (part == 0) begin
        vpu_tb_pkg::check(rates[0] >= (bf16 ? 2.0 : 1.0) * real'(4 * FMA_PIPES - 1),
                          $sformatf("element starts at the lanes give %.3f FMAs per cycle, below the target", rates[0]));
      end
    end
  endtask

  // every pipe into every input of every pipe, in each lane
  task automatic close_chaining();
    int unsigned first;
    int unsigned last;
    logic [26:0] pairs [4];

    span(5, -1, first, last);
    pairs[0] = u_probe0.pairs_between(first, last);
    pairs[1] = u_probe1.pairs_between(first, last);
    pairs[2] = u_probe2.pairs_between(first, last);
    pairs[3] = u_probe3.pairs_between(first, last);
    for (int l = 0; l < 4; l++) begin
      $display("# lane %0d forwards %0d of 27 pipe and input pairs in segment 5", l, $countones(pairs[l]));
      vpu_tb_pkg::check(pairs[l] == '1, $sformatf("lane %0d: forwarded pairs %027b, bit 9p + 3q + i from pipe p into input i of pipe q",
                                                 l, pairs[l]));
    end
    $display("FIGURE forwarded_pairs %0d", $countones(pairs[0]));
  endtask

  // reads at both ends of their windows, and the store and FMA on an idle quad
  task automatic close_conflicts();
    int unsigned first;
    int unsigned last;
    int          low [4];
    int          high [4];
    int          both [4];

    span(9, -1, first, last);
    u_probe0.window_ends(first, last, low[0], high[0], both[0]);
    u_probe1.window_ends(first, last, low[1], high[1], both[1]);
    u_probe2.window_ends(first, last, low[2], high[2], both[2]);
    u_probe3.window_ends(first, last, low[3], high[3], both[3]);
    $display("# segment 9, back-to-back FMAs: %0d words read at the first edge of their window, %0d at the last,",
             low[0], high[0]);
    $display("#   both in %0d operations (lane 0)", both[0]);
    $display("FIGURE window_first_edge_reads %0d", low[0]);
    $display("FIGURE window_last_edge_reads %0d", high[0]);
    same_in_lanes("reads at the first edge of their window", low);
    same_in_lanes("reads at the last edge of their window", high);
    vpu_tb_pkg::check(low[0] > 0 && high[0] > 0,
                      $sformatf("segment 9 reads %0d words at the first edge of their window and %0d at the last",
                                low[0], high[0]));
  endtask

  // Nothing issues in the drain after a reset or a link restart, so no lane
  // reads a bank before it ends. Each recovery's ready edge is kept.
  int unsigned ready_edges [$];

  always @(u_bench.ready_edge) begin
    ready_edges.push_back(u_bench.ready_edge);
  end

  task automatic close_drain();
    int unsigned reads [4];
    int          nearest;
    nearest = 1000;
    foreach (ready_edges[i]) begin
      reads[0] = u_probe0.first_read(ready_edges[i]);
      reads[1] = u_probe1.first_read(ready_edges[i]);
      reads[2] = u_probe2.first_read(ready_edges[i]);
      reads[3] = u_probe3.first_read(ready_edges[i]);
      for (int l = 0; l < 4; l++) begin
        if (reads[l] != 0) begin
          nearest = int'(reads[l] - ready_edges[i]) < nearest ? int'(reads[l] - ready_edges[i]) : nearest;
          vpu_tb_pkg::check(reads[l] >= ready_edges[i] + vpu_tb_pkg::DRAIN_CYCLES,
                            $sformatf("lane %0d reads a bank %0d edges after the ready edge %0d, inside the drain", l,
                                      reads[l] - ready_edges[i], ready_edges[i]));
        end
      end
    end
    $display("# %0d recoveries, earliest bank read %0d edges after a ready edge", ready_edges.size(), nearest);
    $display("FIGURE first_read_after_ready %0d", nearest);
  endtask

  initial begin
    string test;
    int    values [4];

    test = "workload";
    void'($value$plusargs("test=%s", test));
    vpu_tb_pkg::probes_attached++;
    wait (vpu_tb_pkg::run_over);
    case (test)
      "latency":   close_latency();
      "workload":  close_workload(0);
      "bf16":      close_workload(1);
      "chaining":  close_chaining();
      "conflicts": close_conflicts();
      "resets":    close_drain();
      "link":      close_drain();
      default:     ;
    endcase
    u_probe0.close_run();
    u_probe1.close_run();
    u_probe2.close_run();
    u_probe3.close_run();
    values = '{u_probe0.result_operand, u_probe1.result_operand, u_probe2.result_operand, u_probe3.result_operand};
    same_in_lanes("bank read to operand register", values);
    vpu_tb_pkg::probes_closed++;
  end

endmodule
