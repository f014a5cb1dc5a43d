--- a/tb/vpu_quad_tb.sv
+++ b/tb/vpu_quad_tb.sv
@@ -67,23 +67,21 @@
       vrst_high_edges <= 0;
       vrst_low_edges  <= vrst_low_edges + 1;
     end
-    link_up_1 <= lr_link_up;
-    link_up_2 <= link_up_1;
   end
 
   // The synchronizer releases the domain at the third edge after vrst_n
   // rises (e3), so op_ready, st_link_up, st_valid and lr_credit are low up
   // to the sample at e4 and st_link_up is high from e5. The assertion is
-  // judged from the fourth low sample. Boundary registers on lr_link_up and
-  // on the outputs put two edges between a change of lr_link_up and its
-  // effect at the ports.
+  // judged from the fourth low sample. The quad stops at the edge that
+  // samples lr_link_up low, so the outputs are quiet from the next sample
+  // on, while a rise takes two edges to reach the ports.
   logic reset_quiet;
   logic domain_up;
   logic link_quiet;
 
   assign reset_quiet = vrst_low_edges >= 3 && vrst_high_edges <= 3;
   assign domain_up   = vrst_high_edges >= 4;
-  assign link_quiet  = !link_up_2;
+  assign link_quiet  = !link_up_1 || !link_up_2;
 
   // edge of the vclk domain's release after each rise of vrst_n
   realtime vclk_release_time = 0;
@@ -161,6 +159,23 @@
   logic [31:0]  ahb_hrdata;
   logic [15:0]  scan_out;
 
+  // A run that moves lr_link_up in the time step of an edge races the quad's
+  // sample, so that edge counts as sampling it high: the later edge for a
+  // fall and the earlier one for a rise. Samples 1 ps after each edge show
+  // such a change.
+  logic link_before_edge = 1'b0;
+
+  always @(negedge vclk) begin
+    #0.001;
+    link_before_edge = lr_link_up;
+  end
+
+  always @(posedge vclk) begin
+    #0.001;
+    link_up_1 <= lr_link_up || link_before_edge;
+    link_up_2 <= link_up_1;
+  end
+
   vpu_quad dut (
     .vclk          (vclk),
     .hclk          (hclk),
@@ -878,9 +893,298 @@
     status_check(u_cache.store_depth, 1, "link start-up");
   endtask
 
+  // Waits for the expected store lines on a single slot. A credit that the
+  // quad never counted holds the slot for good, so after a bounded wait the
+  // cache takes its credits back, or grants one a line left where it grants
+  // nothing by itself, and the run goes on.
+  task automatic wait_slot_lines(input string what);
+    int waited;
+    waited = 0;
+    while (traffic_left() && waited < 1000) begin
+      @(posedge vclk);
+      waited++;
+    end
+    if (traffic_left()) begin
+      report_error($sformatf("%s: %0d store lines never arrived, the cache holding %0d store credit out for them",
+                             what, u_cache.expect_queue.size(), u_cache.store_out));
+      @(negedge vclk);
+      u_cache.store_out = 0;
+      if (u_cache.store_policy == GRANT_HOLD) begin
+        u_cache.grant_now = u_cache.expect_queue.size();
+      end
+    end
+    wait_idle(what);
+  endtask
+
+  // lr_link_up rises the given number of falling edges on, and the cache
+  // grants its single store slot in that same cycle
+  task automatic rise_with_slot(input int cycles, input string what);
+    u_cache.store_policy = GRANT_FREE;
+    u_cache.store_depth  = 1;
+    u_cache.link_rise(cycles);
+    wait_ready(what);
+    wait_credits(128, what);
+    check(u_cache.rise_grant_edge == u_cache.rise_edge,
+          $sformatf("%s: the first store credit is sampled at edge %0d, the rise of lr_link_up at %0d", what,
+                    u_cache.rise_grant_edge, u_cache.rise_edge));
+    check(u_cache.store_out == 1, $sformatf("%s: the cache has granted %0d store credits, expected 1", what, u_cache.store_out));
+    status_check(1, 1, what);
+  endtask
+
+  task automatic queue_traffic(input int segment, input int lines = 4096);
+    u_cache.queue_lines(8'(segment), lines);
+    u_cache.expect_segment(8'(segment));
+    u_ops.queue_segment(8'(segment));
+  endtask
+
+  // A credit pulsed as lr_link_up falls must be dropped with the link, and
+  // one pulsed as it rises must count. The link stays low one or two cycles,
+  // and the rise brings the slot's credit or none.
+  task automatic credit_at_fall(input int low, input bit with_rise);
+    string       what;
+    int unsigned taken;
+    logic [31:0] status;
+
+    what = $sformatf("link, credit with the fall, lr_link_up low for %0d cycles, %0d with the rise", low, int'(with_rise));
+    u_cache.store_policy = GRANT_HOLD;
+    u_cache.store_depth  = 1;
+    u_cache.link_down(1);
+    if (with_rise) begin
+      rise_with_slot(low, what);
+    end else begin
+      u_cache.link_rise(low);
+      wait_ready(what);
+      wait_credits(128, what);
+      status_check(0, 1, what);
+    end
+    check(u_cache.fall_granted, $sformatf("%s: no store credit was sampled with the fall of lr_link_up", what));
+
+    // held credits send lines, the dropped one none
+    u_cache.store_policy = GRANT_HOLD;
+    taken = u_cache.lines_taken;
+    queue_traffic(8);
+    vclk_cycles(200);
+    check(!u_ops.busy(), $sformatf("%s: operations still wait to be accepted", what));
+    check(u_cache.lines_taken - taken == int'(with_rise),
+          $sformatf("%s: %0d store lines sent on %0d store credits granted", what, u_cache.lines_taken - taken, int'(with_rise)));
+    read_register(REG_STATUS, status);
+    check(status[15:8] == 8'd0, $sformatf("%s: STATUS %08h shows store credits held, none granted and unused", what, status));
+    @(negedge vclk);
+    u_cache.store_policy = GRANT_FREE;
+    wait_slot_lines(what);
+  endtask
+
+  // lr_link_up low for exactly the given cycles. The run drops its offered
+  // operations and expected store lines with the fall, as the quad does.
+  task automatic link_drop(input int low, input bit credit = 0);
+    u_cache.link_down(credit);
+    u_ops.flush();
+    u_cache.expect_queue.delete();
+    u_cache.link_rise(low);
+  endtask
+
+  // The quad stops at the edge that samples the fall, so pulses in flight
+  // then never reach a cache that has already risen again. After the rise
+  // it returns exactly one credit a row.
+  task automatic check_fresh_credits(input string what);
+    int credits;
+    wait_ready(what);
+    wait_credits(128, what);
+    credits = u_cache.credits_between(u_cache.rise_edge, cycle + 1);
+    check(credits == 128, $sformatf("%s: %0d lr_credit pulses from the rise at edge %0d, expected 128", what, credits,
+                                    u_cache.rise_edge));
+  endtask
+
+  // Store lines wait complete in the buffer, and the link drops for one or
+  // two cycles with a credit in the cycle of the fall and one in the cycle
+  // of the rise. Only the rise credit counts, and no line of the old buffer
+  // is sent on it.
+  task automatic rise_credit_lines_waiting(input int low);
+    string       what;
+    int unsigned taken;
+    int          waited;
+
+    what = $sformatf("link, %0d-cycle drop with store lines waiting", low);
+    u_cache.store_policy = GRANT_HOLD;
+    queue_traffic(8);
+    waited = 0;
+    while (u_ops.busy() && waited < 600) begin
+      @(posedge vclk);
+      waited++;
+    end
+    vclk_cycles(60);
+    check(!u_ops.busy() && u_cache.expect_queue.size() > 0,
+          $sformatf("%s: %0d store lines wait at the fall, operations %0s", what, u_cache.expect_queue.size(),
+                    u_ops.busy() ? "still offered" : "all accepted"));
+
+    u_cache.link_down(1);
+    u_ops.flush();
+    u_cache.expect_queue.delete();
+    taken = u_cache.lines_taken;
+    rise_with_slot(low, what);
+    check(u_cache.fall_granted, $sformatf("%s: no store credit was sampled with the fall of lr_link_up", what));
+    check(u_cache.lines_taken == taken,
+          $sformatf("%s: %0d store lines of the dropped buffer sent after the rise", what, u_cache.lines_taken - taken));
+
+    queue_traffic(6);
+    wait_slot_lines(what);
+  endtask
+
+  // A drop in the middle of the start-up credits, or just after a load has
+  // freed rows whose credits are still going out
+  task automatic drop_in_credits(input int low, input bit after_load);
+    string what;
+    int    waited;
+    int    credits;
+
+    if (after_load) begin
+      what = $sformatf("link, %0d-cycle drop as a load frees its rows", low);
+    end else begin
+      what = $sformatf("link, %0d-cycle drop in the start-up credits", low);
+    end
+    u_cache.store_policy = GRANT_HOLD;
+    if (after_load) begin
+      credits = u_cache.credit_edges.size();
+      queue_traffic(8);
+      waited = 0;
+      while (u_cache.credit_edges.size() == credits && waited < 600) begin
+        @(posedge vclk);
+        waited++;
+      end
+      check(u_cache.credit_edges.size() > credits, $sformatf("%s: no row is freed", what));
+    end else begin
+      u_cache.link_down(0);
+      vclk_cycles(20);
+      u_cache.link_rise(1);
+      waited = 0;
+      while (u_cache.credits_since_up < 40 && waited < 200) begin
+        @(posedge vclk);
+        waited++;
+      end
+      check(u_cache.credits_since_up == 40,
+            $sformatf("%s: the drop comes after %0d start-up credits, 40 intended", what, u_cache.credits_since_up));
+    end
+    link_drop(low);
+    check_fresh_credits(what);
+    status_check(0, 1, what);
+  endtask
+
+  // The cache grants three credits in the cycles before the fall, so lines
+  // are due on them after it. None may leave after the fall edge, none of
+  // the lost buffer may leave on the credits granted with the rise, and the
+  // next traffic sends exactly its own lines.
+  task automatic drop_with_lines_due(input int low);
+    string       what;
+    int unsigned taken;
+    int unsigned granted;
+    int          waited;
+
+    what = $sformatf("link, %0d-cycle drop with store lines due", low);
+    u_cache.store_policy = GRANT_HOLD;
+    queue_traffic(8);
+    waited = 0;
+    while (u_ops.busy() && waited < 600) begin
+      @(posedge vclk);
+      waited++;
+    end
+    vclk_cycles(60);
+    check(u_cache.expect_queue.size() == 7,
+          $sformatf("%s: %0d store lines wait before the credits, 7 expected", what, u_cache.expect_queue.size()));
+
+    @(posedge vclk);
+    u_cache.grant_now = 3;
+    vclk_cycles(3);
+    u_cache.link_down(0);
+    u_ops.flush();
+    u_cache.expect_queue.delete();
+    taken   = u_cache.lines_taken;
+    granted = u_cache.grant_edge;
+
+    // seven credits from the rise on, as many as the next traffic uses
+    u_cache.grant_now = 7;
+    u_cache.link_rise(low);
+    check(granted + 1 == u_cache.fall_edge,
+          $sformatf("%s: the last credit before the fall is sampled at edge %0d, the fall at %0d", what, granted,
+                    u_cache.fall_edge));
+    check_fresh_credits(what);
+    check(u_cache.lines_taken == taken,
+          $sformatf("%s: %0d store lines sent after the rise with no operation accepted", what,
+                    u_cache.lines_taken - taken));
+    status_check(7, 1, what);
+
+    queue_traffic(6);
+    wait_slot_lines(what);
+    check(u_cache.lines_taken - taken == 7,
+          $sformatf("%s: %0d store lines after the rise, the 7 of the new traffic expected", what,
+                    u_cache.lines_taken - taken));
+    status_check(0, 1, what);
+  endtask
+
+  // op_valid stays high across a one-cycle drop. The quad accepts nothing
+  // after the fall edge until the start-up time has passed, operations
+  // accepted up to the fall leave no store line, and the traffic offered
+  // after the rise runs as the model expects. OPS counts every handshake,
+  // including one at the fall edge.
+  task automatic drop_with_ops_offered();
+    string        what;
+    int unsigned  accepted;
+    int unsigned  taken;
+    int unsigned  ops;
+    int unsigned  fall;
+    int unsigned  store;
+    int           waited;
+    int           early;
+
+    what = "link, 1-cycle drop with op_valid held high";
+    u_cache.store_policy = GRANT_FREE;
+    u_cache.store_depth  = 20;
+    write_register(REG_CTRL, 32'h3);
+    accepted = u_ops.accepted;
+    queue_traffic(9);
+
+    // The traffic opens with a store. The link falls at the edge after the
+    // second handshake, long before the store's line is due, and the third
+    // operation can be accepted there with a queue entry still free. Counts
+    // are read a quarter cycle after the edge, past the monitors.
+    waited = 0;
+    while (u_ops.accepted - accepted < 2 && waited < 300) begin
+      @(posedge vclk);
+      #(vclk_period / 4.0);
+      waited++;
+    end
+    u_cache.link_down(0);
+    u_cache.link_rise(1);
+    #(vclk_period / 4.0);
+    fall = u_cache.fall_edge;
+    check(u_ops.busy(), $sformatf("%s: op_valid is not held over the drop", what));
+    store = u_ops.accept_edge[u_ops.first_of(8'd9)];
+    check(store < fall && store + 4 >= fall,
+          $sformatf("%s: the store is accepted at edge %0d, the fall at %0d", what, store, fall));
+    u_ops.flush();
+    u_cache.expect_queue.delete();
+    taken = u_cache.lines_taken;
+    queue_traffic(8);
+    wait_idle(what);
+
+    early = u_ops.accepts_between(fall + 1, ready_edge);
+    check(early == 0, $sformatf("%s: %0d operations accepted from edge %0d, after the fall, to edge %0d", what, early,
+                                fall + 1, ready_edge - 1));
+    check(u_cache.lines_taken - taken == 7,
+          $sformatf("%s: %0d store lines after the drop, the 7 of the traffic offered after it expected", what,
+                    u_cache.lines_taken - taken));
+    counter(REG_OPS, ops);
+    check(ops == u_ops.accepted - accepted,
+          $sformatf("%s: OPS counts %0d operations, %0d handshakes", what, ops, u_ops.accepted - accepted));
+    write_register(REG_CTRL, 32'h2);
+    wait_credits(128, what);
+    status_check(20, 1, what);
+  endtask
+
   task automatic run_link();
     logic [31:0] status;
     int          after;
+    int unsigned taken;
+    int          waited;
 
     u_cache.store_policy = GRANT_FREE;
     u_cache.store_depth  = 20;
@@ -970,12 +1274,101 @@
     check(after >= DRAIN_TO_LINE_MIN,
           $sformatf("after a link restart the first store's line is sampled %0d edges after the drain, at least %0d expected",
                     after, DRAIN_TO_LINE_MIN));
+
+    // The cache leaves reset long after the quad, whose st_link_up it sees
+    // high, and grants its single store slot in the cycle lr_link_up rises.
+    u_ops.flush();
+    vrst_n = 1'b0;
+    u_cache.set_up(0);
+    vclk_cycles(12);
+    @(negedge vclk);
+    vrst_n = 1'b1;
+    vclk_cycles(30);
+    check(st_link_up === 1'b1, "link, cache after the quad: st_link_up is low before the cache leaves reset");
+    rise_with_slot(1, "link, cache after the quad");
+    queue_traffic(6);
+    wait_slot_lines("link traffic on the slot granted with the rise");
+
+    // Two passes of the same traffic on the single slot. The link falls with
+    // store lines of the first pass waiting for the slot and the second
+    // pass's second load waiting for its lines, and rises with the slot's
+    // credit. The lines sent before the fall are checked as a prefix.
+    taken = u_cache.lines_taken;
+    queue_traffic(6);
+    waited = 0;
+    while (u_cache.lr_credits < 128 && waited < 300) begin
+      @(posedge vclk);
+      waited++;
+    end
+    queue_traffic(6, 4);
+    waited = 0;
+    while (u_cache.lines_taken - taken < 3 && waited < 600) begin
+      @(posedge vclk);
+      waited++;
+    end
+    check(u_cache.lines_taken - taken == 3 && u_cache.line_queue.size() == 0 && u_cache.expect_queue.size() > 7,
+          $sformatf("link, fall in mid-traffic: %0d store lines sent and %0d due, %0d load-return lines queued at the fall",
+                    u_cache.lines_taken - taken, u_cache.expect_queue.size(), u_cache.line_queue.size()));
+    u_cache.link_down(0);
+    vclk_cycles(4);
+    u_ops.flush();
+    u_cache.expect_queue.delete();
+    vclk_cycles(20);
+    rise_with_slot(1, "link, rise after a fall in mid-traffic");
+    queue_traffic(8);
+    wait_slot_lines("link traffic after a fall in mid-traffic");
+
+    for (int low = 1; low <= 2; low++) begin
+      credit_at_fall(low, 0);
+      credit_at_fall(low, 1);
+    end
+
+    // short drops against store lines, credits and offered operations
+    for (int low = 1; low <= 2; low++) begin
+      rise_credit_lines_waiting(low);
+    end
+    for (int low = 1; low <= 2; low++) begin
+      drop_in_credits(low, 0);
+      drop_in_credits(low, 1);
+    end
+    for (int low = 1; low <= 2; low++) begin
+      drop_with_lines_due(low);
+    end
+    drop_with_ops_offered();
+    check(u_cache.lr_credits == 128, $sformatf("link: %0d load-return credits at the end", u_cache.lr_credits));
   endtask
 
   // ==========================================================================
   // Run: chaining over every pipe pair
   // ==========================================================================
 
+  // The store chain stands in its own segment, with its registers loaded in
+  // the segment before and the registers that it writes stored in the one
+  // after. Its four stores come last and send five lines each.
+  localparam int STORE_CHAIN = 7;
+  localparam int CHAIN_LINES = 20;
+
+  // Every word of the four stores is readable before the station takes it,
+  // so their lines leave on consecutive edges.
+  task automatic check_chain_lines();
+    int first;
+    int last;
+    last = -1;
+    for (int i = 0; i < u_cache.store_count; i++) begin
+      if (u_cache.store_segment(i) == 8'(STORE_CHAIN)) begin
+        last = i;
+      end
+    end
+    first = last - CHAIN_LINES + 1;
+    if (first < 0 || u_cache.store_segment(first) != 8'(STORE_CHAIN)) begin
+      report_error($sformatf("segment %0d holds fewer than the %0d store lines of the chain", STORE_CHAIN, CHAIN_LINES));
+      return;
+    end
+    check(u_cache.store_edge[last] - u_cache.store_edge[first] == CHAIN_LINES - 1,
+          $sformatf("the store chain's %0d lines leave from edge %0d to %0d, not on consecutive edges", CHAIN_LINES,
+                    u_cache.store_edge[first], u_cache.store_edge[last]));
+  endtask
+
   task automatic run_chaining();
     int first;
     int last;
@@ -998,9 +1391,19 @@
     run_segment(3, "chaining two producers");
     run_segment(4, "chaining late forwarded starts");
     run_segment(5, "chaining between every pair of pipes");
+
+    // four stores behind an FMA that starts late
+    check(u_ops.first_of(8'(STORE_CHAIN)) >= 0, $sformatf("segment %0d, the store chain, is missing from the case files",
+                                                          STORE_CHAIN));
+    run_segment(STORE_CHAIN - 1, "store chain setup");
+    run_segment(STORE_CHAIN, "store chain behind a late FMA");
+    check_chain_lines();
+    run_segment(STORE_CHAIN + 1, "store chain results");
+
     for (int segment = 1; segment <= 5; segment++) begin
       check_issue_timing(segment);
     end
+    check_issue_timing(STORE_CHAIN);
   endtask
 
   // ==========================================================================
@@ -1578,7 +1981,7 @@
     void'($value$plusargs("test=%s", test));
     limit = 40000;
     void'($value$plusargs("limit=%d", limit));
-    path = "tests/cases";
+    path = "build/eco1/src/cases";
     void'($value$plusargs("cases=%s", path));
     path = {path, "/", test};
     u_ops.load_file({path, ".ops.hex"});
--- a/tb/vpu_tb_cache.sv
+++ b/tb/vpu_tb_cache.sv
@@ -94,6 +94,17 @@
   bit          lr_drive         = 0;
   bit          st_drive         = 0;
 
+  // Link drops and rises carried out by the drive block, so that a credit
+  // can go out in the same cycle
+  bit          fall_now         = 0;
+  bit          fall_credit      = 0;  // pulse st_credit as lr_link_up falls
+  int          rise_after       = -1; // falling edges to the rise, -1 for none
+  bit          up_sampled       = 0;
+  int unsigned rise_edge        = 0;  // edge that sampled the latest rise
+  int unsigned rise_grant_edge  = 0;  // first credit sampled from there on
+  int unsigned fall_edge        = 0;  // edge that sampled the latest fall
+  bit          fall_granted     = 0;  // a credit was sampled with the latest fall
+
   task automatic queue_lines(input logic [7:0] segment, input int limit = 4096);
     int queued;
     queued = 0;
@@ -138,6 +149,25 @@
     end
   endtask
 
+  // lr_link_up falls at the next falling edge, with a credit if asked
+  task automatic link_down(input bit credit);
+    fall_credit = credit;
+    fall_now    = 1;
+    while (fall_now) begin
+      @(posedge vclk);
+    end
+  endtask
+
+  // lr_link_up rises at the given falling edge from the call, so right after
+  // link_down it stays low for that many cycles. The cache takes st_link_up
+  // as seen in the cycle of the rise, so its policy may grant a credit then.
+  task automatic link_rise(input int cycles);
+    rise_after = cycles - 1;
+    while (rise_after >= 0) begin
+      @(posedge vclk);
+    end
+  endtask
+
   // ==========================================================================
   // Drive on the falling edge
   // ==========================================================================
@@ -156,6 +186,21 @@
     int index;
     bit send;
     bit free_line;
+    bit fall_drive;
+
+    // link changes asked for by the run
+    fall_drive = 0;
+    if (fall_now) begin
+      fall_now   = 0;
+      set_up(0);
+      fall_drive = fall_credit;
+    end else if (rise_after == 0) begin
+      rise_after = -1;
+      up         = 1;
+      quad_seen  = st_link_up;
+    end else if (rise_after > 0) begin
+      rise_after--;
+    end
 
     lr_drive = 0;
     st_drive = 0;
@@ -203,7 +248,9 @@
       st_drive = 1;
       stray_credits--;
     end
-    st_credit <= st_drive;
+
+    // a credit in the cycle of the fall, which the cache has already dropped
+    st_credit <= st_drive || fall_drive;
   end
 
   // ==========================================================================
@@ -211,6 +258,19 @@
   // ==========================================================================
 
   always @(posedge vclk) begin
+    // edges of the own side's latest rise and fall
+    if (up && !up_sampled) begin
+      rise_edge       = cycle;
+      rise_grant_edge = 0;
+    end else if (!up && up_sampled) begin
+      fall_edge    = cycle;
+      fall_granted = st_credit;
+    end
+    if (up && st_credit && rise_grant_edge == 0) begin
+      rise_grant_edge = cycle;
+    end
+    up_sampled = up;
+
     // the quad's side of the links
     if (up && st_link_up) begin
       quad_seen = 1;
@@ -242,6 +302,9 @@
     end
 
     // store lines
+    if (judge && link_quiet && !reset_quiet && (st_strb !== '0 || st_last !== 1'b0)) begin
+      report_error($sformatf("st_strb %08h and st_last %b are not zero after lr_link_up fell", st_strb, st_last));
+    end
     if (st_valid && judge) begin
       if (reset_quiet || link_quiet) begin
         report_error($sformatf("st_valid is high %s", reset_quiet ? "in reset" : "after lr_link_up fell"));
--- a/tb/vpu_tb_ops.sv
+++ b/tb/vpu_tb_ops.sv
@@ -76,6 +76,7 @@
   int unsigned accepted  = 0;
   int unsigned fma_count = 0;
   int unsigned ready_low = 0;
+  int unsigned accept_edges [$];
 
   task automatic queue_segment(input logic [7:0] segment);
     for (int i = 0; i < record_count; i++) begin
@@ -91,6 +92,16 @@
     current = -1;
   endtask
 
+  // handshakes at edges from first up to last
+  function automatic int accepts_between(input int unsigned first, input int unsigned last);
+    int count;
+    count = 0;
+    foreach (accept_edges[i]) begin
+      count += int'(accept_edges[i] >= first && accept_edges[i] < last);
+    end
+    return count;
+  endfunction
+
   function automatic bit busy();
     return current >= 0 || pending.size() != 0;
   endfunction
@@ -132,10 +143,11 @@
       ready_low++;
     end
     if (judge && quiet && op_ready) begin
-      report_error("op_ready is high in reset, or two edges after lr_link_up was low");
+      report_error("op_ready is high in reset, or after an edge that sampled lr_link_up low");
     end
     if (judge && op_valid && op_ready && current >= 0) begin
       accept_edge[current] = cycle;
+      accept_edges.push_back(cycle);
       accepted++;
       if (is_fma(op_of(current))) begin
         fma_count++;
