diff -ruN a/tb/hpm_top_tb.sv b/tb/hpm_top_tb.sv
--- a/tb/hpm_top_tb.sv	2026-12-22 17:21:21.000000000 +0000
+++ b/tb/hpm_top_tb.sv	2026-12-22 19:54:26.361080467 +0000
@@ -23,6 +23,7 @@
   localparam logic [15:0] LAUNCHES = 16'h045;
   localparam logic [15:0] FREE_REFUSED = 16'h046;
   localparam logic [15:0] EPOCHS = 16'h047;
+  localparam logic [15:0] RPT_EPOCH = 16'h048;
   localparam logic [15:0] COPY_BASE = 16'h050;
 
   localparam int COUNTED = 0;
@@ -43,6 +44,11 @@
   // halving that a write of EPOCH_LEN acknowledged in cycle ack leads to
   localparam int EPOCH_BOUNDARY = -7;
 
+  // a register request first at the pins in cycle R is acknowledged in R+12, and a write of EPOCH_LEN
+  // there strobes first in R+6+L
+  localparam int REQUEST_TO_ACK = 12;
+  localparam int EPOCH_WRITE_TO_STROBE = 6;
+
   // with the heap holding pages, frames queued and every slot idle, the first far read after a write of
   // CTRL.launch_en acknowledged in cycle ack is presented in ack + LAUNCH_FIRST_READ
   localparam int LAUNCH_FIRST_READ = -1;
@@ -1005,8 +1011,8 @@
   // reset values, access rules, and writes against running traffic
   task automatic run_registers();
     logic [31:0] value;
-    logic [15:0] unmapped [10] = '{16'h007, 16'h011, 16'h015, 16'h01F, 16'h025, 16'h03F, 16'h048, 16'h054,
-                                   16'h100, 16'hFFFF};
+    logic [15:0] unmapped [11] = '{16'h007, 16'h011, 16'h015, 16'h01F, 16'h025, 16'h03F, 16'h049, 16'h054,
+                                   16'h100, 16'h1048, 16'hFFFF};
     longint start_counts [4][5];
     longint end_counts [4][5];
     longint offered [4];
@@ -1029,7 +1035,7 @@
     for (int slice = 0; slice < 4; slice++)
       for (int counter = 0; counter < 5; counter++)
         reg_expect($sformatf("SLICE_CNT(%0d,%0d)", slice, counter), SLICE_BASE + 16'(8 * slice + counter), 0);
-    for (int number = 0; number < 8; number++)
+    for (int number = 0; number < 9; number++)
       reg_expect($sformatf("register 0x%03h", RPT_ACCEPTED + 16'(number)), RPT_ACCEPTED + 16'(number), 0);
     for (int counter = 0; counter < 4; counter++)
       reg_expect($sformatf("COPY_CNT(%0d)", counter), COPY_BASE + 16'(counter), 0);
@@ -1089,7 +1095,7 @@
     reg_write(FREE_COUNT, 32'hFFFF_FFFF);
     for (int slice = 0; slice < 4; slice++)
       reg_write(SLICE_BASE + 16'(8 * slice), 32'h1234_5678);
-    for (int number = 0; number < 8; number++)
+    for (int number = 0; number < 9; number++)
       reg_write(RPT_ACCEPTED + 16'(number), 32'hFFFF_FFFF);
     for (int counter = 0; counter < 4; counter++)
       reg_write(COPY_BASE + 16'(counter), 32'hFFFF_FFFF);
@@ -1097,7 +1103,7 @@
     reg_expect("FREE_COUNT", FREE_COUNT, 0);
     for (int slice = 0; slice < 4; slice++)
       reg_expect($sformatf("SLICE_CNT(%0d,0)", slice), SLICE_BASE + 16'(8 * slice), 0);
-    for (int number = 0; number < 8; number++)
+    for (int number = 0; number < 9; number++)
       reg_expect($sformatf("register 0x%03h", RPT_ACCEPTED + 16'(number)), RPT_ACCEPTED + 16'(number), 0);
     for (int counter = 0; counter < 4; counter++)
       reg_expect($sformatf("COPY_CNT(%0d)", counter), COPY_BASE + 16'(counter), 0);
@@ -1183,11 +1189,18 @@
     end
     expect_free_count(4);
 
-    // epoch strobes counted from the last EPOCH_LEN write
+    // epoch strobes counted from the last EPOCH_LEN write, and a report of the old epoch lost at the first
+    reg_write(THRESHOLD, 1);
     reg_write(EPOCH_LEN, 1024);
+    inject(strobe_of_write(reg_ack_cycle, 1024) - 10, 1, 0, 40'h00_0D00_0001, 0, 1'b0);
     wait_cycles(3 * 1024 + 512);
     reg_read(EPOCHS, value);
     check_equal("EPOCHS after 3.5 epochs", value, 3);
+    reg_expect("RPT_EPOCH after a report taken in the drop window", RPT_EPOCH, 1);
+    reg_write(RPT_EPOCH, 32'hFFFF_FFFF);
+    reg_write(RPT_EPOCH, 32'h0);
+    reg_expect("RPT_EPOCH after writes", RPT_EPOCH, 1);
+    reg_expect("RPT_ACCEPTED with the report taken in the drop window", RPT_ACCEPTED, 1);
   endtask
 
   // two pages launched together; the one that finishes second is written while it waits for the commit port
@@ -2016,6 +2029,8 @@
     reset_in_traffic(8, CTRL, 3);
     wait_cycles(30);
     check_initial_credits("shortest reset", 1'b0);
+
+    run_window_resets();
   endtask
 
   // one probe: at threshold e+2 the next record must not report and the one after must
@@ -2224,7 +2239,7 @@
     expect_register("EPOCHS", EPOCHS, 3);
 
     run_blocked_bank();
-    run_late_crossings();
+    run_epoch_reports();
   endtask
 
   // a new page in one bank and word in every cycle, on lane a of one link: in row 0 alone, or in row 2 with the
@@ -2289,74 +2304,289 @@
     end
   endtask
 
-  // a crossing in the last cycles of an epoch, decided by the top after the strobe, against a crossing of the
-  // same page 100 cycles into the new epoch and of another page 200 cycles in
-  task automatic run_late_crossings();
-    int offsets [6] = '{1, 2, 4, 5, 15, 16};
-    longint strobe;
-    logic [31:0] accepted_start;
-    logic [31:0] accepted_end;
-    logic [31:0] bloom_start;
-    logic [31:0] bloom_end;
+  // register accesses first at the pins in a given cycle; the bench is at a falling edge between accesses
+  task automatic reg_read_at(input logic [15:0] number, input longint request, output logic [31:0] value);
+    check_true($sformatf("register 0x%03h requested for cycle %0d in cycle %0d", number, request, cycle),
+               cycle < request);
+    while (cycle < request - 1)
+      wait_cycles(1);
+    reg_read(number, value);
+    check_equal($sformatf("acknowledge of the read of 0x%03h requested in %0d", number, request), reg_ack_cycle,
+                request + REQUEST_TO_ACK);
+  endtask
+
+  task automatic reg_write_at(logic [15:0] number, logic [31:0] wdata, longint request);
+    check_true($sformatf("register 0x%03h write requested for cycle %0d in cycle %0d", number, request, cycle),
+               cycle < request);
+    while (cycle < request - 1)
+      wait_cycles(1);
+    reg_write(number, wdata);
+    check_equal($sformatf("acknowledge of the write of 0x%03h requested in %0d", number, request), reg_ack_cycle,
+                request + REQUEST_TO_ACK);
+  endtask
+
+  function automatic longint strobe_of_write(longint ack, longint length);
+    return ack - REQUEST_TO_ACK + EPOCH_WRITE_TO_STROBE + length;
+  endfunction
+
+  task automatic wait_until(longint target);
+    while (cycle < target)
+      wait_cycles(1);
+  endtask
+
+  // pages launched in the order given, all first read
+  task automatic expect_launch_order(string what, logic [39:0] pages [$]);
     longint first;
+    reg_write(CTRL, 32'h3);
+    foreach (pages[i])
+      wait_first_read(pages[i], 1500, first);
+    reg_write(CTRL, 32'h1);
+    for (int i = 1; i < pages.size(); i++)
+      check_true($sformatf("%s: page %h launched before page %h", what, pages[i], pages[i - 1]),
+                 u_memory.first_read_now(pages[i - 1]) >= 0 &&
+                 u_memory.first_read_now(pages[i - 1]) < u_memory.first_read_now(pages[i]));
+    foreach (pages[i])
+      wait_commit(pages[i], 2000);
+  endtask
+
+  // a crossing in the last cycles of an epoch against the strobe: the report is decided before the strobe, lost
+  // at the intake or in the slice's report queue, or counts in the new epoch; the page crosses again 100
+  // cycles into the new epoch, between two other pages, and ranks between them by that crossing's time
+  task automatic run_epoch_table(output longint next_strobe);
+    int trials;
+    longint length;
+    longint first_strobe;
+    logic [31:0] value;
+
+    load_expect("tests/cases/eco1_table_expect.hex");
+    trials = int'(expected(1));
+    length = expected(2);
+    start_engine(16);
+    reg_write(CTRL, 32'h1);
+    reg_write(THRESHOLD, 1);
+    push_frames(3 * trials);
+    u_memory.latency_min = 8;
+    u_memory.latency_max = 8;
+    reg_write(EPOCH_LEN, 32'(length));
+    first_strobe = strobe_of_write(reg_ack_cycle, length);
+
+    for (int trial = 0; trial < trials; trial++) begin
+      int id = 256 + 16 * trial;
+      longint strobe = first_strobe + length * trial;
+      longint offset = expected(id);
+      logic [39:0] late = 40'(expected(id + 1));
+      logic [39:0] earlier = 40'(expected(id + 2));
+      logic [39:0] later = 40'(expected(id + 3));
+      logic [39:0] order [$];
+      logic [31:0] start [4];
+      logic [31:0] finish [4];
+      logic [15:0] numbers [4] = '{RPT_ACCEPTED, RPT_EPOCH, SLICE_BASE + 16'(QUEUE_FULL), RPT_BLOOM};
+      string names [4] = '{"RPT_ACCEPTED", "RPT_EPOCH", "SLICE_CNT(0,4)", "RPT_BLOOM"};
+      string what = $sformatf("record at s%0d", offset);
+      int heap;
+      int free;
+      int busy;
+      bit drain;
+
+      wait_until(strobe - 200);
+      for (int i = 0; i < 4; i++)
+        reg_read(numbers[i], start[i]);
+      inject(strobe + offset, 0, 0, late, 0, 1'b0);
+      inject(strobe + expected(3), 0, 1, late, 1, 1'b0);
+      inject(strobe + expected(4), 1, 0, earlier, 0, 1'b0);
+      inject(strobe + expected(5), 2, 0, later, 0, 1'b0);
+
+      // a read against its counter's event
+      if (expected(id + 12) != 0) begin
+        logic [15:0] number = 16'(expected(id + 12));
+        longint request = strobe + expected(id + 13);
+        reg_read_at(number, request, value);
+        check_equal($sformatf("%s: 0x%03h read in s%0d, change", what, number, expected(id + 13)),
+                    value - start[number == RPT_EPOCH ? 1 : 2], expected(id + 14));
+      end
+
+      wait_until(strobe + expected(6));
+      for (int i = 0; i < 4; i++)
+        reg_read(numbers[i], finish[i]);
+      read_status(heap, free, busy, drain);
+      check_equal($sformatf("%s: reports taken", what), finish[0] - start[0], expected(id + 4));
+      check_equal($sformatf("%s: RPT_EPOCH change", what), finish[1] - start[1], expected(id + 5));
+      check_equal($sformatf("%s: SLICE_CNT(0,4) change", what), finish[2] - start[2], expected(id + 6));
+      check_equal($sformatf("%s: RPT_BLOOM change", what), finish[3] - start[3], expected(id + 7));
+      check_equal($sformatf("%s: heap entries", what), heap, expected(id + 8));
+      $display("bench: %s: %0d reports taken, RPT_EPOCH +%0d, SLICE_CNT(0,4) +%0d, %0d in the heap", what,
+               finish[0] - start[0], finish[1] - start[1], finish[2] - start[2], heap);
+      for (int i = 0; i < 3; i++)
+        order.push_back(40'(expected(id + 9 + i)));
+      expect_launch_order(what, order);
+    end
+    next_strobe = first_strobe + length * trials;
+  endtask
+
+  // reports waiting in the intake queue and in a slice's report queue at the strobe: four slices report in
+  // one cycle, one of them twice, slice 2 crosses with more pages than its queue holds, and two pages of slice
+  // 1 meet in one bank so that the second issues after the strobe; every page crosses again in the new epoch
+  task automatic run_report_queues(longint strobe);
+    logic [31:0] value;
+    logic [31:0] start [3];
+    logic [31:0] finish [3];
+    logic [15:0] numbers [3] = '{RPT_ACCEPTED, RPT_EPOCH, RPT_BLOOM};
+    logic [31:0] slice_start [4][2];
+    logic [31:0] slice_finish [4][2];
+    logic [39:0] order [$];
     int heap;
     int free;
     int busy;
     bit drain;
 
+    load_expect("tests/cases/eco1_queues_expect.hex");
+    load_stream("tests/cases/eco1_queues_stream.hex");
+    wait_until(strobe - 300);
+    for (int i = 0; i < 3; i++)
+      reg_read(numbers[i], start[i]);
+    for (int slice = 0; slice < 4; slice++) begin
+      slice_counter(slice, COUNTED, slice_start[slice][0]);
+      slice_counter(slice, QUEUE_FULL, slice_start[slice][1]);
+    end
+    check_true("report queue baselines read before the stream", cycle < strobe - expected(2));
+    play(strobe - expected(2), 0, int'(expected(1)));
+
+    reg_read_at(RPT_EPOCH, strobe + expected(7), value);
+    check_equal($sformatf("report queues: RPT_EPOCH read in s%0d, change", expected(7)), value - start[1],
+                expected(6));
+    wait_until(strobe + expected(9));
+    read_status(heap, free, busy, drain);
+    check_equal("report queues: heap entries after the strobe", heap, expected(8));
+
+    wait_until(strobe + expected(12));
+    for (int i = 0; i < 3; i++)
+      reg_read(numbers[i], finish[i]);
+    for (int slice = 0; slice < 4; slice++) begin
+      slice_counter(slice, COUNTED, slice_finish[slice][0]);
+      slice_counter(slice, QUEUE_FULL, slice_finish[slice][1]);
+    end
+    read_status(heap, free, busy, drain);
+    reg_write(EPOCH_LEN, 65536);
+    check_equal("report queues: reports taken", finish[0] - start[0], expected(4));
+    check_equal("report queues: RPT_EPOCH change", finish[1] - start[1], expected(5));
+    check_equal("report queues: RPT_BLOOM change", finish[2] - start[2], expected(11));
+    check_equal("report queues: heap entries", heap, expected(10));
+    for (int slice = 0; slice < 4; slice++) begin
+      check_equal($sformatf("report queues: slice %0d records counted", slice),
+                  slice_finish[slice][0] - slice_start[slice][0], expected(20 + slice));
+      check_equal($sformatf("report queues: SLICE_CNT(%0d,4) change", slice),
+                  slice_finish[slice][1] - slice_start[slice][1], expected(16 + slice));
+    end
+
+    push_frames(int'(expected(10)));
+    for (int i = 0; i < int'(expected(10)); i++)
+      order.push_back(40'(expected(256 + i)));
+    expect_launch_order("report queues", order);
+  endtask
+
+  // an EPOCH_LEN write first at the pins in S-6 or S-5 against the strobe due in S, with reports of the old
+  // epoch around S and records around the first strobe of the new schedule
+  task automatic restart_against_strobe(int alignment);
+    int lead;
+    longint length;
+    longint strobe;
+    longint restarted;
+    int old_records;
+    int new_records;
+
+    load_expect("tests/cases/eco1_restart_expect.hex");
+    length = expected(1);
+    lead = int'(expected(8 + alignment));
+    old_records = int'(expected(3));
+    new_records = int'(expected(4));
     start_engine(16);
     reg_write(CTRL, 32'h1);
     reg_write(THRESHOLD, 1);
-    push_frames(2 * $size(offsets));
-    u_memory.latency_min = 8;
-    u_memory.latency_max = 8;
-    reg_write(EPOCH_LEN, 1024);
-    strobe = reg_ack_cycle + EPOCH_BOUNDARY + 1 + 1024;
-    for (int trial = 0; trial < $size(offsets); trial++) begin
-      longint at;
-      int offset;
-      logic [39:0] late;
-      logic [39:0] other;
-      bit old_time;
-      bit bloom_hit;
-      logic [39:0] first_page;
-      logic [39:0] second_page;
-      at = strobe + 1024 * trial;
-      offset = offsets[trial];
-      late = group(23, 2 * trial);
-      other = group(23, 2 * trial + 1);
-      // from 2 to 15 cycles before the strobe the report enters the new heap with its old time
-      old_time = (offset >= 2 && offset <= 15);
-      bloom_hit = (offset >= 5 && offset <= 15);
-      first_page = old_time ? other : late;
-      second_page = old_time ? late : other;
-      while (cycle < at - 200)
-        wait_cycles(1);
-      inject(at - offset, 0, 0, late, 0, 1'b0);
-      inject(at + 100, 0, 1, late, 1, 1'b0);
-      inject(at + 200, 1, 0, other, 0, 1'b0);
-      reg_read(RPT_ACCEPTED, accepted_start);
-      reg_read(RPT_BLOOM, bloom_start);
-      while (cycle < at + 300)
-        wait_cycles(1);
+    reg_write(EPOCH_LEN, 32'(length));
+    strobe = strobe_of_write(reg_ack_cycle, length);
+    restarted = strobe - lead + EPOCH_WRITE_TO_STROBE + length;
+    for (int i = 0; i < old_records + new_records; i++)
+      inject((i < old_records ? strobe : restarted) + expected(16 + 4 * i), int'(expected(17 + 4 * i)), 0,
+             40'(expected(18 + 4 * i)), i, 1'b0);
+    reg_write_at(EPOCH_LEN, 32'(length), strobe - lead);
+    $display("bench: EPOCH_LEN write first at the pins in cycle %0d, strobe due in %0d, new schedule from %0d",
+             strobe - lead, strobe, restarted);
+
+    for (int round = 0; round < 2; round++) begin
+      int id = 64 + 32 * alignment + 16 * round;
+      string what = $sformatf("EPOCH_LEN write in S-%0d, after S", lead);
+      logic [31:0] value;
+      int heap;
+      int free;
+      int busy;
+      bit drain;
+      if (round == 1)
+        what = $sformatf("EPOCH_LEN write in S-%0d, after the new strobe", lead);
+      wait_until((round == 0 ? strobe : restarted) + expected(2));
+      reg_read(EPOCHS, value);
+      check_equal($sformatf("%s: EPOCHS", what), value, expected(id));
+      reg_read(RPT_EPOCH, value);
+      check_equal($sformatf("%s: RPT_EPOCH", what), value, expected(id + 1));
+      reg_read(RPT_ACCEPTED, value);
+      check_equal($sformatf("%s: RPT_ACCEPTED", what), value, expected(id + 2));
       read_status(heap, free, busy, drain);
-      reg_read(RPT_ACCEPTED, accepted_end);
-      reg_read(RPT_BLOOM, bloom_end);
-      check_equal($sformatf("record %0d cycles before the strobe: heap entries", offset), heap, 2);
-      check_equal($sformatf("record %0d cycles before the strobe: reports taken", offset),
-                  accepted_end - accepted_start, (offset >= 5) ? 3 : 2);
-      check_equal($sformatf("record %0d cycles before the strobe: Bloom discards", offset),
-                  bloom_end - bloom_start, bloom_hit);
-      reg_write(CTRL, 32'h3);
-      wait_first_read(second_page, 400, first);
-      check_true($sformatf("record %0d cycles before the strobe: page %h launched before page %h", offset,
-                           first_page, second_page),
-                 u_memory.first_read_now(first_page) >= 0 && u_memory.first_read_now(first_page) < first);
-      reg_write(CTRL, 32'h1);
-      wait_commit(late, 600);
-      wait_commit(other, 600);
+      check_equal($sformatf("%s: heap entries", what), heap, expected(id + 3));
+      for (int slice = 0; slice < 4; slice++) begin
+        slice_counter(slice, QUEUE_FULL, value);
+        check_equal($sformatf("%s: SLICE_CNT(%0d,4)", what, slice), value, expected(id + 4 + slice));
+      end
     end
-    reg_write(EPOCH_LEN, 65536);
+  endtask
+
+  // resets of the engine around a strobe with reports of the ended epoch in the slices and the intake: before
+  // the strobe, inside the intake's drop window before and after the slices' filter clear
+  task automatic run_window_resets();
+    int points [4] = '{-1, 1, 3, 7};
+    foreach (points[k]) begin
+      longint strobe;
+      logic [31:0] value;
+      string what = $sformatf("reset %0d cycles from the strobe", points[k]);
+      int heap;
+      int free;
+      int busy;
+      bit drain;
+
+      reg_write(THRESHOLD, 1);
+      reg_write(EPOCH_LEN, 1024);
+      strobe = strobe_of_write(reg_ack_cycle, 1024);
+      inject(strobe - 13, 2, 0, group(17, 4 * k), 0, 1'b0);
+      inject(strobe - 10, 0, 0, group(17, 4 * k + 1), 0, 1'b0);
+      inject(strobe - 3, 1, 0, group(17, 4 * k + 2), 0, 1'b0);
+      wait_until(strobe + points[k] - 1);
+      reset_in_traffic(8, RPT_EPOCH, 0);
+      wait_cycles(30);
+      for (int slice = 0; slice < 4; slice++) begin
+        slice_counter(slice, COUNTED, value);
+        check_equal($sformatf("%s: slice %0d counted, records of cycle 3 alone", what, slice), value, 2);
+        slice_counter(slice, QUEUE_FULL, value);
+        check_equal($sformatf("%s: SLICE_CNT(%0d,4)", what, slice), value, 0);
+      end
+      expect_register($sformatf("%s: RPT_ACCEPTED", what), RPT_ACCEPTED, 0);
+      expect_register($sformatf("%s: EPOCHS", what), EPOCHS, 0);
+
+      // the first report after the reset is kept
+      reg_write(THRESHOLD, 1);
+      inject(cycle + 2, 1, 0, group(17, 4 * k + 3), 0, 1'b0);
+      wait_cycles(60);
+      expect_register($sformatf("%s: RPT_ACCEPTED of the first report after it", what), RPT_ACCEPTED, 1);
+      expect_register($sformatf("%s: RPT_EPOCH of the first report after it", what), RPT_EPOCH, 0);
+      read_status(heap, free, busy, drain);
+      check_equal($sformatf("%s: heap entries with the first report after it", what), heap, 1);
+    end
+  endtask
+
+  // the epoch outcome table of release 1.1, the report queues at a strobe, and restarts against a strobe
+  task automatic run_epoch_reports();
+    longint strobe;
+    run_epoch_table(strobe);
+    run_report_queues(strobe);
+    restart_against_strobe(0);
+    restart_against_strobe(1);
   endtask
 
   // sets CTRL.launch_en with the acknowledge an even or odd number of cycles after the reset, so that the
