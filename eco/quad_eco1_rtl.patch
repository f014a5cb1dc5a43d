--- a/rtl/vpu_load_path.sv
+++ b/rtl/vpu_load_path.sv
@@ -8,6 +8,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               flush,
+  input  logic               link_stays,
   input  logic               scan_en,
 
   // load-return link
@@ -70,6 +71,7 @@
     .clk              (clk),
     .rst_n            (rst_n),
     .flush            (flush),
+    .link_stays       (link_stays),
     .line_valid       (lr_valid_q),
     .line_tag         (lr_tag_q),
     .line_write       (line_write),
--- a/rtl/vpu_load_rows.sv
+++ b/rtl/vpu_load_rows.sv
@@ -8,6 +8,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               flush,
+  input  logic               link_stays,
 
   // registered link input
   input  logic               line_valid,
@@ -152,7 +153,7 @@
       freed_q       <= free ? free_lines : 3'd0;
       owed_q        <= owed_q + {5'd0, freed_q} - {7'd0, due};
       outstanding_q <= outstanding_q + {7'd0, due} - {7'd0, offered};
-      credit_q      <= due;
+      credit_q      <= due && link_stays;
     end
   end
 
--- a/rtl/vpu_quad.sv
+++ b/rtl/vpu_quad.sv
@@ -98,6 +98,13 @@
 
   assign st_link_up = st_link_up_q;
 
+  // The outputs that grant or send on a link stop at the edge that samples
+  // lr_link_up low, since flush follows it by two edges and a cache may
+  // leave its reset within them.
+  logic link_stays;
+
+  assign link_stays = lr_link_up && lr_link_up_q;
+
   // ==========================================================================
   // Lane reset stations
   // ==========================================================================
@@ -124,7 +131,7 @@
     .clk            (vclk),
     .rst_n          (rst_n),
     .flush          (flush),
-    .link_up        (lr_link_up_q),
+    .link_up        (link_stays),
     .op_valid       (op_valid),
     .op_data        (op_data),
     .op_ready       (op_ready),
@@ -201,6 +208,7 @@
     .clk              (vclk),
     .rst_n            (rst_n),
     .flush            (flush),
+    .link_stays       (link_stays),
     .scan_en          (scan_en),
     .lr_valid         (lr_valid),
     .lr_tag           (lr_tag),
@@ -232,6 +240,8 @@
     .clk           (vclk),
     .rst_n         (rst_n),
     .flush         (flush),
+    .link_up       (lr_link_up_q),
+    .link_stays    (link_stays),
     .scan_en       (scan_en),
     .st_reserve    (st_reserve),
     .st_offset     (st_offset),
--- a/rtl/vpu_store_path.sv
+++ b/rtl/vpu_store_path.sv
@@ -8,6 +8,8 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               flush,
+  input  logic               link_up,
+  input  logic               link_stays,
   input  logic               scan_en,
 
   // sequencer
@@ -252,8 +254,8 @@
     end
   end
 
-  // The counters see flush through their reset alone, so their updates use
-  // the read term without it.
+  // The line counters see flush through their reset alone, so their updates
+  // use the read term without it.
   logic read_due;
 
   assign credit_in   = credit_q && st_link_up;
@@ -262,13 +264,17 @@
   assign read_go     = read_due && !flush;
 
   // The held count saturates at 255, so a cache that grants more than 255
-  // unused credits loses the excess.
+  // unused credits loses the excess. It clears on the sampled lr_link_up,
+  // taken at the same edge as the credit, and not on flush, which lags it by
+  // a cycle. A credit in the cycle that lr_link_up rises therefore counts,
+  // and one in the cycle it falls is dropped. Since flush no longer clears
+  // the count, only reads that go take a credit.
   always_ff @(posedge clk) begin
-    if (!rst_n || flush || !st_link_up) begin
+    if (!rst_n || !link_up || !st_link_up) begin
       credits_q <= '0;
-    end else if (credit_in && !read_due) begin
+    end else if (credit_in && !read_go) begin
       credits_q <= (credits_q == 8'hFF) ? credits_q : credits_q + 8'd1;
-    end else if (!credit_in && read_due) begin
+    end else if (!credit_in && read_go) begin
       credits_q <= credits_q - 8'd1;
     end
   end
@@ -319,10 +325,10 @@
       st_strobe_q <= '0;
       st_last_q   <= 1'b0;
     end else begin
-      st_valid_q  <= read_q;
+      st_valid_q  <= read_q && link_stays;
       st_data_q   <= read_data;
-      st_strobe_q <= read_q ? read_strobe_q : 8'd0;
-      st_last_q   <= read_last_q;
+      st_strobe_q <= (read_q && link_stays) ? read_strobe_q : 8'd0;
+      st_last_q   <= read_last_q && link_stays;
     end
   end
 
