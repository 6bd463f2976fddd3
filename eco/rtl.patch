diff -ruN a/rtl/top/desc_queue.sv b/rtl/top/desc_queue.sv
--- a/rtl/top/desc_queue.sv	2026-12-21 10:50:38.721709295 +0000
+++ b/rtl/top/desc_queue.sv	2026-12-21 10:50:50.603065252 +0000
@@ -28,7 +28,8 @@
   input  logic        block_pop,
   output logic        candidate_valid,
   output logic [17:0] candidate_head,
-  input  logic        candidate_pop
+  input  logic        candidate_pop,
+  output logic        busy
 );
 
   localparam int BLOCK_BITS = $clog2(BLOCKS);
@@ -45,6 +46,11 @@
   assign descriptor_ready = block_used != BLOCKS[BLOCK_BITS:0];
   assign block_valid = block_used != '0;
 
+  // a block described, for STATUS.drained
+  always_ff @(posedge clk) begin
+    busy <= block_valid;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       block_write <= '0;
diff -ruN a/rtl/top/dispatch.sv b/rtl/top/dispatch.sv
--- a/rtl/top/dispatch.sv	2026-12-21 10:50:38.721767289 +0000
+++ b/rtl/top/dispatch.sv	2026-12-21 11:37:07.463197449 +0000
@@ -45,7 +45,8 @@
   input  logic        credit_return,
   input  logic [3:0]  record_valid,
   output logic [3:0]  record_owed,
-  output logic        parked
+  output logic        parked,
+  output logic        busy
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -354,6 +355,11 @@
     end
   end
 
+  // a block taken, groups left or records owed, for STATUS.drained
+  always_ff @(posedge clk) begin
+    busy <= next_valid | from_current | ~credits[4];
+  end
+
   // with no token and no block, the token and prefetch gates stay closed
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (token_kind == IDLE) |-> !token_enable);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (!from_current && !next_valid) |-> !candidate_pop);
diff -ruN a/rtl/top/in_port.sv b/rtl/top/in_port.sv
--- a/rtl/top/in_port.sv	2026-12-21 10:50:38.721863258 +0000
+++ b/rtl/top/in_port.sv	2026-12-21 11:37:07.462110907 +0000
@@ -19,7 +19,8 @@
   output logic        sample_push,
   input  logic [3:0]  sample_ready,
   output logic [1:0]  sample_field,
-  output logic [39:0] sample_data
+  output logic [39:0] sample_data,
+  output logic        idle
 );
 
   logic        main_valid;
@@ -48,6 +49,11 @@
 
   assign main_take = main_valid & main_ready;
 
+  // no beat in the slice, for STATUS.drained
+  always_ff @(posedge clk) begin
+    idle <= ~main_valid;
+  end
+
   // register slice
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/top/orford_rdo.sv b/rtl/top/orford_rdo.sv
--- a/rtl/top/orford_rdo.sv	2026-12-21 10:50:38.721957114 +0000
+++ b/rtl/top/orford_rdo.sv	2026-12-21 10:51:34.652269606 +0000
@@ -64,6 +64,12 @@
   logic [1:0]  sample_field;
   logic [39:0] sample_data;
 
+  // STATUS.drained flags
+  logic input_idle;
+  logic queue_busy;
+  logic dispatch_busy;
+  logic output_idle;
+
   in_port u_in_port (
     .clk                 (clk),
     .rst_n               (core_reset_n),
@@ -85,7 +91,8 @@
     .sample_push         (sample_push),
     .sample_ready        (sample_ready),
     .sample_field        (sample_field),
-    .sample_data         (sample_data)
+    .sample_data         (sample_data),
+    .idle                (input_idle)
   );
 
   // block and candidate queues
@@ -129,7 +136,8 @@
     .block_pop           (block_pop),
     .candidate_valid     (candidate_valid),
     .candidate_head      (candidate_head),
-    .candidate_pop       (candidate_pop)
+    .candidate_pop       (candidate_pop),
+    .busy                (queue_busy)
   );
 
   // field SRAMs
@@ -250,7 +258,8 @@
     .credit_return      (credit_return),
     .record_valid       (record_valid),
     .record_owed        (record_owed),
-    .parked             (parked)
+    .parked             (parked),
+    .busy               (dispatch_busy)
   );
 
   // samples east to the columns
@@ -664,7 +673,8 @@
     .out_valid     (out_valid),
     .out_ready     (out_ready),
     .out_data      (out_data),
-    .credit_return (credit_return)
+    .credit_return (credit_return),
+    .idle          (output_idle)
   );
 
   // register ring: top node, then lanes 0 to 3
@@ -678,7 +688,11 @@
     .clk            (clk),
     .rst_n          (core_reset_n),
     .parked         (parked),
-    .load           (load)
+    .load           (load),
+    .input_idle     (input_idle),
+    .queue_busy     (queue_busy),
+    .dispatch_busy  (dispatch_busy),
+    .output_idle    (output_idle)
   );
 
   assign ring_out_valid = ring_valid[4] & ring_reset_n;
diff -ruN a/rtl/top/out_port.sv b/rtl/top/out_port.sv
--- a/rtl/top/out_port.sv	2026-12-21 10:50:38.722025354 +0000
+++ b/rtl/top/out_port.sv	2026-12-21 11:37:07.462679155 +0000
@@ -9,7 +9,8 @@
   output logic        out_valid,
   input  logic        out_ready,
   output logic [63:0] out_data,
-  output logic        credit_return
+  output logic        credit_return,
+  output logic        idle
 );
 
   localparam int BITS = $clog2(DEPTH);
@@ -112,4 +113,9 @@
 
   assign out_valid = main_valid & rst_n;
 
+  // no record in the slice, for STATUS.drained
+  always_ff @(posedge clk) begin
+    idle <= ~main_valid;
+  end
+
 endmodule
diff -ruN a/rtl/top/top_ring_node.sv b/rtl/top/top_ring_node.sv
--- a/rtl/top/top_ring_node.sv	2026-12-21 10:50:38.722263244 +0000
+++ b/rtl/top/top_ring_node.sv	2026-12-21 10:51:23.716824917 +0000
@@ -8,7 +8,11 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic       parked,
-  output logic       load
+  output logic       load,
+  input  logic       input_idle,
+  input  logic       queue_busy,
+  input  logic       dispatch_busy,
+  input  logic       output_idle
 );
 
   localparam logic [1:0] WRITE = 2'd0;
@@ -56,13 +60,14 @@
   // registers as seen from the ring
   logic       load_ring;
   logic       parked_ring;
-  logic [1:0] read_value;
+  logic       drained_ring_n;
+  logic [2:0] read_value;
 
   always_comb begin
     case (address)
-      16'h0000: read_value = {1'b0, load_ring};
-      16'h0001: read_value = {load_ring, parked_ring};
-      default: read_value = 2'd0;
+      16'h0000: read_value = {2'd0, load_ring};
+      16'h0001: read_value = {~drained_ring_n, load_ring, parked_ring};
+      default: read_value = 3'd0;
     endcase
   end
 
@@ -77,7 +82,7 @@
         passed[7:6] = RESPONSE;
       end
     end else if (take_read && position >= 4'd3 && position <= 4'd10) begin
-      passed = (position == 4'd10) ? {6'd0, read_value} : 8'd0;
+      passed = (position == 4'd10) ? {5'd0, read_value} : 8'd0;
     end
   end
 
@@ -125,17 +130,28 @@
     .q   (acknowledge_ring)
   );
 
+  logic drained;
+
+  // drained crosses inverted, so that the register's own output enters the synchronizer
   sync_2ff #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_status_sync (
     .clk (ring_clk),
-    .d   ({load, parked}),
-    .q   ({load_ring, parked_ring})
+    .d   ({~drained, load, parked}),
+    .q   ({drained_ring_n, load_ring, parked_ring})
   );
 
   // core side
   logic request_core;
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drained <= 1'b0;
+    end else begin
+      drained <= input_idle & ~queue_busy & ~dispatch_busy & output_idle;
+    end
+  end
+
   sync_2ff u_request_sync (
     .clk (clk),
     .d   (request),
