// ----------------------------------------------------------------------------
// vpu_tb_lane_probe.sv  Read-only event log of one lane
// ----------------------------------------------------------------------------

module vpu_tb_lane_probe
  import vpu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                        vclk,
  input  int unsigned                                 cycle,
  input  logic                                        active,
  input  logic [BANKS-1:0]                            read_enable,
  input  logic [BANKS-1:0]                            write_enable,
  input  logic [OBUFS-1:0][BANKS-1:0]                 bank_select,
  input  logic [OBUFS-1:0][FMA_PIPES-1:0]             result_select,
  input  logic [OBUF_STORE-1:0][OBUF_WORDS-1:0][1:0]  capture,
  input  logic [STORE_WORDS-1:0][1:0]                 store_capture,
  input  pipe_cmd_t [FMA_PIPES-1:0]                   pipe,
  input  logic                                        store_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  // Every event is stamped with the edge at which its register or memory
  // takes it: a signal high in the cycle that ends at edge E has stamp E,
  // the bench's cycle count read at that edge.

  // ==========================================================================
  // Logs
  // ==========================================================================

  int unsigned read_stamps    [$];
  int unsigned write_stamps   [$];
  int unsigned station_stamps [$];
  int unsigned starts         [FMA_PIPES][$];
  int unsigned op_starts      [$];
  int unsigned forward_stamps [$];
  int          forward_pairs  [$];

  // reads at the ends of their windows, one entry a back-to-back operation
  int unsigned window_stamps  [$];
  int          window_low     [$];
  int          window_high    [$];

  int          operand_worst  = 0;
  int unsigned captures       = 0;
  int unsigned capture_faults = 0;

  // ==========================================================================
  // State of the operand buffers and pipes
  // ==========================================================================

  int unsigned           last_read      [BANKS];
  int unsigned           last_capture   [OBUF_STORE][OBUF_WORDS];
  bit                    forwarded      [OBUF_STORE][OBUF_WORDS];
  int unsigned           last_select    [FMA_PIPES][OBUF_WORDS];
  int unsigned           elements       [FMA_PIPES];
  int unsigned           last_element   [FMA_PIPES];
  logic [OBUF_WORDS-1:0] selected       [FMA_PIPES];
  int unsigned           op_start       [FMA_PIPES];
  int unsigned           previous_start [FMA_PIPES];
  bit                    back_to_back   [FMA_PIPES];
  int                    ends_low       [FMA_PIPES];
  int                    ends_high      [FMA_PIPES];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      last_read[b] = 0;
    end
    for (int k = 0; k < OBUF_STORE; k++) begin
      for (int w = 0; w < OBUF_WORDS; w++) begin
        last_capture[k][w] = 0;
        forwarded[k][w]    = 0;
      end
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      elements[p]       = 0;
      last_element[p]   = 0;
      selected[p]       = '0;
      op_start[p]       = 0;
      previous_start[p] = 0;
      back_to_back[p]   = 0;
      for (int w = 0; w < OBUF_WORDS; w++) begin
        last_select[p][w] = 0;
      end
    end
  end

  function automatic void fault(input string message);
    capture_faults++;
    vpu_tb_pkg::report_error($sformatf("lane %0d at edge %0d: %s", LANE, cycle, message));
  endfunction

  // ==========================================================================
  // Captures: one source a buffer, one word a cycle, one edge after the read
  // ==========================================================================

  task automatic take_capture(input int k, input logic [BANKS-1:0] banks, input logic [FMA_PIPES-1:0] results,
                              input logic [STORE_WORDS-1:0][1:0] halves, input int words);
    int taken;
    int word;
    int bank;
    taken = 0;
    word  = -1;
    for (int w = 0; w < words; w++) begin
      if (halves[w] != 2'b00) begin
        taken++;
        word = w;
      end
    end
    if (taken == 0) begin
      return;
    end
    captures++;
    if (taken > 1) begin
      fault($sformatf("buffer %0d captures %0d words in one cycle", k, taken));
    end
    if ($countones(banks) + $countones(results) != 1) begin
      fault($sformatf("buffer %0d captures with %0d sources selected", k, $countones(banks) + $countones(results)));
      return;
    end
    if (results != '0) begin
      if (halves[word] == 2'b11) begin
        fault($sformatf("buffer %0d takes a forwarded element into both halves of word %0d", k, word));
      end
      if (k < OBUF_STORE) begin
        forwarded[k][word]    = 1;
        last_capture[k][word] = cycle;
        for (int p = 0; p < FMA_PIPES; p++) begin
          if (results[p]) begin
            forward_stamps.push_back(cycle);
            forward_pairs.push_back(9 * p + k);
          end
        end
      end else begin
        fault("the store buffer captures a forwarded result");
      end
      return;
    end
    if (halves[word] != 2'b11) begin
      fault($sformatf("buffer %0d takes one half of a bank word", k));
    end
    bank = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b]) begin
        bank = b;
      end
    end
    if (int'(cycle - last_read[bank]) > operand_worst) begin
      operand_worst = int'(cycle - last_read[bank]);
    end
    if (k < OBUF_STORE) begin
      forwarded[k][word]    = 0;
      last_capture[k][word] = cycle;
    end
  endtask

  // ==========================================================================
  // Element starts and the read windows of back-to-back operations
  // ==========================================================================

  // An operation's eight elements start in consecutive cycles, and it
  // selects word w of its three buffers in two of them. A bank word captured
  // for it lies in the window from the cycle in which the operation before
  // on the pipe last selects that word to the cycle before its own first
  // selection. A gap in the starts begins a new operation, so that one cut
  // short by a reset does not shift the count.
  task automatic take_start(input int p, input logic [2:0] elem);
    int word;
    word = int'(elem[2:1]);
    if (elements[p] != 0 && cycle != last_element[p] + 1) begin
      elements[p] = 0;
    end
    if (elements[p] % 8 == 0) begin
      if (back_to_back[p]) begin
        window_stamps.push_back(op_start[p]);
        window_low.push_back(ends_low[p]);
        window_high.push_back(ends_high[p]);
      end
      previous_start[p] = op_start[p];
      op_start[p]       = cycle;
      back_to_back[p]   = elements[p] != 0 && cycle - previous_start[p] == 8;
      ends_low[p]       = 0;
      ends_high[p]      = 0;
      selected[p]       = '0;
      op_starts.push_back(cycle);
    end
    starts[p].push_back(cycle);
    elements[p]++;
    last_element[p] = cycle;
    if (!selected[p][word] && back_to_back[p]) begin
      for (int i = 0; i < 3; i++) begin
        if (!forwarded[3 * p + i][word]) begin
          ends_low[p]  += int'(last_capture[3 * p + i][word] == last_select[p][word]);
          ends_high[p] += int'(last_capture[3 * p + i][word] == cycle - 1);
        end
      end
    end
    selected[p][word]    = 1'b1;
    last_select[p][word] = cycle;
  endtask

  // ==========================================================================
  // Sampling
  // ==========================================================================

  always @(posedge vclk) begin
    if (active) begin
      for (int p = 0; p < FMA_PIPES; p++) begin
        if (pipe[p].valid) begin
          take_start(p, pipe[p].elem);
        end
      end
      for (int k = 0; k < OBUFS; k++) begin
        logic [STORE_WORDS-1:0][1:0] halves;
        halves = '0;
        if (k == OBUF_STORE) begin
          halves = store_capture;
        end else begin
          for (int w = 0; w < OBUF_WORDS; w++) begin
            halves[w] = capture[k][w];
          end
        end
        take_capture(k, bank_select[k], result_select[k], halves, k == OBUF_STORE ? STORE_WORDS : OBUF_WORDS);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (read_enable[b]) begin
          last_read[b] = cycle;
        end
      end
      if (read_enable != '0) begin
        read_stamps.push_back(cycle);
      end
      if (write_enable != '0) begin
        write_stamps.push_back(cycle);
      end
      if (store_enable) begin
        station_stamps.push_back(cycle);
      end
    end
  end

  // ==========================================================================
  // Queries of the closing checks
  // ==========================================================================

  function automatic int unsigned first_read(input int unsigned from);
    foreach (read_stamps[i]) begin
      if (read_stamps[i] > from) begin
        return read_stamps[i];
      end
    end
    return 0;
  endfunction

  function automatic int unsigned first_write(input int unsigned from);
    foreach (write_stamps[i]) begin
      if (write_stamps[i] > from) begin
        return write_stamps[i];
      end
    end
    return 0;
  endfunction

  // the n-th read and station capture after an edge, counted from 0
  function automatic int unsigned nth_read(input int unsigned from, input int n);
    int seen;
    seen = 0;
    foreach (read_stamps[i]) begin
      if (read_stamps[i] > from) begin
        if (seen == n) begin
          return read_stamps[i];
        end
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic int unsigned nth_station(input int unsigned from, input int n);
    int seen;
    seen = 0;
    foreach (station_stamps[i]) begin
      if (station_stamps[i] > from) begin
        if (seen == n) begin
          return station_stamps[i];
        end
        seen++;
      end
    end
    return 0;
  endfunction

  // Operation starts between two edges, in order. Every element of an
  // operation starts one cycle after the one before, so the start of the
  // operation stands for all eight.
  function automatic void starts_between(input int unsigned first, input int unsigned last, output int unsigned found [$]);
    found.delete();
    foreach (op_starts[i]) begin
      if (op_starts[i] >= first && op_starts[i] < last) begin
        found.push_back(op_starts[i]);
      end
    end
    found.sort();
  endfunction

  // element starts of every pipe between two edges, in order
  function automatic void elements_between(input int unsigned first, input int unsigned last,
                                           output int unsigned found [$]);
    found.delete();
    for (int p = 0; p < FMA_PIPES; p++) begin
      foreach (starts[p][i]) begin
        if (starts[p][i] >= first && starts[p][i] < last) begin
          found.push_back(starts[p][i]);
        end
      end
    end
    found.sort();
  endfunction

  // pipe and input pairs forwarded between two edges, as bits 9 p + 3 q + i
  function automatic logic [26:0] pairs_between(input int unsigned first, input int unsigned last);
    logic [26:0] pairs;
    pairs = '0;
    foreach (forward_stamps[i]) begin
      if (forward_stamps[i] >= first && forward_stamps[i] < last) begin
        pairs[forward_pairs[i]] = 1'b1;
      end
    end
    return pairs;
  endfunction

  // reads at the first and last edge of their windows between two edges, and
  // the operations with both
  function automatic void window_ends(input int unsigned first, input int unsigned last, output int low, output int high,
                                      output int both);
    low  = 0;
    high = 0;
    both = 0;
    foreach (window_stamps[i]) begin
      if (window_stamps[i] >= first && window_stamps[i] < last) begin
        low  += window_low[i];
        high += window_high[i];
        both += int'(window_low[i] > 0 && window_high[i] > 0);
      end
    end
  endfunction

  // ==========================================================================
  // Closing checks
  // ==========================================================================

  int result_read;
  int result_load;
  int result_store;
  int result_forward;
  int result_operand;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      vpu_tb_pkg::report_error($sformatf("lane %0d: %s", LANE, message));
    end
  endfunction

  // Fixed latencies at this lane's own events. store and fma are the
  // handshakes of a store and of an FMA alone, load that of a load alone
  // and buffer its first load-return buffer read, and stored holds the
  // store buffer writes of the store's four lines. Each chain lies between
  // two edges and holds dependent FMAs only.
  task automatic close_latency(input int unsigned store, input int unsigned fma, input int unsigned buffer,
                               input int unsigned stored [4], input int unsigned chain_from [3],
                               input int unsigned chain_to [3]);
    int unsigned found [$];
    int unsigned read;

    result_read = 0;
    for (int i = 0; i < 2; i++) begin
      read = first_read(i == 0 ? store : fma);
      check(read != 0, "no bank read after a handshake");
      if (int'(read - (i == 0 ? store : fma)) > result_read) begin
        result_read = int'(read - (i == 0 ? store : fma));
      end
    end
    $display("FIGURE lat_handshake_to_read_lane%0d %0d", LANE, result_read);
    check(result_read <= 5, $sformatf("handshake to the first bank read takes %0d edges, bound 5", result_read));

    result_load = first_write(buffer) == 0 ? 1000 : int'(first_write(buffer) - buffer);
    $display("FIGURE lat_load_to_bank_write_lane%0d %0d", LANE, result_load);
    check(result_load <= 7, $sformatf("load-return buffer read to bank write takes %0d edges, bound 7", result_load));

    result_store = 0;
    for (int w = 0; w < 4; w++) begin
      read = nth_read(store, w);
      check(read != 0 && stored[w] != 0, $sformatf("word %0d of the store alone has no read or no store buffer write", w));
      if (int'(stored[w] - read) > result_store) begin
        result_store = int'(stored[w] - read);
      end
      $display("# lane %0d store word %0d: read at %0d, station at %0d, store buffer write at %0d", LANE, w, read,
               nth_station(store, w), stored[w]);
    end
    $display("FIGURE lat_read_to_store_buffer_lane%0d %0d", LANE, result_store);
    check(result_store <= 6, $sformatf("bank read to store buffer write takes %0d edges, bound 6", result_store));

    result_forward = 0;
    for (int c = 0; c < 3; c++) begin
      starts_between(chain_from[c], chain_to[c], found);
      check(found.size() == c + 2, $sformatf("chain %0d shows %0d operation starts, expected %0d", c, found.size(), c + 2));
      for (int i = 1; i < found.size(); i++) begin
        if (int'(found[i] - found[i - 1]) > result_forward) begin
          result_forward = int'(found[i] - found[i - 1]);
        end
      end
    end
    $display("FIGURE lat_fma_forward_lane%0d %0d", LANE, result_forward);
    check(result_forward <= 5, $sformatf("dependent FMA with forwarding takes %0d edges, bound 5", result_forward));
  endtask

  // Element starts per cycle over the middle 90% of a stretch, as the cycle
  // model measures them, for the quad's four lanes.
  function automatic real fma_per_cycle(input int unsigned first, input int unsigned last, input real per_op);
    int unsigned found [$];
    int          skip;
    starts_between(first, last, found);
    if (found.size() < 40) begin
      check(0, $sformatf("%0d FMA starts between edges %0d and %0d, too few to measure", found.size(), first, last));
      return 0.0;
    end
    skip = found.size() / 20;
    return per_op * real'(found.size() - 2 * skip - 1)
           / real'(found[found.size() - 1 - skip] - found[skip]);
  endfunction

  // every run: captures and the crossbar latency
  task automatic close_run();
    result_operand = operand_worst;
    $display("# lane %0d: %0d buffer captures, %0d faults", LANE, captures, capture_faults);
    $display("FIGURE lat_bank_to_operand_lane%0d %0d", LANE, result_operand);
    check(captures > 0, "no buffer capture seen");
    check(result_operand <= 1, $sformatf("a buffer captures a bank word %0d edges after its read, bound 1", result_operand));
  endtask

endmodule
