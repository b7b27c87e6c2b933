diff -ruN a/tb/hpm_tb_memory.sv b/tb/hpm_tb_memory.sv
--- a/tb/hpm_tb_memory.sv	2026-12-24 05:38:12.632813729 +0000
+++ b/tb/hpm_tb_memory.sv	2026-12-24 06:49:39.188819913 +0000
@@ -327,8 +327,9 @@
     end
     reset_seen = !rst_n;
 
-    // remap commit, first presentation and the data it orders
-    if (cmt_req && !cmt_req_q) begin
+    // remap commit, first presentation and the data it orders. During a reset the request is ignored, as the
+    // other ports are, because from power-up it holds the engine's unknown start state until edge 3.
+    if (cmt_req && !cmt_req_q && rst_n) begin
       if (cmt_ack)
         fail("commit request raised while the acknowledge is still high");
       commits++;
@@ -345,7 +346,7 @@
       remap_cycle[cmt_far_page] = cycle;
       ack_wait = random_between(ack_min, ack_max);
     end
-    if (cmt_req && cmt_req_q && (cmt_far_page !== cmt_page_q || cmt_near_frame !== cmt_frame_q))
+    if (cmt_req && cmt_req_q && rst_n && (cmt_far_page !== cmt_page_q || cmt_near_frame !== cmt_frame_q))
       fail("commit request changed while waiting for the acknowledge");
     if (!cmt_req && cmt_req_q && !cmt_ack && rst_n)
       fail("commit request withdrawn before the acknowledge");
diff -ruN a/tb/hpm_top_tb.sv b/tb/hpm_top_tb.sv
--- a/tb/hpm_top_tb.sv	2026-12-24 05:38:12.651893095 +0000
+++ b/tb/hpm_top_tb.sv	2026-12-24 06:49:39.189415640 +0000
@@ -167,6 +167,7 @@
   // reset timing seen at the pin
   bit     rst_n_q = 1'b0;
   longint reset_end = 0;
+  longint reset_fall = 0;
 
   // records
   typedef struct {
@@ -204,6 +205,7 @@
   longint      reg_requests = 0;
   longint      reg_acks = 0;
   bit          reg_open = 1'b0;
+  longint      reg_request_cycle = 0;
   longint      reg_ack_cycle = 0;
 
   // free frames pushed by the bench, in order
@@ -243,19 +245,23 @@
     end
   end
 
-  // outputs during a reset and in the first cycle after it
+  // the cycle in which rst_n fell ends at edge 1 of the reset
+  always @(negedge rst_n)
+    reset_fall = cycle;
+
+  // outputs from edge 3 of a reset to the first cycle after it. Edge 4 is the first to sample what edge 3 set.
   always @(posedge clk) begin
-    if (!rst_n || !rst_n_q) begin
+    if (rst_n ? !rst_n_q : cycle - reset_fall >= 3) begin
       if (n_rd_req_valid)
-        fail("n_rd_req_valid high in or just after reset");
+        fail("n_rd_req_valid high after edge 3 of a reset or just after it");
       if (n_rd_ret_credit)
-        fail("n_rd_ret_credit high in or just after reset");
+        fail("n_rd_ret_credit high after edge 3 of a reset or just after it");
       if (s_wr_valid)
-        fail("s_wr_valid high in or just after reset");
+        fail("s_wr_valid high after edge 3 of a reset or just after it");
       if (s_cmt_req)
-        fail("s_cmt_req high in or just after reset");
+        fail("s_cmt_req high after edge 3 of a reset or just after it");
       if (w_reg_ack)
-        fail("w_reg_ack high in or just after reset");
+        fail("w_reg_ack high after edge 3 of a reset or just after it");
     end
     if (rst_n && !rst_n_q)
       reset_end = cycle;
@@ -269,14 +275,75 @@
       credit_cycles.push_back(cycle);
   end
 
-  // register port: one acknowledge per request, only while requested
+  // register port: one acknowledge per request, only while requested. The outputs are unknown from power-up
+  // until edge 3 of the first reset, so the checks of the outputs start at edge 4.
   always @(posedge clk) begin
-    if (w_reg_ack && !w_reg_req)
+    if (w_reg_ack && !w_reg_req && cycle >= 3)
       fail("w_reg_ack without a request");
     if (w_reg_ack && w_reg_req)
       reg_acks++;
   end
 
+  // the five outputs change only at a rising edge of clk, and an offered transfer stays held up to edge 3 of a
+  // reset
+  bit           watch_entries = 1'b0;
+  realtime      last_rise = 0.0;
+  string        port_names [5] = '{"n_rd_req_valid", "n_rd_ret_credit", "s_wr_valid", "s_cmt_req", "w_reg_ack"};
+  logic [4:0]   entry_ports = '0;
+  int           early_transfers [5];
+  bit           read_held = 1'b0;
+  logic [58:0]  read_offer;
+  bit           write_held = 1'b0;
+  logic [563:0] write_offer;
+  bit           commit_held = 1'b0;
+
+  function automatic logic [4:0] port_levels();
+    return {w_reg_ack, s_cmt_req, s_wr_valid, n_rd_ret_credit, n_rd_req_valid};
+  endfunction
+
+  always @(posedge clk)
+    last_rise = $realtime;
+
+  function automatic void check_port_edge(int port);
+    logic [4:0] levels = port_levels();
+    if (watch_entries && $realtime != last_rise)
+      fail($sformatf("%s went to %0d at %0.3f ns, %0.3f ns after the last rising edge of clk", port_names[port],
+                     levels[port], $realtime, $realtime - last_rise));
+  endfunction
+
+  always @(n_rd_req_valid)
+    check_port_edge(0);
+  always @(n_rd_ret_credit)
+    check_port_edge(1);
+  always @(s_wr_valid)
+    check_port_edge(2);
+  always @(s_cmt_req)
+    check_port_edge(3);
+  always @(w_reg_ack)
+    check_port_edge(4);
+
+  always @(posedge clk) begin
+    if (watch_entries && !rst_n && cycle - reset_fall < 3) begin
+      if (read_held && (!n_rd_req_valid || {n_rd_req_addr, n_rd_req_tag} !== read_offer))
+        fail($sformatf("far read request withdrawn or changed at edge %0d of a reset", cycle - reset_fall + 1));
+      if (write_held && (!s_wr_valid || {s_wr_addr, s_wr_data} !== write_offer))
+        fail($sformatf("near write withdrawn or changed at edge %0d of a reset", cycle - reset_fall + 1));
+      if (commit_held && !s_cmt_req)
+        fail($sformatf("commit request withdrawn before its acknowledge, at edge %0d of a reset",
+                       cycle - reset_fall + 1));
+      early_transfers[0] += int'(n_rd_req_valid && n_rd_req_ready);
+      early_transfers[1] += int'(n_rd_ret_credit);
+      early_transfers[2] += int'(s_wr_valid && s_wr_ready);
+      early_transfers[3] += int'(s_cmt_req && s_cmt_ack);
+      early_transfers[4] += int'(w_reg_ack && w_reg_req);
+    end
+    read_held = n_rd_req_valid && !n_rd_req_ready && cycle >= 3;
+    read_offer = {n_rd_req_addr, n_rd_req_tag};
+    write_held = s_wr_valid && !s_wr_ready && cycle >= 3;
+    write_offer = {s_wr_addr, s_wr_data};
+    commit_held = s_cmt_req && !s_cmt_ack && cycle >= 3;
+  end
+
   // the remap fields change only in the cycle that s_cmt_req rises, from the first request after a reset on
   logic [79:0] remap_q;
   bit          cmt_req_q = 1'b0;
@@ -386,6 +453,7 @@
     w_reg_addr = number;
     w_reg_wdata = wdata;
     reg_requests++;
+    reg_request_cycle = cycle;
     do begin
       @(negedge clk);
       waited++;
@@ -3401,6 +3469,208 @@
     end
   endtask
 
+  // rst_n falls delay ns after a falling edge of clk and stays low for 10 cycles. The register request is kept
+  // up to edge 1, where an acknowledge in the cycle of the fall completes.
+  task automatic enter_reset(string when, real delay);
+    logic [4:0] up;
+    logic [4:0] levels;
+    string names = "";
+    if (delay > 0.0)
+      #(delay);
+    up = port_levels();
+    early_transfers = '{0, 0, 0, 0, 0};
+    rst_n = 1'b0;
+    #0.001;
+    levels = port_levels();
+    for (int port = 0; port < 5; port++) begin
+      check_true($sformatf("%s fell with rst_n %s", port_names[port], when), levels[port] || !up[port]);
+      if (up[port])
+        names = {names, " ", port_names[port]};
+    end
+    entry_ports |= up;
+    $display("bench: reset entry %s at %0.3f ns, up:%s", when, $realtime, up == '0 ? " none" : names);
+    @(negedge clk);
+    reg_release();
+    repeat (9) @(negedge clk);
+    $display("bench: transfers at edges 1 to 3: %0d far reads, %0d credits, %0d near writes, %0d commit acknowledges, %0d register acknowledges",
+             early_transfers[0], early_transfers[1], early_transfers[2], early_transfers[3], early_transfers[4]);
+    rst_n = 1'b1;
+    @(negedge clk);
+    reg_open = 1'b0;
+  endtask
+
+  // a register read whose acknowledge is at the pins when this returns, at the falling edge of its cycle
+  task automatic read_to_ack(logic [15:0] number, logic [31:0] expected);
+    longint request;
+    @(negedge clk);
+    w_reg_req = 1'b1;
+    w_reg_write = 1'b0;
+    w_reg_addr = number;
+    w_reg_wdata = $urandom;
+    reg_requests++;
+    request = cycle;
+    wait_cycles(REQUEST_TO_ACK);
+    check_true($sformatf("w_reg_ack %0d cycles after the request", cycle - request), w_reg_ack);
+    check_equal($sformatf("register 0x%03h read as the reset enters", number), w_reg_rdata, expected);
+  endtask
+
+  task automatic wait_ports(logic [4:0] wanted, int limit);
+    int waited = 0;
+    while ((port_levels() & wanted) != wanted && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    check_true($sformatf("outputs %05b (w_reg_ack first) not all up within %0d cycles", wanted, limit),
+               (port_levels() & wanted) == wanted);
+  endtask
+
+  // resets that enter while outputs are up: in an initial credit pulse, with a far read, a near write and a
+  // commit held up and a register acknowledge, and with all five up at a falling edge
+  task automatic run_reset_entry();
+    logic [39:0] page;
+    longint first;
+    int waited;
+
+    watch_entries = 1'b1;
+    apply_reset(8);
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 20;
+
+    // the fourth of the 8 credit pulses after the reset
+    waited = 0;
+    while ((credit_cycles.size() < 3 || !n_rd_ret_credit) && waited < 40) begin
+      @(negedge clk);
+      waited++;
+    end
+    check_equal("initial credit pulses before the entry", credit_cycles.size(), 3);
+    enter_reset("10 ps before a rising edge, in initial credit pulse 4", period_ns / 2.0 - 0.010);
+    wait_cycles(40);
+    check_initial_credits("after the entry in a credit pulse", 1'b1);
+
+    // a commit waiting for its acknowledge, then a far read and a near write held up by ready low
+    reg_write(DRAIN_CYCLES, 16);
+    reg_write(THRESHOLD, 1);
+    push_frames(2);
+    u_memory.ack_min = 3000;
+    u_memory.ack_max = 3000;
+    report_page(group(40, 0), cycle + 2);
+    wait_writes(group(40, 0), 64, 2000);
+    wait_ports(5'b01000, 100);
+    page = group(40, 1);
+    report_page(page, cycle + 2);
+    wait_first_read(page, 2000, first);
+    wait_writes(page, 4, 200);
+    u_memory.rd_ready_percent = 0;
+    u_memory.wr_ready_percent = 0;
+    wait_ports(5'b01101, 200);
+    read_to_ack(THRESHOLD, 1);
+    enter_reset("10 ps before a rising edge, in a register acknowledge", period_ns / 2.0 - 0.010);
+    u_memory.rd_ready_percent = 100;
+    u_memory.wr_ready_percent = 100;
+    wait_cycles(40);
+    check_initial_credits("after the entry with transfers held", 1'b0);
+
+    // all five up at a falling edge, two pages streaming while a commit waits
+    reg_write(DRAIN_CYCLES, 16);
+    reg_write(THRESHOLD, 1);
+    push_frames(3);
+    report_page(group(41, 0), cycle + 2);
+    wait_writes(group(41, 0), 64, 2000);
+    wait_ports(5'b01000, 100);
+    report_page(group(41, 1), cycle + 2);
+    report_page(group(41, 2), cycle + 3);
+    wait_first_read(group(41, 1), 2000, first);
+    while (cycle < first + 16)
+      @(negedge clk);
+    read_to_ack(THRESHOLD, 1);
+    enter_reset("at a falling edge of clk", 0.0);
+
+    // out of reset as usual
+    wait_cycles(30);
+    check_initial_credits("after the entry at a falling edge", 1'b0);
+    u_memory.ack_min = 2;
+    u_memory.ack_max = 2;
+    waited = 0;
+    while (u_memory.stale_outstanding() > 0 && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_cycles(30);
+    check_equal("link return credits after the late returns", u_memory.credits, 8);
+    reg_expect("STATUS after the entries", STATUS, 32'h0800_0000);
+    reg_expect("CTRL after the entries", CTRL, 32'h3);
+    reg_expect("THRESHOLD after the entries", THRESHOLD, 256);
+    reg_expect("DRAIN_CYCLES after the entries", DRAIN_CYCLES, 4096);
+    reg_expect("FREE_COUNT after the entries", FREE_COUNT, 0);
+    reg_expect("LAUNCHES after the entries", LAUNCHES, 0);
+    reg_write(DRAIN_CYCLES, 16);
+    reg_write(THRESHOLD, 1);
+    push_frames(1);
+    report_group(42, 1);
+    wait_group(42, 1, 2000);
+    expect_clean_group(42, 1);
+    check_equal("register acknowledges", reg_acks, reg_requests);
+    expect_link_quiet();
+
+    for (int port = 0; port < 5; port++)
+      check_true($sformatf("%s was up at no reset entry", port_names[port]), entry_ports[port]);
+  endtask
+
+  // STATUS.drain reads 1 while the window is open and 0 from its close to the next reset
+  task automatic run_drain_status();
+    logic [31:0] value;
+    logic [39:0] page;
+    longint first;
+
+    start_engine(200);
+    reg_read(STATUS, value);
+    check_equal($sformatf("STATUS.drain %0d cycles after the reset, window 200", reg_ack_cycle - reset_end), value[27],
+                1);
+
+    // a page queued before the window closes
+    reg_write(THRESHOLD, 1);
+    push_frames(1);
+    page = group(43, 0);
+    report_page(page, cycle + 2);
+    wait_first_read(page, 400, first);
+    check_equal("cycles from the reset to the first far read, window 200", u_memory.generation_first_read - reset_end,
+                RESET_TO_DRAIN + 200);
+    wait_commit(page, 2000);
+    wait_cycles(16);
+    reg_expect("STATUS after the window closed", STATUS, 32'h0);
+
+    // a long window written after the close leaves it closed
+    reg_write(DRAIN_CYCLES, 60000);
+    check_equal("cycles from the DRAIN_CYCLES request to its acknowledge", reg_ack_cycle - reg_request_cycle,
+                REQUEST_TO_ACK);
+    reg_expect("STATUS after DRAIN_CYCLES of 60000", STATUS, 32'h0);
+    push_frames(1);
+    page = group(43, 1);
+    report_page(page, cycle + 2);
+    wait_first_read(page, 400, first);
+    reg_expect("STATUS.drain while the next page copies", STATUS, 32'h0, 32'h0800_0000);
+    wait_commit(page, 2000);
+    expect_clean_group(43, 2);
+    expect_copy_counter("commits", COMMITS, 2);
+
+    // open again after a reset, for the default and a long window, until shortened
+    apply_reset(8);
+    reg_expect("STATUS after a new reset", STATUS, 32'h0800_0000);
+    reg_write(DRAIN_CYCLES, 60000);
+    reg_expect("STATUS with a window of 60000", STATUS, 32'h0800_0000);
+    reg_write(DRAIN_CYCLES, 16);
+    reg_expect("STATUS with the window shortened to 16", STATUS, 32'h0);
+    reg_write(DRAIN_CYCLES, 60000);
+    reg_expect("STATUS with the window set to 60000 again", STATUS, 32'h0);
+    reg_write(THRESHOLD, 1);
+    push_frames(1);
+    page = group(43, 2);
+    report_page(page, cycle + 2);
+    wait_first_read(page, 400, first);
+    wait_commit(page, 2000);
+    expect_link_quiet();
+  endtask
+
   initial begin
     rst_n = 1'b0;
     scan_en = 1'b0;
@@ -3429,6 +3699,10 @@
       "reports": run_reports();
       "flush": run_flush();
       "restarts": run_restarts();
+      "reset_status": begin
+        run_reset_entry();
+        run_drain_status();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/xcheck/xcheck_tb.sv b/tb/xcheck/xcheck_tb.sv
--- a/tb/xcheck/xcheck_tb.sv	2026-12-24 05:38:12.634799122 +0000
+++ b/tb/xcheck/xcheck_tb.sv	2026-12-24 06:49:39.336149636 +0000
@@ -91,8 +91,9 @@
     forever #0.5 clk = ~clk;
   end
 
-  // control outputs must be 0 or 1 in every cycle, the partitions' handshakes from the end of the first reset;
-  // payloads must be known while their valid is high
+  // control outputs must be 0 or 1 in every cycle from edge 3 of the power-up reset, before which they hold the
+  // unknown start state, and the partitions' handshakes from the end of the first reset; payloads must be known
+  // while their valid is high
   function automatic void expect_known(string name, logic [511:0] value, bit wide);
     if (wide ? $isunknown(value) : $isunknown(value[0])) begin
       if (unknown_count < 20)
@@ -102,11 +103,13 @@
   endfunction
 
   always @(negedge clk) begin
-    expect_known("n_rd_req_valid", {511'b0, n_rd_req_valid}, 0);
-    expect_known("n_rd_ret_credit", {511'b0, n_rd_ret_credit}, 0);
-    expect_known("s_wr_valid", {511'b0, s_wr_valid}, 0);
-    expect_known("s_cmt_req", {511'b0, s_cmt_req}, 0);
-    expect_known("w_reg_ack", {511'b0, w_reg_ack}, 0);
+    if (cycle >= 3) begin
+      expect_known("n_rd_req_valid", {511'b0, n_rd_req_valid}, 0);
+      expect_known("n_rd_ret_credit", {511'b0, n_rd_ret_credit}, 0);
+      expect_known("s_wr_valid", {511'b0, s_wr_valid}, 0);
+      expect_known("s_cmt_req", {511'b0, s_cmt_req}, 0);
+      expect_known("w_reg_ack", {511'b0, w_reg_ack}, 0);
+    end
     if (rst_n === 1'b1)
       released = 1;
     if (released) begin
