// ----------------------------------------------------------------------------
// vpu_tb_cache.sv  Cache side of the load-return and store links
// ----------------------------------------------------------------------------

module vpu_tb_cache
  import vpu_tb_pkg::*;
(
  input  logic         vclk,
  input  int unsigned  cycle,
  input  logic         judge,
  input  logic         reset_quiet,
  input  logic         link_quiet,

  output logic         lr_link_up,
  output logic         lr_valid,
  output logic [6:0]   lr_tag,
  output logic [255:0] lr_data,
  input  logic         lr_credit,

  input  logic         st_link_up,
  input  logic         st_valid,
  input  logic [255:0] st_data,
  input  logic [31:0]  st_strb,
  input  logic         st_last,
  output logic         st_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case records
  // ==========================================================================

  line_record_t  lines  [0:MAX_RECORDS-1];
  store_record_t stores [0:MAX_RECORDS-1];
  int            line_count  = 0;
  int            store_count = 0;
  int unsigned   store_edge  [0:MAX_RECORDS-1];

  task automatic load_files(input string line_path, input string store_path);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      lines[i]      = '0;
      stores[i]     = '0;
      store_edge[i] = 0;
    end
    $readmemh(line_path, lines);
    $readmemh(store_path, stores);
    line_count  = int'(lines[0]);
    store_count = int'(stores[0]);
  endtask

  function automatic logic [7:0] line_segment(input int index);
    return lines[index + 1][31:24];
  endfunction

  function automatic logic [7:0] store_segment(input int index);
    return stores[index + 1][15:8];
  endfunction

  function automatic int first_store(input logic [7:0] segment);
    for (int i = 0; i < store_count; i++) begin
      if (store_segment(i) == segment) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Controls and state
  // ==========================================================================

  bit          up               = 0;  // own side out of reset
  bit          quad_seen        = 0;  // st_link_up seen high since the last drop
  int          lr_credits       = 0;
  int unsigned credits_since_up = 0;
  bit          lr_pause         = 0;
  int          line_queue       [$];
  int          expect_queue     [$];
  bit          ignore_stores    = 0;  // lines of traffic cut short by a reset
  int          store_policy     = GRANT_MATCH;
  int          store_depth      = 16;
  int          store_out        = 0;  // granted and not yet used by a line
  int          grant_now        = 0;  // credits to grant whatever the policy
  int          stray_credits    = 0;  // credits pulsed while st_link_up is low
  int unsigned grant_edge       = 0;  // edge at which the last credit was sampled
  int          ready_lines      = 0;  // lines known to be complete in the store buffer
  int unsigned line_due         [$]; // last edge for the line of each such credit
  int unsigned lines_sent       = 0;
  int unsigned lines_taken      = 0;
  int unsigned credit_edges     [$]; // edges that sampled an lr_credit pulse
  int unsigned line_edges       [$]; // edges that sampled a store line
  bit          lr_drive         = 0;
  bit          st_drive         = 0;

  // Link drops and rises carried out by the drive block, so that a credit
  // can go out in the same cycle
  bit          fall_now         = 0;
  bit          fall_credit      = 0;  // pulse st_credit as lr_link_up falls
  int          rise_after       = -1; // falling edges to the rise, -1 for none
  bit          up_sampled       = 0;
  int unsigned rise_edge        = 0;  // edge that sampled the latest rise
  int unsigned rise_grant_edge  = 0;  // first credit sampled from there on
  int unsigned fall_edge        = 0;  // edge that sampled the latest fall
  bit          fall_granted     = 0;  // a credit was sampled with the latest fall

  task automatic queue_lines(input logic [7:0] segment, input int limit = 4096);
    int queued;
    queued = 0;
    for (int i = 0; i < line_count; i++) begin
      if (line_segment(i) == segment && queued < limit) begin
        line_queue.push_back(i);
        queued++;
      end
    end
  endtask

  task automatic expect_segment(input logic [7:0] segment);
    for (int i = 0; i < store_count; i++) begin
      if (store_segment(i) == segment) begin
        expect_queue.push_back(i);
      end
    end
  endtask

  task automatic wait_lines_sent();
    while (line_queue.size() != 0 || lr_drive) begin
      @(posedge vclk);
    end
  endtask

  // Drops the cache's credits and cancels its line requests.
  function automatic void drop_link();
    lr_credits       = 0;
    credits_since_up = 0;
    store_out        = 0;
    grant_now        = 0;
    ready_lines      = 0;
    line_queue.delete();
    line_due.delete();
  endfunction

  task automatic set_up(input bit value);
    up = value;
    if (!value) begin
      drop_link();
      quad_seen = 0;
    end
  endtask

  // lr_link_up falls at the next falling edge, with a credit if asked
  task automatic link_down(input bit credit);
    fall_credit = credit;
    fall_now    = 1;
    while (fall_now) begin
      @(posedge vclk);
    end
  endtask

  // lr_link_up rises at the given falling edge from the call, so right after
  // link_down it stays low for that many cycles. The cache takes st_link_up
  // as seen in the cycle of the rise, so its policy may grant a credit then.
  task automatic link_rise(input int cycles);
    rise_after = cycles - 1;
    while (rise_after >= 0) begin
      @(posedge vclk);
    end
  endtask

  // ==========================================================================
  // Drive on the falling edge
  // ==========================================================================

  // the own side changes between edges, so its link-up follows at once
  assign lr_link_up = up;

  initial begin
    lr_valid   = 1'b0;
    lr_tag     = '0;
    lr_data    = '0;
    st_credit  = 1'b0;
  end

  always @(negedge vclk) begin
    int index;
    bit send;
    bit free_line;
    bit fall_drive;

    // link changes asked for by the run
    fall_drive = 0;
    if (fall_now) begin
      fall_now   = 0;
      set_up(0);
      fall_drive = fall_credit;
    end else if (rise_after == 0) begin
      rise_after = -1;
      up         = 1;
      quad_seen  = st_link_up;
    end else if (rise_after > 0) begin
      rise_after--;
    end

    lr_drive = 0;
    st_drive = 0;
    if (up && line_queue.size() != 0 && !lr_pause) begin
      index     = line_queue[0];
      free_line = lines[index + 1][8 + LINE_NO_CREDIT];
      send      = free_line ? (lr_credits == 0) : (lr_credits > 0);
      if (free_line && lr_credits > 0) begin
        report_error($sformatf("line %0d is meant to go without a credit, but the cache holds %0d", index, lr_credits));
      end
      if (send) begin
        void'(line_queue.pop_front());
        lr_drive = 1;
        if (!free_line) begin
          lr_credits--;
        end
        lr_tag  <= lines[index + 1][6:0];
        lr_data <= line_data(lines[index + 1]);
      end
    end
    if (!lr_drive) begin
      lr_tag  <= 7'($urandom);
      lr_data <= {8{$urandom}};
    end
    lr_valid <= lr_drive;

    // The quad counts no more than 255 unused credits, so the cache never
    // holds more, whatever the policy asks for.
    if (up && quad_seen && store_out < STORE_CREDIT_LIMIT) begin
      if (grant_now > 0) begin
        st_drive = 1;
        grant_now--;
      end else if (store_policy == GRANT_FREE) begin
        st_drive = store_out < store_depth;
      end else if (store_policy == GRANT_MATCH) begin
        st_drive = store_out < expect_queue.size() && store_out < store_depth;
      end
    end
    if (st_drive) begin
      store_out++;
    end

    // credits that the quad must ignore, pulsed in cycles where st_link_up is low
    if (up && !quad_seen && !st_link_up && stray_credits > 0) begin
      st_drive = 1;
      stray_credits--;
    end

    // a credit in the cycle of the fall, which the cache has already dropped
    st_credit <= st_drive || fall_drive;
  end

  // ==========================================================================
  // Credits and lines from the quad
  // ==========================================================================

  always @(posedge vclk) begin
    // edges of the own side's latest rise and fall
    if (up && !up_sampled) begin
      rise_edge       = cycle;
      rise_grant_edge = 0;
    end else if (!up && up_sampled) begin
      fall_edge    = cycle;
      fall_granted = st_credit;
    end
    if (up && st_credit && rise_grant_edge == 0) begin
      rise_grant_edge = cycle;
    end
    up_sampled = up;

    // the quad's side of the links
    if (up && st_link_up) begin
      quad_seen = 1;
    end else if (up && quad_seen && !st_link_up) begin
      quad_seen = 0;
      drop_link();
    end

    // load-return credits, the first 128 after link-up in consecutive cycles
    if (judge && up && !lr_credit && credits_since_up > 0 && credits_since_up < LR_ROWS) begin
      report_error($sformatf("start-up credits stop after %0d, expected %0d in consecutive cycles", credits_since_up, LR_ROWS));
      credits_since_up = LR_ROWS;
    end
    if (lr_credit && judge) begin
      if (reset_quiet || link_quiet) begin
        report_error($sformatf("lr_credit pulses %s", reset_quiet ? "in reset" : "after lr_link_up fell"));
      end
      if (up) begin
        lr_credits++;
        credits_since_up++;
        credit_edges.push_back(cycle);
        if (lr_credits > LR_ROWS) begin
          report_error($sformatf("the quad has returned %0d load-return credits, more than its %0d rows", lr_credits, LR_ROWS));
        end
      end
    end
    if (lr_drive) begin
      lines_sent++;
    end

    // store lines
    if (judge && link_quiet && !reset_quiet && (st_strb !== '0 || st_last !== 1'b0)) begin
      report_error($sformatf("st_strb %08h and st_last %b are not zero after lr_link_up fell", st_strb, st_last));
    end
    if (st_valid && judge) begin
      if (reset_quiet || link_quiet) begin
        report_error($sformatf("st_valid is high %s", reset_quiet ? "in reset" : "after lr_link_up fell"));
      end else if (up) begin
        take_line();
      end
    end

    // a credit for a line that waits complete in the store buffer
    if (st_credit && quad_seen && ready_lines > 0) begin
      line_due.push_back(cycle + CREDIT_TO_LINE);
      ready_lines--;
    end
    if (line_due.size() != 0 && cycle > line_due[0]) begin
      report_error($sformatf("no store line by edge %0d, %0d edges after its credit", line_due[0], CREDIT_TO_LINE));
      void'(line_due.pop_front());
    end
    if (st_credit) begin
      grant_edge = cycle;
    end
    if (store_out > STORE_CREDIT_LIMIT) begin
      report_error($sformatf("the cache holds %0d store credits, above the limit of %0d", store_out, STORE_CREDIT_LIMIT));
    end
  end

  // lr_credit pulses and store lines sampled at edges from first up to last
  function automatic int credits_between(input int unsigned first, input int unsigned last);
    int count;
    count = 0;
    foreach (credit_edges[i]) begin
      count += int'(credit_edges[i] >= first && credit_edges[i] < last);
    end
    return count;
  endfunction

  function automatic int lines_between(input int unsigned first, input int unsigned last);
    int count;
    count = 0;
    foreach (line_edges[i]) begin
      count += int'(line_edges[i] >= first && line_edges[i] < last);
    end
    return count;
  endfunction

  task automatic take_line();
    int            index;
    store_record_t record;
    logic [255:0]  mask;
    logic [31:0]   expected_strb;

    lines_taken++;
    line_edges.push_back(cycle);

    // a credit sampled at this same edge was not yet the quad's to spend
    if (store_out - int'(st_credit) <= 0 && !ignore_stores) begin
      report_error("a store line arrives with no store credit outstanding");
    end
    if (store_out > 0) begin
      store_out--;
    end
    if (line_due.size() != 0) begin
      if (cycle > line_due[0]) begin
        report_error($sformatf("store line at edge %0d, more than %0d edges after its credit", cycle, CREDIT_TO_LINE));
      end
      void'(line_due.pop_front());
    end
    if (ignore_stores) begin
      return;
    end
    if (expect_queue.size() == 0) begin
      report_error($sformatf("unexpected store line, strobes %08h last %0d", st_strb, st_last));
      return;
    end
    index         = expect_queue.pop_front();
    record        = stores[index + 1];
    store_edge[index] = cycle;
    expected_strb = record[47:16];
    mask          = strobe_mask(expected_strb);
    if (st_strb != expected_strb || st_last != record[STORE_LAST]) begin
      report_error($sformatf("store line %0d (segment %0d): strobes %08h last %0d, expected %08h last %0d",
                             index, store_segment(index), st_strb, st_last, expected_strb, record[STORE_LAST]));
    end else if (record[STORE_UNCHECKED]) begin
      return;
    end else if (record[STORE_SIG]) begin
      if (line_signature(st_data, st_strb) != record[79:48]) begin
        report_error($sformatf("store line %0d (segment %0d): data %064h does not match its signature %08h",
                               index, store_segment(index), st_data & mask, record[79:48]));
      end
    end else if ((st_data & mask) != (record[303:48] & mask)) begin
      report_error($sformatf("store line %0d (segment %0d): data %064h, expected %064h",
                             index, store_segment(index), st_data & mask, record[303:48] & mask));
    end
  endtask

endmodule
