diff -ruN a/rtl/slice/hpm_slice.sv b/rtl/slice/hpm_slice.sv
--- a/rtl/slice/hpm_slice.sv	2026-12-22 18:50:15.714105724 +0000
+++ b/rtl/slice/hpm_slice.sv	2026-12-22 18:50:15.722212817 +0000
@@ -105,7 +105,7 @@
   logic        clock_s6;
   logic        clock_s7;
   logic [1:0]  lost_filter;
-  logic [1:0]  lost_queue;
+  logic [2:0]  lost_queue;
   logic [3:0]  counted;
 
   // counters
diff -ruN a/rtl/slice/hpm_slice_report.sv b/rtl/slice/hpm_slice_report.sv
--- a/rtl/slice/hpm_slice_report.sv	2026-12-22 18:50:15.714394928 +0000
+++ b/rtl/slice/hpm_slice_report.sv	2026-12-22 18:50:32.960965184 +0000
@@ -13,7 +13,7 @@
   output logic        rpt_valid,
   output logic [55:0] rpt_data,
   output logic [1:0]  lost_filter,
-  output logic [1:0]  lost_queue
+  output logic [2:0]  lost_queue
 );
 
   localparam int FILTER = 32;
@@ -40,6 +40,7 @@
   logic [2:0]        place_first;
   logic [2:0]        place_second;
   logic [6:0]        taken;
+  logic [2:0]        cleared;
 
   assign pop = queue_valid[0] & rpt_ready;
 
@@ -95,9 +96,15 @@
   assign place_first = queue_count - 3'(pop);
   assign place_second = place_first + 3'(first_push);
 
+  // reports of the ended epoch are dropped at the filter clear, those pushed in its cycle too. The head taken
+  // in that cycle does not enter the new filter, because the top drops it.
+  assign cleared = filter_clear ? (queue_count - 3'(pop) + 3'(first_push) + 3'(second_push)) : 3'd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       queue_valid <= '0;
+    end else if (filter_clear) begin
+      queue_valid <= '0;
     end else begin
       for (int i = 0; i < QUEUE; i++) begin
         if ((first_push & (place_first == 3'(i))) | (second_push & (place_second == 3'(i)))) begin
@@ -163,10 +170,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lost_filter <= 2'd0;
-      lost_queue <= 2'd0;
+      lost_queue <= 3'd0;
     end else begin
       lost_filter <= lost_filter_now;
-      lost_queue <= lost_queue_now;
+      lost_queue <= {1'b0, lost_queue_now} + cleared;
     end
   end
 
diff -ruN a/rtl/top/hpm_top.sv b/rtl/top/hpm_top.sv
--- a/rtl/top/hpm_top.sv	2026-12-22 18:50:15.714536680 +0000
+++ b/rtl/top/hpm_top.sv	2026-12-22 18:50:32.961976118 +0000
@@ -134,7 +134,7 @@
   logic [8:0]   free_count;
   logic [7:0]   active_valid;
   logic [319:0] active_page;
-  logic [255:0] counters;
+  logic [287:0] counters;
 
   hpm_top_regs u_regs (
     .clk             (clk),
@@ -305,6 +305,7 @@
   logic [31:0] discard_recent;
   logic [31:0] discard_bloom;
   logic [31:0] heap_full;
+  logic [31:0] epoch_drops;
   logic [31:0] launches;
   logic [31:0] free_refused;
   logic        frame_valid;
@@ -341,7 +342,8 @@
     .discard_active        (discard_active),
     .discard_recent        (discard_recent),
     .discard_bloom         (discard_bloom),
-    .full_drops            (heap_full)
+    .full_drops            (heap_full),
+    .epoch_drops           (epoch_drops)
   );
 
   hpm_top_heap u_heap (
@@ -410,8 +412,8 @@
     .refused     (free_refused)
   );
 
-  assign counters = {epochs, free_refused, launches, heap_full, discard_bloom, discard_recent, discard_active,
-                     accepted};
+  assign counters = {epoch_drops, epochs, free_refused, launches, heap_full, discard_bloom, discard_recent,
+                     discard_active, accepted};
 
   // copy engine
   logic copy_read_valid;
diff -ruN a/rtl/top/hpm_top_intake.sv b/rtl/top/hpm_top_intake.sv
--- a/rtl/top/hpm_top_intake.sv	2026-12-22 18:50:15.714832157 +0000
+++ b/rtl/top/hpm_top_intake.sv	2026-12-22 18:50:32.961482653 +0000
@@ -22,12 +22,17 @@
   output logic [31:0]  discard_active,
   output logic [31:0]  discard_recent,
   output logic [31:0]  discard_bloom,
-  output logic [31:0]  full_drops
+  output logic [31:0]  full_drops,
+  output logic [31:0]  epoch_drops
 );
 
   localparam int QUEUE_ENTRIES = 16;
   localparam int BLOOM_BITS = 2048;
 
+  // the slices empty their report queues six cycles after the strobe, and a take comes a cycle after its
+  // transfer, so the takes of the seven cycles after the strobe are still of the ended epoch
+  localparam int STALE_CYCLES = 7;
+
   // report capture, one register per slice port
   logic [3:0]  capture_valid;
   logic [3:0]  capture_ready;
@@ -69,6 +74,24 @@
 
   assign take_entry = {take_slice, capture_data[take_slice]};
 
+  // drops of the ended epoch
+  logic [2:0]  stale_cycles;
+  logic        stale;
+  logic        keep;
+
+  assign stale = stale_cycles != 3'd0;
+  assign keep = take & ~stale;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stale_cycles <= 3'd0;
+    end else if (epoch) begin
+      stale_cycles <= 3'(STALE_CYCLES);
+    end else if (stale) begin
+      stale_cycles <= stale_cycles - 3'd1;
+    end
+  end
+
   // intake queue
   logic [57:0] queue_entry [QUEUE_ENTRIES];
   logic [3:0]  queue_write;
@@ -88,13 +111,18 @@
       queue_read <= 4'd0;
       queue_count <= 5'd0;
     end else begin
-      if (take) begin
+      if (keep) begin
         queue_write <= queue_write + 4'd1;
       end
-      if (queue_pop) begin
-        queue_read <= queue_read + 4'd1;
+      if (epoch) begin
+        queue_read <= queue_write + {3'd0, keep};
+        queue_count <= 5'd0;
+      end else begin
+        if (queue_pop) begin
+          queue_read <= queue_read + 4'd1;
+        end
+        queue_count <= queue_count + {4'd0, keep} - {4'd0, queue_pop};
       end
-      queue_count <= queue_count + {4'd0, take} - {4'd0, queue_pop};
     end
   end
 
@@ -191,6 +219,9 @@
         flag_recent <= recent_hit;
         flag_bloom <= lookup_bloom;
       end
+      if (epoch) begin
+        check_valid <= 1'b0;
+      end
     end
   end
 
@@ -221,6 +252,7 @@
   logic recent_launch_seen;
   logic bloom_seen;
   logic full_seen;
+  logic [4:0] stale_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -231,6 +263,8 @@
       recent_launch_seen <= 1'b0;
       bloom_seen <= 1'b0;
       full_seen <= 1'b0;
+      stale_seen <= 5'd0;
+      epoch_drops <= 32'd0;
       accepted <= 32'd0;
       discard_active <= 32'd0;
       discard_recent <= 32'd0;
@@ -244,6 +278,8 @@
       recent_launch_seen <= launch_recent_discard;
       bloom_seen <= decide & ~flag_active & ~flag_recent & flag_bloom;
       full_seen <= decide & ~discard & heap_full;
+      stale_seen <= {4'd0, take & stale} + (epoch ? queue_count + {4'd0, check_valid} + {4'd0, keep} : 5'd0);
+      epoch_drops <= epoch_drops + {27'd0, stale_seen};
       accepted <= accepted + {31'd0, take_seen};
       discard_active <= discard_active + {31'd0, active_seen} + {31'd0, active_launch_seen};
       discard_recent <= discard_recent + {31'd0, recent_seen} + {31'd0, recent_launch_seen};
diff -ruN a/rtl/top/hpm_top_regs.sv b/rtl/top/hpm_top_regs.sv
--- a/rtl/top/hpm_top_regs.sv	2026-12-22 18:50:15.714975418 +0000
+++ b/rtl/top/hpm_top_regs.sv	2026-12-22 18:50:15.723297472 +0000
@@ -26,7 +26,7 @@
   input  logic [9:0]   heap_count,
   input  logic [8:0]   free_count,
   input  logic [7:0]   busy_slots,
-  input  logic [255:0] counters
+  input  logic [287:0] counters
 );
 
   localparam logic [1:0] READ_ZERO  = 2'd0;
@@ -80,6 +80,8 @@
       local_select = 5'd8;
     end else if (counter_range) begin
       local_select = 5'd9 + {2'd0, arrived_addr[2:0]};
+    end else if (arrived_addr == 16'h0048) begin
+      local_select = 5'd17;
     end else begin
       local_range = 1'b0;
     end
@@ -348,6 +350,7 @@
       5'd14: local_value = counters[191:160];
       5'd15: local_value = counters[223:192];
       5'd16: local_value = counters[255:224];
+      5'd17: local_value = counters[287:256];
       default: local_value = 32'd0;
     endcase
   end
