diff -ruN a/rtl/top/hpm_top.sv b/rtl/top/hpm_top.sv
--- a/rtl/top/hpm_top.sv	2026-12-24 04:13:06.639384732 +0000
+++ b/rtl/top/hpm_top.sv	2026-12-24 04:13:11.860212134 +0000
@@ -48,6 +48,7 @@
   logic [3:0] ingress_rst_n;
   logic       west_rst_n;
   logic       core_rst_n;
+  logic [2:0] port_rst_n;
 
   hpm_sync #(
     .WIDTH (1)
@@ -63,6 +64,7 @@
     ingress_rst_n <= {4{rst_sync_n}};
     west_rst_n <= rst_sync_n;
     core_rst_n <= rst_sync_n;
+    port_rst_n <= {3{rst_sync_n}};
   end
 
   // record ingress at the north edge
@@ -459,12 +461,13 @@
     .sts_rdata        (copy_rdata)
   );
 
-  // every outgoing valid, request, acknowledge and credit drops with the reset pin
-  assign n_rd_req_valid = copy_read_valid & rst_n;
-  assign n_rd_ret_credit = copy_credit & rst_n;
-  assign s_wr_valid = copy_write_valid & rst_n;
-  assign s_cmt_req = copy_commit_request & rst_n;
-  assign w_reg_ack = ack & rst_n;
+  // every outgoing valid, request, acknowledge and credit drops with the regions' reset registers, one
+  // register for each edge, so that it changes only at a clock edge
+  assign n_rd_req_valid = copy_read_valid & port_rst_n[0];
+  assign n_rd_ret_credit = copy_credit & port_rst_n[0];
+  assign s_wr_valid = copy_write_valid & port_rst_n[1];
+  assign s_cmt_req = copy_commit_request & port_rst_n[1];
+  assign w_reg_ack = ack & port_rst_n[2];
 
   // the top's own chains are stitched after placement
   assign scan_out[7:0] = 8'd0;
diff -ruN a/rtl/top/hpm_top_regs.sv b/rtl/top/hpm_top_regs.sv
--- a/rtl/top/hpm_top_regs.sv	2026-12-24 04:13:06.640001168 +0000
+++ b/rtl/top/hpm_top_regs.sv	2026-12-24 04:13:11.860537173 +0000
@@ -264,9 +264,11 @@
     end
   end
 
-  // drain window, counted from the copy engine's first cycle out of reset up to 65,536
+  // drain window, counted from the copy engine's first cycle out of reset up to 65,536, closed once until reset
   logic        drain_rst_n;
   logic [16:0] drain_count;
+  logic        drain_below;
+  logic        drain_closed;
 
   always_ff @(posedge clk) begin
     drain_rst_n <= rst_n;
@@ -280,6 +282,16 @@
     end
   end
 
+  assign drain_below = {1'b0, drain_count} < {2'd0, drain_cycles};
+
+  always_ff @(posedge clk) begin
+    if (!drain_rst_n) begin
+      drain_closed <= 1'b0;
+    end else if (!drain_below) begin
+      drain_closed <= 1'b1;
+    end
+  end
+
   // read select, partition answers, final choice
   logic [1:0]  read_kind;
   logic [4:0]  read_local;
@@ -329,7 +341,7 @@
     end
   end
 
-  assign status = {4'd0, {1'b0, drain_count} < {2'd0, drain_cycles}, busy_slots, free_count, heap_count};
+  assign status = {4'd0, drain_below & !drain_closed, busy_slots, free_count, heap_count};
 
   always_comb begin
     case (read_local)
