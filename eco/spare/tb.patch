diff -ruN a/tb/hpm_top_tb.sv b/tb/hpm_top_tb.sv
--- a/tb/hpm_top_tb.sv	2026-12-23 09:28:35.027446612 +0000
+++ b/tb/hpm_top_tb.sv	2026-12-23 16:25:58.045542643 +0000
@@ -49,6 +49,11 @@
   localparam int REQUEST_TO_ACK = 12;
   localparam int EPOCH_WRITE_TO_STROBE = 6;
 
+  // a read first at the pins in cycle R samples the top's registers at the end of R+5, and includes the changes
+  // that the slices made at the end of R+6 or earlier
+  localparam int REGISTER_SAMPLE = 5;
+  localparam int SLICE_SAMPLE = 6;
+
   // with the heap holding pages, frames queued and every slot idle, the first far read after a write of
   // CTRL.launch_en acknowledged in cycle ack is presented in ack + LAUNCH_FIRST_READ
   localparam int LAUNCH_FIRST_READ = -1;
@@ -2778,6 +2783,624 @@
     expect_link_quiet();
   endtask
 
+  // a page whose Bloom indexes are h0 = first and h1 = second, its upper bits from high
+  function automatic logic [39:0] bloom_page(logic [10:0] first, logic [10:0] second, logic [17:0] high);
+    logic [39:0] page;
+    page[39:22] = high;
+    page[10:0] = first ^ page[32:22];
+    page[21:11] = second ^ {4'b0, page[39:33]};
+    return page;
+  endfunction
+
+  // the intake queue full at a strobe. Sixteen key pages set Bloom bits early in the epoch, and from s-70 each
+  // link crosses with a new page in every cycle whose two Bloom bits are those of keys 0 to 11, so every report
+  // of the flood decided before the strobe counts as a Bloom discard. Twelve pages cross from s-1, and keys 12 to
+  // 15 and six pages of the flood cross again from s+100 with Bloom bits that nothing else sets in the new epoch.
+  localparam int FLUSH_KEYS = 16;
+  localparam int FLUSH_FLOOD = 70;
+  localparam int FLUSH_NEW = 12;
+  localparam int FLUSH_AGAIN = 10;
+  localparam int FLUSH_RECROSS = 100;
+  localparam int FLUSH_CHECK = 250;
+  localparam int FLUSH_TRIALS = 5;
+
+  function automatic logic [39:0] flush_key(int key);
+    return bloom_page(11'(16 + key), 11'(16 + key), 18'h1_0000 + 18'(key));
+  endfunction
+
+  // flood page of a link in s-offset, with a pair of keys as its Bloom bits. The six flood pages that cross
+  // again have pairs of their own, so no two of them have a bit in common.
+  function automatic logic [39:0] flush_flood(int offset, int link);
+    int pair = (offset + link) % 6;
+    if (offset == 2 && link > 0)
+      pair = link;
+    else if (offset == 3 && link == 0)
+      pair = 0;
+    else if (offset == FLUSH_FLOOD && link < 2)
+      pair = 4 + link;
+    return bloom_page(11'(16 + 2 * pair), 11'(17 + 2 * pair), 18'h2_0000 + 18'(4 * offset + link));
+  endfunction
+
+  function automatic logic [39:0] flush_new(int index);
+    return bloom_page(11'(64 + index), 11'(64 + index), 18'h3_0000 + 18'(index));
+  endfunction
+
+  function automatic logic [39:0] flush_again(int index);
+    if (index < 4)
+      return flush_key(12 + index);
+    if (index == 4)
+      return flush_flood(3, 0);
+    if (index < 8)
+      return flush_flood(2, index - 4);
+    return flush_flood(FLUSH_FLOOD, index - 8);
+  endfunction
+
+  function automatic int flush_again_link(int index);
+    return (index < 8) ? index % 4 : index - 8;
+  endfunction
+
+  // one strobe with the flood. The trials differ only in one read timed against the strobe, so their counts
+  // must agree.
+  task automatic flush_trial(input int trial, output longint totals [4], output longint timed);
+    logic [15:0] timed_number [FLUSH_TRIALS] = '{RPT_ACCEPTED, RPT_EPOCH, RPT_EPOCH, SLICE_BASE + 16'(QUEUE_FULL),
+                                                 SLICE_BASE + 16'(QUEUE_FULL)};
+    int          timed_offset [FLUSH_TRIALS] = '{-3, -3, -4, 0, 1};
+    string       what = $sformatf("flush trial %0d", trial);
+    longint      strobe;
+    longint      records [4] = '{0, 0, 0, 0};
+    longint      counts [4][5];
+    longint      crossings = 0;
+    longint      lost = 0;
+    longint      queue_full = 0;
+    logic [31:0] value;
+    logic [31:0] accepted;
+    logic [31:0] dropped;
+    logic [31:0] bloom;
+    logic [31:0] early;
+    logic [39:0] order [$];
+    int          heap;
+    int          free;
+    int          busy;
+    bit          drain;
+
+    start_engine(16);
+    reg_write(CTRL, 32'h1);
+    reg_write(THRESHOLD, 1);
+    reg_write(EPOCH_LEN, 1024);
+    strobe = strobe_of_write(reg_ack_cycle, 1024);
+
+    // stimulus
+    for (int key = 0; key < FLUSH_KEYS; key++) begin
+      inject(strobe - 800 + 12 * key, key % 4, 0, flush_key(key), 0, 1'b0);
+      records[key % 4]++;
+    end
+    for (int offset = FLUSH_FLOOD; offset >= 2; offset--)
+      for (int link = 0; link < 4; link++)
+        // link 0 stops a cycle early, so that its counter 4 changes at the end of s+7 by the clear alone
+        if (offset > 2 || link > 0) begin
+          inject(strobe - offset, link, 0, flush_flood(offset, link), offset % 64, 1'b0);
+          records[link]++;
+        end
+    for (int index = 0; index < FLUSH_NEW; index++) begin
+      inject(strobe - 1 + index / 4, index % 4, 0, flush_new(index), 1, 1'b0);
+      records[index % 4]++;
+      order.push_back(flush_new(index));
+    end
+    for (int index = 0; index < FLUSH_AGAIN; index++) begin
+      inject(strobe + FLUSH_RECROSS + 3 * index, flush_again_link(index), 0, flush_again(index), 2, 1'b0);
+      records[flush_again_link(index)]++;
+      order.push_back(flush_again(index));
+    end
+
+    // the keys in the heap before the flood
+    wait_until(strobe - 300);
+    expect_register($sformatf("%s: RPT_ACCEPTED of the keys", what), RPT_ACCEPTED, FLUSH_KEYS);
+    read_status(heap, free, busy, drain);
+    check_equal($sformatf("%s: heap entries of the keys", what), heap, FLUSH_KEYS);
+    check_true($sformatf("%s: keys read before the flood", what), cycle < strobe - FLUSH_FLOOD - 20);
+
+    reg_read_at(timed_number[trial], strobe + timed_offset[trial], value);
+    timed = value;
+    reg_read_at(RPT_EPOCH, strobe + 20, early);
+    wait_until(strobe + 90);
+    read_status(heap, free, busy, drain);
+    check_equal($sformatf("%s: heap entries of the new epoch before the second crossings", what), heap, FLUSH_NEW);
+
+    // no further strobe while the heap is read and launched
+    wait_until(strobe + FLUSH_CHECK);
+    reg_write(EPOCH_LEN, 65536);
+    reg_read(RPT_ACCEPTED, accepted);
+    reg_read(RPT_EPOCH, dropped);
+    reg_read(RPT_BLOOM, bloom);
+    expect_register($sformatf("%s: RPT_ACTIVE", what), RPT_ACTIVE, 0);
+    expect_register($sformatf("%s: RPT_RECENT", what), RPT_RECENT, 0);
+    expect_register($sformatf("%s: HEAP_FULL", what), HEAP_FULL, 0);
+    read_status(heap, free, busy, drain);
+    read_slice_counters(counts);
+    check_equal($sformatf("%s: heap entries of the new epoch", what), heap, FLUSH_NEW + FLUSH_AGAIN);
+    check_equal($sformatf("%s: RPT_EPOCH from s+20 on", what), dropped, early);
+    check_equal($sformatf("%s: reports taken, against dropped, Bloom discards and inserts", what), accepted,
+                dropped + bloom + FLUSH_KEYS + FLUSH_NEW + FLUSH_AGAIN);
+    for (int slice = 0; slice < 4; slice++) begin
+      check_equal($sformatf("%s: slice %0d records counted", what, slice), counts[slice][COUNTED], records[slice]);
+      check_equal($sformatf("%s: slice %0d records dropped", what, slice),
+                  counts[slice][DROP_CONFLICT] + counts[slice][DROP_BLOCKED], 0);
+      check_equal($sformatf("%s: slice %0d reports lost to a full filter", what, slice), counts[slice][FILTER_FULL],
+                  0);
+      crossings += records[slice];
+      lost += counts[slice][FILTER_FULL];
+      queue_full += counts[slice][QUEUE_FULL];
+    end
+    check_equal($sformatf("%s: crossings, against reports taken and counted in the slices", what), crossings,
+                accepted + lost + queue_full);
+    $display("bench: %s: %0d reports taken, RPT_EPOCH %0d, %0d Bloom discards, SLICE_CNT(*,4) %0d, timed read %0d",
+             what, accepted, dropped, bloom, queue_full, timed);
+    totals = '{longint'(accepted), longint'(dropped), longint'(bloom), queue_full};
+
+    // the new heap holds the pages of the new epoch alone, ranked by their new times
+    if (trial == FLUSH_TRIALS - 1) begin
+      int launched = u_memory.page_order.size();
+      push_frames(FLUSH_NEW + FLUSH_AGAIN);
+      u_memory.latency_min = 8;
+      u_memory.latency_max = 8;
+      expect_launch_order(what, order);
+      expect_register($sformatf("%s: LAUNCHES", what), LAUNCHES, FLUSH_NEW + FLUSH_AGAIN);
+      check_equal($sformatf("%s: pages launched", what), u_memory.page_order.size() - launched,
+                  FLUSH_NEW + FLUSH_AGAIN);
+    end
+  endtask
+
+  task automatic run_flush();
+    longint totals [FLUSH_TRIALS][4];
+    longint timed [FLUSH_TRIALS];
+    string  names [4] = '{"RPT_ACCEPTED", "RPT_EPOCH", "RPT_BLOOM", "SLICE_CNT(*,4)"};
+    longint flushed;
+    longint cleared;
+
+    for (int trial = 0; trial < FLUSH_TRIALS; trial++) begin
+      flush_trial(trial, totals[trial], timed[trial]);
+      for (int k = 0; k < 4; k++)
+        check_equal($sformatf("flush trial %0d: %s against trial 0", trial, names[k]), totals[trial][k],
+                    totals[0][k]);
+    end
+
+    // at the strobe the intake drops what it has taken up to s and not decided by s-1
+    flushed = timed[1];
+    check_equal("RPT_EPOCH read in s-3: reports taken up to s less those decided", flushed,
+                timed[0] - FLUSH_KEYS - totals[0][2]);
+    check_true($sformatf("intake queue not full at the strobe: %0d reports flushed", flushed), flushed >= 15);
+    check_equal("RPT_EPOCH read in s-4", timed[2], 0);
+    check_true($sformatf("%0d reports taken in s+1 to s+7 and dropped", totals[0][1] - flushed),
+               totals[0][1] - flushed >= 1 && totals[0][1] - flushed <= 7);
+    cleared = timed[4] - timed[3];
+    check_true($sformatf("%0d reports of slice 0 dropped at its filter clear", cleared), cleared >= 1 && cleared <= 4);
+    $display("bench: flush: %0d reports flushed at the strobe, %0d taken in s+1 to s+7, %0d dropped at slice 0's clear, %0d decided before the strobe",
+             flushed, totals[0][1] - flushed, cleared, totals[0][2]);
+  endtask
+
+  // random traffic across 14 to 18 strobes with restarts of the epoch timer. The crossings that raise a report
+  // are at least 10 cycles apart, so the intake and report queues stay empty and the outcome table gives the fate
+  // of each report, and every read of a counter is checked against it. Each page has Bloom bits of its own.
+  localparam int REPORT_SPACING = 10;
+  localparam int POOL_OWN = 40;
+  localparam int POOL_PAGES = 48;
+  localparam int LINK_REPORTS = 30;
+  // the heap entries of STATUS follow a decision by a number of cycles that the interface does not state, so a
+  // read sampled within HEAP_SETTLE cycles of an insert may or may not count it
+  localparam int HEAP_SETTLE = 8;
+
+  typedef struct {
+    longint      cycle;
+    int          link;
+    logic [39:0] page;
+  } report_t;
+
+  typedef struct {
+    longint cycle;
+    int     link;
+    int     count;
+  } counted_t;
+
+  // strobe model
+  bit          strobe_model = 1'b0;
+  longint      epoch_starts [$];
+  longint      strobe_cycles [$];
+  longint      timer_next = 0;
+  longint      timer_length = 65536;
+  bit          restart_pending = 1'b0;
+  longint      restart_request = 0;
+  longint      restart_length = 0;
+
+  // traffic
+  bit          restart_traffic = 1'b0;
+  int unsigned restart_state = 32'h5EED_1211;
+  logic [39:0] pool_page [4][POOL_PAGES];
+  bit          pool_reported [4][POOL_PAGES];
+  int          pool_taken [4][$];
+  int          pool_reports [4];
+  longint      traffic_epoch = -1;
+  longint      last_report = -1000;
+  int          report_gap = REPORT_SPACING;
+  report_t     report_log [$];
+  counted_t    record_log [$];
+  longint      record_totals [4];
+
+  // expected counter events
+  int          resolved = 0;
+  longint      resolve_epoch = -1;
+  bit          resolve_inserted [logic [39:0]];
+  longint      accepted_events [$];
+  longint      epoch_events [$];
+  longint      bloom_events [$];
+  longint      insert_events [$];
+  longint      clear_events [4][$];
+  int          row_counts [4] = '{0, 0, 0, 0};
+  bit          offset_seen [32];
+
+  // planned offset of one report from each strobe, the row boundaries of the outcome table first
+  int          target_offsets [16] = '{-5, -4, -16, -15, -12, -11, -2, -1, -6, -13, -3, -14, -7, -10, -8, -9};
+
+  function automatic int unsigned restart_next();
+    restart_state = restart_state ^ (restart_state << 13);
+    restart_state = restart_state ^ (restart_state >> 17);
+    restart_state = restart_state ^ (restart_state << 5);
+    return restart_state;
+  endfunction
+
+  // whether cycle x, later than the current one, is a strobe of the schedule as it stands
+  function automatic bit strobe_due(longint x);
+    longint first;
+    if (restart_pending && x > restart_request + 5) begin
+      first = restart_request + EPOCH_WRITE_TO_STROBE + restart_length;
+      return x >= first && (x - first) % restart_length == 0;
+    end
+    return x >= timer_next && (x - timer_next) % timer_length == 0;
+  endfunction
+
+  function automatic longint next_due();
+    if (restart_pending && timer_next > restart_request + 5)
+      return restart_request + EPOCH_WRITE_TO_STROBE + restart_length;
+    return timer_next;
+  endfunction
+
+  // the strobe whose epoch counts a record at the pins in t, with t+1 at most two cycles ahead
+  function automatic longint governing_strobe(longint t);
+    for (longint x = t + 1; x > cycle; x--)
+      if (strobe_due(x))
+        return x;
+    return epoch_starts[epoch_starts.size() - 1];
+  endfunction
+
+  // one cycle of traffic at the pins in t, each link idle or with one page in one lane or in both
+  function automatic void restart_cycle(longint t);
+    longint epoch = governing_strobe(t);
+    longint due = next_due();
+    bit     near = (due - t <= 24) || (t - epoch <= 4);
+    longint target = due + target_offsets[strobe_cycles.size() % 16];
+    bit     hold = target - t > 0 && target - t <= REPORT_SPACING + 3;
+    bit     placed = 1'b0;
+    int     first = int'(restart_next() % 4);
+
+    if (epoch != traffic_epoch) begin
+      traffic_epoch = epoch;
+      for (int link = 0; link < 4; link++) begin
+        for (int index = 0; index < POOL_PAGES; index++)
+          pool_reported[link][index] = 1'b0;
+        pool_taken[link].delete();
+        pool_reports[link] = 0;
+      end
+    end
+
+    for (int step = 0; step < 4; step++) begin
+      int       link = (first + step) % 4;
+      int       index = -1;
+      int       lanes = int'(restart_next() % 8);
+      bit       report = 1'b0;
+      counted_t entry;
+      bit       planned = t == target && !placed && pool_reports[link] < LINK_REPORTS;
+      if (!planned && restart_next() % 100 < 45)
+        continue;
+      // the last pages of a link are kept for the planned crossing, since a cancelled strobe lengthens the epoch
+      if (planned || (!hold && t - last_report >= report_gap && pool_reports[link] < LINK_REPORTS - 4 &&
+                      (near || restart_next() % 100 < 15))) begin
+        do
+          index = int'(restart_next() % POOL_PAGES);
+        while (pool_reported[link][index]);
+        report = 1'b1;
+        placed = placed | planned;
+      end else if (pool_taken[link].size() > 0) begin
+        int pick = int'(restart_next() % pool_taken[link].size());
+        index = pool_taken[link][pick];
+      end
+      if (index < 0)
+        continue;
+
+      entry.cycle = t;
+      entry.link = link;
+      entry.count = (lanes == 0) ? 2 : 1;
+      for (int lane = 0; lane < 2; lane++)
+        if (lanes == 0 || lanes % 2 == lane)
+          inject(t, link, lane, pool_page[link][index], int'(restart_next() % 64), restart_next() % 10 == 0);
+      record_log.push_back(entry);
+      record_totals[link] += entry.count;
+      if (report) begin
+        report_t logged;
+        logged.cycle = t;
+        logged.link = link;
+        logged.page = pool_page[link][index];
+        report_log.push_back(logged);
+        pool_reported[link][index] = 1'b1;
+        pool_taken[link].push_back(index);
+        pool_reports[link]++;
+        last_report = t;
+        report_gap = REPORT_SPACING + int'(restart_next() % 4);
+      end
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (strobe_model) begin
+      if (cycle == timer_next) begin
+        strobe_cycles.push_back(cycle);
+        epoch_starts.push_back(cycle);
+        timer_next = timer_next + timer_length;
+      end
+      if (restart_pending && cycle == restart_request + 5) begin
+        timer_next = restart_request + EPOCH_WRITE_TO_STROBE + restart_length;
+        timer_length = restart_length;
+        restart_pending = 1'b0;
+      end
+      if (restart_traffic)
+        restart_cycle(cycle + 2);
+    end
+  end
+
+  // fate of each report by the outcome table, once the strobe that can meet it is known
+  function automatic void resolve_reports();
+    while (resolved < report_log.size()) begin
+      report_t report = report_log[resolved];
+      longint  t = report.cycle;
+      longint  epoch = epoch_starts[0];
+      longint  after = -1;
+      longint  next;
+      foreach (epoch_starts[i])
+        if (epoch_starts[i] <= t + 1)
+          epoch = epoch_starts[i];
+        else if (after < 0)
+          after = epoch_starts[i];
+      next = (after >= 0 && after <= t + 15) ? after : -1;
+      if (next < 0 && cycle < t + 16)
+        break;
+      resolved++;
+
+      if (next < 0) begin
+        accepted_events.push_back(t + 12);
+        if (epoch != resolve_epoch) begin
+          resolve_inserted.delete();
+          resolve_epoch = epoch;
+        end
+        if (resolve_inserted.exists(report.page)) begin
+          bloom_events.push_back(t + 15);
+        end else begin
+          resolve_inserted[report.page] = 1'b1;
+          insert_events.push_back(t + 15);
+        end
+        if (after >= 0 && t > after - 30)
+          row_counts[0]++;
+        if (after >= 0 && t >= after - 24)
+          offset_seen[t - after + 24] = 1'b1;
+        if (epoch != epoch_starts[0] && t - epoch <= 7) begin
+          row_counts[3]++;
+          offset_seen[t - epoch + 24] = 1'b1;
+        end
+      end else if (t <= next - 5) begin
+        accepted_events.push_back(t + 12);
+        epoch_events.push_back((t <= next - 12) ? next : t + 12);
+        row_counts[1]++;
+        offset_seen[t - next + 24] = 1'b1;
+      end else begin
+        clear_events[report.link].push_back(next + 7);
+        row_counts[2]++;
+        offset_seen[t - next + 24] = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic longint events_upto(int kind, int link, longint last);
+    longint count = 0;
+    case (kind)
+      0: foreach (accepted_events[i]) count += (accepted_events[i] <= last);
+      1: foreach (epoch_events[i]) count += (epoch_events[i] <= last);
+      2: foreach (bloom_events[i]) count += (bloom_events[i] <= last);
+      3: foreach (strobe_cycles[i]) count += (strobe_cycles[i] <= last);
+      default: foreach (clear_events[link][i]) count += (clear_events[link][i] <= last);
+    endcase
+    return count;
+  endfunction
+
+  function automatic longint counted_upto(int link, longint last);
+    longint count = record_totals[link];
+    for (int i = record_log.size() - 1; i >= 0 && record_log[i].cycle > last; i--)
+      if (record_log[i].link == link)
+        count -= record_log[i].count;
+    return count;
+  endfunction
+
+  longint epoch_length_now = 65536;
+  int     heap_checks = 0;
+
+  // one register read against the events that its read rule includes
+  task automatic restart_read(int slot);
+    int          kind = slot % 12;
+    int          link = (slot / 12) % 4;
+    int          other = (slot / 12) % 8;
+    logic [15:0] number;
+    logic [31:0] value;
+    longint      request;
+    longint      expect_value;
+    string       name;
+    logic [15:0] zeros [8] = '{RPT_ACTIVE, RPT_RECENT, HEAP_FULL, LAUNCHES, SLICE_BASE + 16'(8 * link + 1),
+                               SLICE_BASE + 16'(8 * link + 2), SLICE_BASE + 16'(8 * link + 3), EPOCH_LEN};
+
+    case (kind)
+      0, 9: number = RPT_ACCEPTED;
+      1, 5: number = RPT_BLOOM;
+      2, 6, 10: number = STATUS;
+      3: number = RPT_EPOCH;
+      4: number = SLICE_BASE + 16'(8 * link + QUEUE_FULL);
+      7: number = EPOCHS;
+      8: number = SLICE_BASE + 16'(8 * link + COUNTED);
+      default: number = zeros[other];
+    endcase
+    reg_read(number, value);
+    request = reg_ack_cycle - REQUEST_TO_ACK;
+    resolve_reports();
+    name = $sformatf("0x%03h read in %0d", number, request);
+
+    if (number == STATUS) begin
+      longint sample = request + REGISTER_SAMPLE;
+      longint last = epoch_starts[0];
+      longint low = 0;
+      longint high = 0;
+      foreach (epoch_starts[i])
+        if (epoch_starts[i] <= sample)
+          last = epoch_starts[i];
+      check_equal($sformatf("%s: STATUS without the heap", name), value & 32'hFFFF_FC00, 0);
+      if (sample - last >= 2) begin
+        foreach (insert_events[i])
+          if (insert_events[i] > last) begin
+            low += (insert_events[i] <= sample - HEAP_SETTLE);
+            high += (insert_events[i] <= sample);
+          end
+        heap_checks++;
+        check_true($sformatf("%s: %0d heap entries, expected %0d to %0d", name, value[9:0], low, high),
+                   value[9:0] >= low && value[9:0] <= high);
+      end
+      return;
+    end
+
+    case (kind)
+      0, 9: expect_value = events_upto(0, 0, request + REGISTER_SAMPLE - 2);
+      1, 5: expect_value = events_upto(2, 0, request + REGISTER_SAMPLE - 2);
+      3: expect_value = events_upto(1, 0, request + REGISTER_SAMPLE - 2);
+      4: expect_value = events_upto(4, link, request + SLICE_SAMPLE);
+      7: expect_value = events_upto(3, 0, request + REGISTER_SAMPLE - 2);
+      8: expect_value = counted_upto(link, request + 1);
+      default: expect_value = (number == EPOCH_LEN) ? epoch_length_now : 0;
+    endcase
+    check_equal(name, value, expect_value);
+  endtask
+
+  // an EPOCH_LEN write first at the pins in cycle `request`
+  task automatic timer_restart(input longint request, input logic [31:0] value, inout int kept, inout int cancelled);
+    longint due = timer_next;
+    restart_request = request;
+    restart_length = (value < 1024) ? 1024 : longint'(value);
+    restart_pending = 1'b1;
+    while (due < request)
+      due += timer_length;
+    reg_write_at(EPOCH_LEN, value, request);
+    epoch_length_now = restart_length;
+    if (due == request + 5)
+      kept++;
+    if (due == request + 6)
+      cancelled++;
+  endtask
+
+  task automatic run_restarts();
+    int          strobes_target;
+    int          planned = -1;
+    int          slot = 0;
+    int          restarts = 0;
+    int          near_restarts = 0;
+    int          kept = 0;
+    int          cancelled = 0;
+    longint      restart_at = -1;
+    logic [31:0] restart_value;
+
+    // pools of 40 pages of each link and 8 pages on every link
+    for (int index = 0; index < POOL_PAGES; index++) begin
+      logic [39:0] common = bloom_page(11'(416 + index), 11'(416 + index), 18'(restart_next()));
+      for (int link = 0; link < 4; link++)
+        pool_page[link][index] = (index < POOL_OWN) ?
+          bloom_page(11'(256 + POOL_OWN * link + index), 11'(256 + POOL_OWN * link + index), 18'(restart_next())) :
+          common;
+    end
+    strobes_target = 14 + int'(restart_next() % 5);
+
+    start_engine(16);
+    reg_write(CTRL, 32'h1);
+    reg_write(THRESHOLD, 1);
+    epoch_starts.delete();
+    epoch_starts.push_back(reset_end + 3);
+    timer_next = reset_end + 3 + 65536;
+    timer_length = 65536;
+    strobe_model = 1'b1;
+    timer_restart(cycle + 4, 32'(1024 + restart_next() % 300), kept, cancelled);
+    restarts++;
+    restart_traffic = 1'b1;
+
+    while (strobe_cycles.size() < strobes_target || cycle < strobe_cycles[strobe_cycles.size() - 1] + 300) begin
+      // at most one restart per epoch, early in it or a few cycles before the strobe due
+      if (restart_at < 0 && planned != strobe_cycles.size() && strobe_cycles.size() < strobes_target) begin
+        int     mode = int'(restart_next() % 10);
+        longint due = next_due();
+        planned = strobe_cycles.size();
+        restart_value = (restart_next() % 5 == 0) ? 32'(restart_next() % 1024) : 32'(1024 + restart_next() % 300);
+        if (mode >= 3 && mode < 7 && due - 40 > cycle + 100)
+          restart_at = cycle + 100 + longint'(restart_next() % 300);
+        else if (mode >= 7) begin
+          int leads [8] = '{5, 6, 3, 4, 5, 6, 7, 8};
+          int pick = int'(restart_next() % 8);
+          restart_at = due - ((near_restarts < 2) ? 5 + near_restarts : leads[pick]);
+          near_restarts++;
+        end
+        if (restart_at >= due - 40 && mode < 7)
+          restart_at = -1;
+        if (restart_at >= 0 && restart_at < cycle + 20)
+          restart_at = -1;
+      end
+      if (restart_at >= 0 && cycle + 16 >= restart_at) begin
+        timer_restart(restart_at, restart_value, kept, cancelled);
+        restarts++;
+        restart_at = -1;
+        continue;
+      end
+      restart_read(slot++);
+    end
+    restart_traffic = 1'b0;
+    wait_cycles(80);
+    for (int last = 0; last < 48; last++)
+      restart_read(slot++);
+
+    check_true($sformatf("%0d strobes, not 14 to 18", strobe_cycles.size()),
+               strobe_cycles.size() >= 14 && strobe_cycles.size() <= 18);
+    check_true($sformatf("%0d restarts", restarts), restarts >= 4);
+    check_true("no restart against a strobe in R+5", kept > 0);
+    check_true("no restart against a strobe in R+6", cancelled > 0);
+    check_true("no report decided just before a strobe", row_counts[0] > 0);
+    check_true("no report dropped at the intake", row_counts[1] > 0);
+    check_true("no report dropped at a filter clear", row_counts[2] > 0);
+    check_true("no report in the first cycles of an epoch", row_counts[3] > 0);
+    foreach (target_offsets[i])
+      if (i < 8)
+        check_true($sformatf("no report crossing in s%0d", target_offsets[i]), offset_seen[target_offsets[i] + 24]);
+    check_true("no Bloom discard", bloom_events.size() > 0);
+    check_true("heap entries never checked", heap_checks > 100);
+    $display("bench: restarts: %0d strobes, %0d restarts (%0d kept a strobe in R+5, %0d cancelled one in R+6), %0d records, %0d reports",
+             strobe_cycles.size(), restarts, kept, cancelled, record_log.size(), report_log.size());
+    $display("bench: restarts: %0d inserted, %0d Bloom discards, %0d dropped at the intake, %0d dropped at a clear, %0d decided in the last 30 cycles of an epoch, %0d in the first 9 of one; %0d reads",
+             insert_events.size(), bloom_events.size(), epoch_events.size(), row_counts[2], row_counts[0],
+             row_counts[3], slot);
+    begin
+      string offsets = "";
+      for (int offset = -20; offset <= 7; offset++)
+        if (offset_seen[offset + 24])
+          offsets = {offsets, $sformatf(" %0d", offset)};
+      $display("bench: restarts: reports crossing at these offsets from a strobe:%s", offsets);
+    end
+  endtask
+
   initial begin
     rst_n = 1'b0;
     scan_en = 1'b0;
@@ -2804,6 +3427,8 @@
       "resets": run_resets();
       "credits": run_credits();
       "reports": run_reports();
+      "flush": run_flush();
+      "restarts": run_restarts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
