--- a/tb/vpu_quad_tb.sv
+++ b/tb/vpu_quad_tb.sv
@@ -878,9 +878,88 @@
     status_check(u_cache.store_depth, 1, "link start-up");
   endtask
 
+  // Waits for the expected store lines on a single slot. A credit that the
+  // quad never counted holds the slot for good, so after a bounded wait the
+  // cache takes its credits back and the run goes on.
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
   task automatic run_link();
     logic [31:0] status;
     int          after;
+    int unsigned taken;
+    int          waited;
 
     u_cache.store_policy = GRANT_FREE;
     u_cache.store_depth  = 20;
@@ -970,12 +1049,88 @@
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
@@ -998,9 +1153,19 @@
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
@@ -1578,7 +1743,7 @@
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
@@ -94,6 +94,16 @@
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
+  bit          fall_granted     = 0;  // a credit was sampled with the latest fall
+
   task automatic queue_lines(input logic [7:0] segment, input int limit = 4096);
     int queued;
     queued = 0;
@@ -138,6 +148,25 @@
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
@@ -156,6 +185,21 @@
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
@@ -203,7 +247,9 @@
       st_drive = 1;
       stray_credits--;
     end
-    st_credit <= st_drive;
+
+    // a credit in the cycle of the fall, which the cache has already dropped
+    st_credit <= st_drive || fall_drive;
   end
 
   // ==========================================================================
@@ -211,6 +257,18 @@
   // ==========================================================================
 
   always @(posedge vclk) begin
+    // edges of the own side's latest rise and fall
+    if (up && !up_sampled) begin
+      rise_edge       = cycle;
+      rise_grant_edge = 0;
+    end else if (!up && up_sampled) begin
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
