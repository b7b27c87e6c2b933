`timescale 1ns/1ps

module hpm_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [383:0] rec_data,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [51:0]  rd_req_addr,
  input  logic [6:0]   rd_req_tag,
  output logic         rd_ret_valid,
  output logic [6:0]   rd_ret_tag,
  output logic         rd_ret_poison,
  output logic [511:0] rd_ret_data,
  input  logic         rd_ret_credit,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [51:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic         cmt_req,
  output logic         cmt_ack,
  input  logic [39:0]  cmt_far_page,
  input  logic [39:0]  cmt_near_frame
);

  localparam int CREDITS = 8;
  localparam int READ_ORDER_DELAY = 5;

  typedef struct {
    logic [6:0]   tag;
    logic [39:0]  page;
    logic [5:0]   line;
    logic [511:0] data;
    bit           poison;
    bit           bogus;
    longint       due;
    int           generation;
  } read_t;

  typedef struct {
    longint      cycle;
    logic [39:0] page;
    logic [5:0]  line;
  } record_t;

  // knobs of the test
  int  rd_ready_percent = 100;
  int  wr_ready_percent = 100;
  int  latency_min = 20;
  int  latency_max = 20;
  int  ack_min = 2;
  int  ack_max = 2;
  bit  return_in_order = 1;
  bit  check_read_stream = 0;
  bit  check_write_delay = 0;
  int  write_delay_max = 16;
  bit  check_credit_stall = 0;
  int  abort_drop_delay = 4;
  int  ack_hold = 0;
  longint ready_low_from = -1;
  longint ready_low_to = -1;

  // reads to poison, and reads to return late, by {page, line}
  bit poison_line [logic [45:0]];
  int slow_line [logic [45:0]];
  longint line_accept [logic [45:0]];
  longint page_last_return [logic [39:0]];

  // results
  int     errors = 0;
  int     credits = 0;
  int     generation = 0;
  longint reads_accepted = 0;
  longint returns_stale = 0;
  longint returns_bogus = 0;
  longint near_writes = 0;
  longint commits = 0;
  longint redirected_writes = 0;
  longint credit_stall_cycles = 0;
  longint read_stream_cycles = 0;
  logic [39:0] commit_pages [$];

  // link state
  read_t   outstanding [$];
  record_t pending_writes [$];

  // memories: far lines as versions, near lines as data
  int unsigned  far_version [logic [45:0]];
  int unsigned  line_version [logic [45:0]];
  logic [511:0] near_line [logic [45:0]];
  logic [39:0]  remap_frame [logic [39:0]];
  longint       remap_cycle [logic [39:0]];

  // what the engine may write near: the last return of each line
  logic [511:0] delivered [logic [45:0]];
  longint       delivered_cycle [logic [45:0]];

  // migrations as seen at the pins, by page
  logic [63:0] page_requested [logic [39:0]];
  longint      page_first_read [logic [39:0]];
  longint      page_last_read [logic [39:0]];
  int          page_generation [logic [39:0]];
  bit          page_poisoned [logic [39:0]];
  longint      page_poison_cycle [logic [39:0]];
  logic [39:0] page_order [$];

  // near frames
  logic [39:0] frame_owner [logic [39:0]];
  bit          frame_retired [logic [79:0]];
  bit          frame_committed [logic [39:0]];
  longint      frame_first_write [logic [39:0]];
  longint      frame_last_write [logic [39:0]];
  int          frame_writes [logic [39:0]];
  longint      frame_write64 [logic [39:0]];
  logic [39:0] page_frame [logic [39:0]];
  longint      page_commit_cycle [logic [39:0]];
  int          page_accepts [logic [39:0]];
  int          page_writes [logic [39:0]];

  // handshake state
  bit          reset_seen = 0;
  longint      generation_start = 0;
  longint      generation_first_read = -1;
  bit          cmt_req_q = 0;
  int          ack_wait = 0;
  int          ack_release = 0;
  logic [39:0] cmt_page_q;
  logic [39:0] cmt_frame_q;
  bit          rd_pending_q = 0;
  logic [51:0] rd_addr_q;
  logic [6:0]  rd_tag_q;
  bit          wr_pending_q = 0;
  logic [51:0] wr_addr_q;
  logic [511:0] wr_data_q;
  int          message_count = 0;

  initial begin
    rd_req_ready = 1'b0;
    rd_ret_valid = 1'b0;
    rd_ret_tag = '0;
    rd_ret_poison = 1'b0;
    rd_ret_data = '0;
    wr_ready = 1'b0;
    cmt_ack = 1'b0;
    cmt_page_q = '0;
    cmt_frame_q = '0;
    rd_addr_q = '0;
    rd_tag_q = '0;
    wr_addr_q = '0;
    wr_data_q = '0;
  end

  function automatic void fail(string text);
    errors++;
    if (message_count < 40)
      $display("BENCH ERROR cycle %0d memory: %s", cycle, text);
    message_count++;
  endfunction

  // far line contents, the reference model's layout: 64-bit word k is
  // {version[14:0], k[2:0], line[5:0], page[39:0]}
  function automatic logic [511:0] line_data(logic [39:0] page, logic [5:0] line, int unsigned version);
    logic [511:0] value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = {version[14:0], 3'(word), line, page};
    return value;
  endfunction

  function automatic logic [45:0] key(logic [39:0] page, logic [5:0] line);
    return {page, line};
  endfunction

  function automatic int unsigned far_version_of(logic [39:0] page, logic [5:0] line);
    return far_version.exists(key(page, line)) ? far_version[key(page, line)] : 0;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit tag_outstanding(logic [6:0] tag);
    foreach (outstanding[i])
      if (outstanding[i].tag == tag)
        return 1;
    return 0;
  endfunction

  // a migration has lines of its first pass still to request
  function automatic int pages_with_lines_left();
    int count = 0;
    foreach (page_requested[page])
      if (page_generation[page] == generation && !page_poisoned[page] && page_requested[page] != '1)
        count++;
    return count;
  endfunction

  // near frame against far memory as ordered before the commit
  function automatic int check_frame(logic [39:0] page, logic [39:0] frame);
    int wrong = 0;
    for (int line = 0; line < 64; line++) begin
      logic [45:0] near_key = key(frame, 6'(line));
      logic [511:0] expected = line_data(page, 6'(line), far_version_of(page, 6'(line)));
      if (!near_line.exists(near_key)) begin
        if (wrong < 4)
          fail($sformatf("commit of page %h to frame %h: line %0d never written near", page, frame, line));
        wrong++;
      end else if (near_line[near_key] !== expected) begin
        if (wrong < 4)
          fail($sformatf("commit of page %h to frame %h: line %0d holds version %0d of page %h line %0d, far holds version %0d",
                         page, frame, line, near_line[near_key][63:49], near_line[near_key][39:0],
                         near_line[near_key][45:40], far_version_of(page, 6'(line))));
        wrong++;
      end
    end
    return wrong;
  endfunction

  // queries of the test
  function automatic void poison(logic [39:0] page, logic [5:0] line);
    poison_line[key(page, line)] = 1;
  endfunction

  function automatic longint accept_of(logic [39:0] page, logic [5:0] line);
    return line_accept.exists(key(page, line)) ? line_accept[key(page, line)] : -1;
  endfunction

  function automatic longint last_return_of(logic [39:0] page);
    return page_last_return.exists(page) ? page_last_return[page] : -1;
  endfunction

  function automatic int outstanding_count();
    return outstanding.size();
  endfunction

  function automatic int stale_outstanding();
    int count = 0;
    foreach (outstanding[i])
      if (outstanding[i].generation != generation)
        count++;
    return count;
  endfunction

  // a return whose tag the engine never issued
  function automatic void inject_bogus_return(logic [6:0] tag);
    read_t entry;
    entry.tag = tag;
    entry.page = '0;
    entry.line = 6'd0;
    entry.data = line_data(entry.page, 6'd0, 0);
    entry.poison = 0;
    entry.bogus = 1;
    entry.due = cycle;
    entry.generation = generation;
    outstanding.push_front(entry);
  endfunction

  function automatic longint first_read_of(logic [39:0] page);
    return page_first_read.exists(page) ? page_first_read[page] : -1;
  endfunction

  function automatic longint last_read_of(logic [39:0] page);
    return page_last_read.exists(page) ? page_last_read[page] : -1;
  endfunction

  function automatic int writes_of(logic [39:0] frame);
    return frame_writes.exists(frame) ? frame_writes[frame] : 0;
  endfunction

  function automatic longint last_write_of(logic [39:0] frame);
    return frame_last_write.exists(frame) ? frame_last_write[frame] : -1;
  endfunction

  function automatic longint first_write_of(logic [39:0] frame);
    return frame_first_write.exists(frame) ? frame_first_write[frame] : -1;
  endfunction

  function automatic longint first_read_now(logic [39:0] page);
    if (!page_first_read.exists(page) || page_generation[page] != generation)
      return -1;
    return page_first_read[page];
  endfunction

  function automatic logic [39:0] frame_of(logic [39:0] page);
    return page_frame.exists(page) ? page_frame[page] : '1;
  endfunction

  function automatic longint write64_of(logic [39:0] frame);
    return frame_write64.exists(frame) ? frame_write64[frame] : -1;
  endfunction

  function automatic longint commit_cycle_of(logic [39:0] page);
    return page_commit_cycle.exists(page) ? page_commit_cycle[page] : -1;
  endfunction

  function automatic int page_writes_of(logic [39:0] page);
    return page_writes.exists(page) ? page_writes[page] : 0;
  endfunction

  function automatic int accepts_of(logic [39:0] page);
    return page_accepts.exists(page) ? page_accepts[page] : 0;
  endfunction

  function automatic bit committed(logic [39:0] page);
    foreach (commit_pages[i])
      if (commit_pages[i] == page)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    logic [511:0] decoded;
    logic [39:0]  page;
    logic [39:0]  frame;
    logic [5:0]   line;
    int           lines_left;

    // reset of the engine: everything in flight before it is stale
    if (!rst_n && !reset_seen) begin
      generation++;
      delivered.delete();
      delivered_cycle.delete();
      generation_start = cycle;
      generation_first_read = -1;
    end
    reset_seen = !rst_n;

    // remap commit, first presentation and the data it orders
    if (cmt_req && !cmt_req_q) begin
      if (cmt_ack)
        fail("commit request raised while the acknowledge is still high");
      commits++;
      commit_pages.push_back(cmt_far_page);
      page_commit_cycle[cmt_far_page] = cycle;
      if (frame_committed.exists(cmt_near_frame))
        fail($sformatf("frame %h committed twice", cmt_near_frame));
      if (page_poisoned.exists(cmt_far_page) && page_poisoned[cmt_far_page] &&
          page_generation[cmt_far_page] == generation)
        fail($sformatf("page %h commits after a poisoned return", cmt_far_page));
      void'(check_frame(cmt_far_page, cmt_near_frame));
      frame_committed[cmt_near_frame] = 1;
      remap_frame[cmt_far_page] = cmt_near_frame;
      remap_cycle[cmt_far_page] = cycle;
      ack_wait = random_between(ack_min, ack_max);
    end
    if (cmt_req && cmt_req_q && (cmt_far_page !== cmt_page_q || cmt_near_frame !== cmt_frame_q))
      fail("commit request changed while waiting for the acknowledge");
    if (!cmt_req && cmt_req_q && !cmt_ack && rst_n)
      fail("commit request withdrawn before the acknowledge");

    // write records reach far memory five cycles after the pins
    while (pending_writes.size() > 0 && pending_writes[0].cycle <= cycle - READ_ORDER_DELAY) begin
      automatic record_t record = pending_writes.pop_front();
      automatic logic [45:0] line_key = key(record.page, record.line);
      automatic int unsigned version = line_version.exists(line_key) ? line_version[line_key] + 1 : 1;
      line_version[line_key] = version;
      if (remap_frame.exists(record.page) && remap_cycle[record.page] <= record.cycle + READ_ORDER_DELAY) begin
        near_line[key(remap_frame[record.page], record.line)] = line_data(record.page, record.line, version);
        redirected_writes++;
      end else begin
        far_version[line_key] = version;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      automatic logic [47:0] record = rec_data[48*lane +: 48];
      if (record[47] && record[46]) begin
        record_t entry;
        entry.cycle = cycle;
        entry.page = record[39:0];
        entry.line = record[45:40];
        pending_writes.push_back(entry);
      end
    end

    // far read request: presented, then accepted
    lines_left = pages_with_lines_left();
    if (rd_req_valid && rst_n) begin
      page = rd_req_addr[51:12];
      line = rd_req_addr[11:6];
      if (generation_first_read < 0)
        generation_first_read = cycle;
      if (rd_req_addr[5:0] != 6'd0)
        fail($sformatf("far read address %h is not line aligned", rd_req_addr));
      if (!page_requested.exists(page) || page_generation[page] != generation) begin
        page_requested[page] = '0;
        page_first_read[page] = cycle;
        page_generation[page] = generation;
        page_poisoned[page] = 0;
        page_order.push_back(page);
      end
      page_requested[page][line] = 1'b1;
      page_last_read[page] = cycle;
    end
    if (check_read_stream && lines_left > 0) begin
      read_stream_cycles++;
      if (!rd_req_valid)
        fail($sformatf("no far read request although %0d migrations have lines left", lines_left));
    end
    if (rd_req_valid && rd_req_ready && rst_n) begin
      read_t entry;
      reads_accepted++;
      page_accepts[rd_req_addr[51:12]] = accepts_of(rd_req_addr[51:12]) + 1;
      if (tag_outstanding(rd_req_tag))
        fail($sformatf("far read tag %0d reused while outstanding", rd_req_tag));
      foreach (outstanding[i])
        if (outstanding[i].generation == generation && !outstanding[i].bogus &&
            outstanding[i].page == rd_req_addr[51:12] && outstanding[i].line == rd_req_addr[11:6])
          fail($sformatf("second far read of page %h line %0d while the first is outstanding",
                         rd_req_addr[51:12], rd_req_addr[11:6]));
      if (!line_accept.exists(key(rd_req_addr[51:12], rd_req_addr[11:6])))
        line_accept[key(rd_req_addr[51:12], rd_req_addr[11:6])] = cycle;
      entry.tag = rd_req_tag;
      entry.page = rd_req_addr[51:12];
      entry.line = rd_req_addr[11:6];
      entry.data = line_data(entry.page, entry.line, far_version_of(entry.page, entry.line));
      entry.poison = poison_line.exists(key(entry.page, entry.line));
      if (entry.poison)
        poison_line.delete(key(entry.page, entry.line));
      entry.bogus = 0;
      entry.due = cycle + random_between(latency_min, latency_max);
      if (slow_line.exists(key(entry.page, entry.line))) begin
        entry.due += slow_line[key(entry.page, entry.line)];
        slow_line.delete(key(entry.page, entry.line));
      end
      entry.generation = generation;
      outstanding.push_back(entry);
    end

    // near write
    if (wr_valid && wr_ready && rst_n) begin
      logic [45:0] data_key;
      logic [39:0] data_page;
      logic [5:0]  data_line;
      frame = wr_addr[51:12];
      line = wr_addr[11:6];
      near_writes++;
      data_page = wr_data[39:0];
      data_line = wr_data[45:40];
      data_key = key(data_page, data_line);
      decoded = line_data(data_page, data_line, int'(wr_data[63:49]));
      if (wr_addr[5:0] != 6'd0)
        fail($sformatf("near write address %h is not line aligned", wr_addr));
      if (decoded !== wr_data)
        fail($sformatf("near write to frame %h line %0d carries data that no far line holds", frame, line));
      else if (data_line != line)
        fail($sformatf("near write to frame %h line %0d carries line %0d of page %h", frame, line, data_line, data_page));
      else if (!delivered.exists(data_key) || delivered[data_key] !== wr_data)
        fail($sformatf("near write to frame %h line %0d carries page %h data that was not returned since the last reset",
                       frame, line, data_page));
      else if (page_poison_cycle.exists(data_page) && page_generation[data_page] == generation &&
               delivered_cycle[data_key] > page_poison_cycle[data_page] + abort_drop_delay)
        fail($sformatf("aborted page %h still writes line %0d returned %0d cycles after its poisoned return",
                       data_page, line, delivered_cycle[data_key] - page_poison_cycle[data_page]));
      else if (check_write_delay && cycle - delivered_cycle[data_key] > write_delay_max)
        fail($sformatf("near write of page %h line %0d %0d cycles after its return", data_page, line,
                       cycle - delivered_cycle[data_key]));
      if (frame_committed.exists(frame))
        fail($sformatf("near write to frame %h after its commit", frame));
      if (frame_retired.exists({frame, data_page}))
        fail($sformatf("near write of page %h into frame %h after the frame was given to page %h",
                       data_page, frame, frame_owner[frame]));
      if (frame_owner.exists(frame) && frame_owner[frame] != data_page)
        frame_retired[{frame, frame_owner[frame]}] = 1;
      frame_owner[frame] = data_page;
      near_line[key(frame, line)] = wr_data;
      if (!frame_first_write.exists(frame))
        frame_first_write[frame] = cycle;
      frame_last_write[frame] = cycle;
      frame_writes[frame] = writes_of(frame) + 1;
      if (frame_writes[frame] == 64)
        frame_write64[frame] = cycle;
      page_frame[data_page] = frame;
      page_writes[data_page] = page_writes.exists(data_page) ? page_writes[data_page] + 1 : 1;
    end

    // valid and ready: an offered transfer is held until taken
    if (rd_pending_q && rst_n && (!rd_req_valid || rd_req_addr !== rd_addr_q || rd_req_tag !== rd_tag_q))
      fail("far read request changed or withdrawn before it was accepted");
    if (wr_pending_q && rst_n && (!wr_valid || wr_addr !== wr_addr_q || wr_data !== wr_data_q))
      fail("near write changed or withdrawn before it was accepted");
    rd_pending_q = rst_n && rd_req_valid && !rd_req_ready;
    rd_addr_q = rd_req_addr;
    rd_tag_q = rd_req_tag;
    wr_pending_q = rst_n && wr_valid && !wr_ready;
    wr_addr_q = wr_addr;
    wr_data_q = wr_data;

    // return credits: the link's counter is cleared by the engine's reset
    if (rd_ret_credit && rst_n) begin
      credits++;
      if (credits > CREDITS)
        fail($sformatf("link holds %0d return credits", credits));
    end
    if (!rst_n)
      credits = 0;

    // next return
    begin
      automatic int pick = -1;
      foreach (outstanding[i])
        if (outstanding[i].due <= cycle + 1 && (pick < 0 || !return_in_order && $urandom_range(1) == 1))
          pick = i;
      if (pick >= 0 && credits > 0 && rst_n) begin
        automatic read_t entry = outstanding[pick];
        outstanding.delete(pick);
        page_last_return[entry.page] = cycle + 1;
        credits--;
        rd_ret_valid <= 1'b1;
        rd_ret_tag <= entry.tag;
        rd_ret_poison <= entry.poison;
        rd_ret_data <= entry.data;
        if (entry.bogus)
          returns_bogus++;
        else if (entry.generation != generation)
          returns_stale++;
        else if (entry.poison) begin
          page_poisoned[entry.page] = 1;
          if (!page_poison_cycle.exists(entry.page) || page_poison_cycle[entry.page] < generation_start)
            page_poison_cycle[entry.page] = cycle + 1;
        end else begin
          delivered[key(entry.page, entry.line)] = entry.data;
          delivered_cycle[key(entry.page, entry.line)] = cycle + 1;
        end
      end else begin
        if (pick >= 0 && rst_n) begin
          credit_stall_cycles++;
          if (check_credit_stall)
            fail("a return waits for a credit");
        end
        rd_ret_valid <= 1'b0;
        rd_ret_tag <= 7'($urandom);
        rd_ret_poison <= 1'($urandom);
        rd_ret_data <= {16{$urandom}};
      end
    end

    // controller acknowledge, four-phase
    if (cmt_req && !cmt_ack) begin
      if (ack_wait <= 0)
        cmt_ack <= 1'b1;
      else
        ack_wait--;
    end else if (!cmt_req && cmt_ack) begin
      if (ack_release >= ack_hold) begin
        cmt_ack <= 1'b0;
        ack_release = 0;
      end else
        ack_release++;
    end
    cmt_req_q = cmt_req;
    cmt_page_q = cmt_far_page;
    cmt_frame_q = cmt_near_frame;

    rd_req_ready <= ($urandom_range(99) < rd_ready_percent) && !(cycle + 1 >= ready_low_from && cycle + 1 <= ready_low_to);
    wr_ready <= ($urandom_range(99) < wr_ready_percent);
  end

endmodule
