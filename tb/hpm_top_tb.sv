`timescale 1ns/1ps

module hpm_top_tb;

  // register numbers
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h001;
  localparam logic [15:0] EPOCH_LEN = 16'h002;
  localparam logic [15:0] THRESHOLD = 16'h003;
  localparam logic [15:0] TIME_SHIFT = 16'h004;
  localparam logic [15:0] PASS_LIMIT = 16'h005;
  localparam logic [15:0] DRAIN_CYCLES = 16'h006;
  localparam logic [15:0] SEED_BASE = 16'h008;
  localparam logic [15:0] FREE_LO = 16'h012;
  localparam logic [15:0] FREE_PUSH = 16'h013;
  localparam logic [15:0] FREE_COUNT = 16'h014;
  localparam logic [15:0] SLICE_BASE = 16'h020;
  localparam logic [15:0] RPT_ACCEPTED = 16'h040;
  localparam logic [15:0] RPT_ACTIVE = 16'h041;
  localparam logic [15:0] RPT_RECENT = 16'h042;
  localparam logic [15:0] RPT_BLOOM = 16'h043;
  localparam logic [15:0] HEAP_FULL = 16'h044;
  localparam logic [15:0] LAUNCHES = 16'h045;
  localparam logic [15:0] FREE_REFUSED = 16'h046;
  localparam logic [15:0] EPOCHS = 16'h047;
  localparam logic [15:0] COPY_BASE = 16'h050;

  localparam int COUNTED = 0;
  localparam int DROP_CONFLICT = 1;
  localparam int DROP_BLOCKED = 2;
  localparam int FILTER_FULL = 3;
  localparam int QUEUE_FULL = 4;

  // cycles counted from the first cycle with rst_n high after a reset: the first of the 8 credit
  // pulses, and the first cycle a far read may be presented, less DRAIN_CYCLES
  localparam int CREDIT_FIRST = 5;
  localparam int RESET_TO_DRAIN = 6;

  // a return at the pins in cycle r has its near write presented in r+4
  localparam int RETURN_TO_WRITE = 4;

  // a record at the pins in cycle ack + EPOCH_BOUNDARY + EPOCH_LEN or later counts after the first
  // halving that a write of EPOCH_LEN acknowledged in cycle ack leads to
  localparam int EPOCH_BOUNDARY = -7;

  // with the heap holding pages, frames queued and every slot idle, the first far read after a write of
  // CTRL.launch_en acknowledged in cycle ack is presented in ack + LAUNCH_FIRST_READ
  localparam int LAUNCH_FIRST_READ = -1;

  localparam int COMMITS = 0;
  localparam int PASS_ABORTS = 1;
  localparam int POISON_ABORTS = 2;
  localparam int DROPPED_RETURNS = 3;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;
  logic [95:0]  n_rec0_data;
  logic [95:0]  n_rec1_data;
  logic [95:0]  n_rec2_data;
  logic [95:0]  n_rec3_data;
  logic         n_rd_req_valid;
  logic         n_rd_req_ready;
  logic [51:0]  n_rd_req_addr;
  logic [6:0]   n_rd_req_tag;
  logic         n_rd_ret_valid;
  logic [6:0]   n_rd_ret_tag;
  logic         n_rd_ret_poison;
  logic [511:0] n_rd_ret_data;
  logic         n_rd_ret_credit;
  logic         s_wr_valid;
  logic         s_wr_ready;
  logic [51:0]  s_wr_addr;
  logic [511:0] s_wr_data;
  logic         s_cmt_req;
  logic         s_cmt_ack;
  logic [39:0]  s_cmt_far_page;
  logic [39:0]  s_cmt_near_frame;
  logic         w_reg_req;
  logic         w_reg_write;
  logic [15:0]  w_reg_addr;
  logic [31:0]  w_reg_wdata;
  logic         w_reg_ack;
  logic [31:0]  w_reg_rdata;

  hpm_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .n_rec0_data      (n_rec0_data),
    .n_rec1_data      (n_rec1_data),
    .n_rec2_data      (n_rec2_data),
    .n_rec3_data      (n_rec3_data),
    .n_rd_req_valid   (n_rd_req_valid),
    .n_rd_req_ready   (n_rd_req_ready),
    .n_rd_req_addr    (n_rd_req_addr),
    .n_rd_req_tag     (n_rd_req_tag),
    .n_rd_ret_valid   (n_rd_ret_valid),
    .n_rd_ret_tag     (n_rd_ret_tag),
    .n_rd_ret_poison  (n_rd_ret_poison),
    .n_rd_ret_data    (n_rd_ret_data),
    .n_rd_ret_credit  (n_rd_ret_credit),
    .s_wr_valid       (s_wr_valid),
    .s_wr_ready       (s_wr_ready),
    .s_wr_addr        (s_wr_addr),
    .s_wr_data        (s_wr_data),
    .s_cmt_req        (s_cmt_req),
    .s_cmt_ack        (s_cmt_ack),
    .s_cmt_far_page   (s_cmt_far_page),
    .s_cmt_near_frame (s_cmt_near_frame),
    .w_reg_req        (w_reg_req),
    .w_reg_write      (w_reg_write),
    .w_reg_addr       (w_reg_addr),
    .w_reg_wdata      (w_reg_wdata),
    .w_reg_ack        (w_reg_ack),
    .w_reg_rdata      (w_reg_rdata)
  );

  hpm_tb_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .rec_data       ({n_rec3_data, n_rec2_data, n_rec1_data, n_rec0_data}),
    .rd_req_valid   (n_rd_req_valid),
    .rd_req_ready   (n_rd_req_ready),
    .rd_req_addr    (n_rd_req_addr),
    .rd_req_tag     (n_rd_req_tag),
    .rd_ret_valid   (n_rd_ret_valid),
    .rd_ret_tag     (n_rd_ret_tag),
    .rd_ret_poison  (n_rd_ret_poison),
    .rd_ret_data    (n_rd_ret_data),
    .rd_ret_credit  (n_rd_ret_credit),
    .wr_valid       (s_wr_valid),
    .wr_ready       (s_wr_ready),
    .wr_addr        (s_wr_addr),
    .wr_data        (s_wr_data),
    .cmt_req        (s_cmt_req),
    .cmt_ack        (s_cmt_ack),
    .cmt_far_page   (s_cmt_far_page),
    .cmt_near_frame (s_cmt_near_frame)
  );

  // run state
  string  test_name = "";
  real    period_ns = 0.833;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int     errors = 0;
  int     message_count = 0;
  int     checks = 0;

  // reset timing seen at the pin
  bit     rst_n_q = 1'b0;
  longint reset_end = 0;

  // records
  typedef struct {
    longint      cycle;
    int          link;
    int          lane;
    logic [47:0] record;
  } inject_t;

  inject_t inject_queue [$];
  bit      count_records = 1'b0;
  int      noise_percent = 0;
  longint  credit_cycles [$];
  longint  records_presented [4];
  longint  write_records_presented = 0;
  bit      flood_on = 1'b0;
  logic [39:0] flood_page = '0;

  // workload traffic, drawn as tests/cases/gen_cases.py draws it
  bit          traffic_on = 1'b0;
  int unsigned traffic_state = 32'h1;
  int          traffic_hot_permille = 0;
  int          traffic_hot_write_permille = 0;
  int          traffic_cold_write_permille = 0;
  logic [39:0] hot_pages [512];
  logic [39:0] cold_pages [4096];
  longint      traffic_cycles = 0;

  // expected values read from tests/cases
  logic [79:0] expect_table [4096];
  int          expect_count = 0;

  // register port
  bit          reg_back_to_back = 1'b0;
  longint      reg_requests = 0;
  longint      reg_acks = 0;
  bit          reg_open = 1'b0;
  longint      reg_ack_cycle = 0;

  // free frames pushed by the bench, in order
  logic [39:0] next_frame = 40'h00_0010_0000;

  function automatic void fail(string text);
    errors++;
    if (message_count < 60)
      $display("BENCH ERROR cycle %0d %s: %s", cycle, test_name, text);
    message_count++;
  endfunction

  function automatic void check_equal(string what, longint actual, longint expected);
    checks++;
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  function automatic void check_true(string what, bit condition);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // clock, period from the command line
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  // outputs during a reset and in the first cycle after it
  always @(posedge clk) begin
    if (!rst_n || !rst_n_q) begin
      if (n_rd_req_valid)
        fail("n_rd_req_valid high in or just after reset");
      if (n_rd_ret_credit)
        fail("n_rd_ret_credit high in or just after reset");
      if (s_wr_valid)
        fail("s_wr_valid high in or just after reset");
      if (s_cmt_req)
        fail("s_cmt_req high in or just after reset");
      if (w_reg_ack)
        fail("w_reg_ack high in or just after reset");
    end
    if (rst_n && !rst_n_q)
      reset_end = cycle;
    rst_n_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n)
      credit_cycles.delete();
    else if (n_rd_ret_credit && credit_cycles.size() < 64)
      credit_cycles.push_back(cycle);
  end

  // register port: one acknowledge per request, only while requested
  always @(posedge clk) begin
    if (w_reg_ack && !w_reg_req)
      fail("w_reg_ack without a request");
    if (w_reg_ack && w_reg_req)
      reg_acks++;
  end

  // the remap fields change only in the cycle that s_cmt_req rises, from the first request after a reset on
  logic [79:0] remap_q;
  bit          cmt_req_q = 1'b0;
  bit          remap_loaded = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      remap_loaded = 1'b0;
    end else begin
      if (remap_loaded && {s_cmt_far_page, s_cmt_near_frame} !== remap_q && !(s_cmt_req && !cmt_req_q))
        fail($sformatf("remap fields changed from %h to %h with s_cmt_req %0d, not as a request rose", remap_q,
                       {s_cmt_far_page, s_cmt_near_frame}, s_cmt_req));
      if (s_cmt_req)
        remap_loaded = 1'b1;
    end
    remap_q <= {s_cmt_far_page, s_cmt_near_frame};
    cmt_req_q <= s_cmt_req;
  end

  // records to the pins
  function automatic logic [47:0] record_of(logic [39:0] page, int line, bit write);
    return {1'b1, write, 6'(line), page};
  endfunction

  function automatic void inject(longint at, int link, int lane, logic [39:0] page, int line, bit write);
    inject_t entry;
    int position;
    entry.cycle = at;
    entry.link = link;
    entry.lane = lane;
    entry.record = record_of(page, line, write);
    position = inject_queue.size();
    while (position > 0 && inject_queue[position - 1].cycle > at)
      position--;
    inject_queue.insert(position, entry);
  endfunction

  function automatic int unsigned traffic_next();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 17);
    traffic_state = traffic_state ^ (traffic_state << 5);
    return traffic_state;
  endfunction

  // one cycle of workload traffic, lane by lane; the generator repeats it
  function automatic logic [47:0] traffic_record(int link, int lane);
    int unsigned choice = traffic_next() % 1000;
    int unsigned index = traffic_next();
    int unsigned line = traffic_next() % 64;
    int unsigned write = traffic_next() % 1000;
    int table_slot = 2 * link + lane;
    if (choice < traffic_hot_permille)
      return record_of(hot_pages[64 * table_slot + int'(index % 64)], int'(line),
                       write < traffic_hot_write_permille);
    return record_of(cold_pages[512 * table_slot + int'(index % 512)], int'(line),
                     write < traffic_cold_write_permille);
  endfunction

  always @(posedge clk) begin
    logic [47:0] lanes [8];
    for (int lane = 0; lane < 8; lane++)
      lanes[lane] = '0;
    if (traffic_on) begin
      traffic_cycles++;
      for (int lane = 0; lane < 8; lane++)
        lanes[lane] = traffic_record(lane / 2, lane % 2);
    end
    while (inject_queue.size() > 0 && inject_queue[0].cycle <= cycle + 1) begin
      automatic inject_t entry = inject_queue.pop_front();
      if (entry.cycle < cycle + 1)
        fail($sformatf("record for cycle %0d injected too late", entry.cycle));
      if (lanes[2 * entry.link + entry.lane][47])
        fail("two records injected into one lane");
      lanes[2 * entry.link + entry.lane] = entry.record;
    end
    if (flood_on && !lanes[4][47])
      lanes[4] = record_of(flood_page, 0, 1'b1);
    for (int lane = 0; lane < 8; lane++)
      if (!lanes[lane][47] && noise_percent > 0 && $urandom_range(99) < noise_percent)
        lanes[lane] = record_of(40'h00_4000_0000 | 40'($urandom_range(20'hF_FFFF)), $urandom_range(63),
                                $urandom_range(9) == 0);
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane][47] && count_records) begin
        records_presented[lane / 2]++;
        if (lanes[lane][46])
          write_records_presented++;
      end
    n_rec0_data <= {lanes[1], lanes[0]};
    n_rec1_data <= {lanes[3], lanes[2]};
    n_rec2_data <= {lanes[5], lanes[4]};
    n_rec3_data <= {lanes[7], lanes[6]};
  end

  // the test drives and samples at the falling edge, away from the design's edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // register access: request held until the one-cycle acknowledge
  task automatic reg_access(input bit write, input logic [15:0] number, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    if (!reg_back_to_back || !reg_open)
      @(negedge clk);
    w_reg_req = 1'b1;
    w_reg_write = write;
    w_reg_addr = number;
    w_reg_wdata = wdata;
    reg_requests++;
    do begin
      @(negedge clk);
      waited++;
    end while (!w_reg_ack && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("no acknowledge for register 0x%03h", number));
    rdata = w_reg_rdata;
    reg_ack_cycle = cycle;
    @(negedge clk);
    if (!reg_back_to_back)
      reg_release();
    reg_open = 1'b1;
  endtask

  function automatic void reg_release();
    w_reg_req = 1'b0;
    w_reg_write = 1'($urandom);
    w_reg_addr = 16'($urandom);
    w_reg_wdata = $urandom;
  endfunction

  task automatic reg_write(logic [15:0] number, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, number, value, unused);
  endtask

  task automatic reg_read(input logic [15:0] number, output logic [31:0] value);
    reg_access(1'b0, number, 32'($urandom), value);
  endtask

  task automatic reg_expect(string name, logic [15:0] number, logic [31:0] expected,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(number, value);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h", name, number, value & mask,
                     expected & mask));
  endtask

  task automatic slice_counter(input int slice, input int counter, output logic [31:0] value);
    reg_read(SLICE_BASE + 16'(8 * slice + counter), value);
  endtask

  task automatic copy_counter(input int counter, output logic [31:0] value);
    reg_read(COPY_BASE + 16'(counter), value);
  endtask

  // reset at the pin, held for a number of cycles
  task automatic apply_reset(int hold_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reg_release();
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    reg_open = 1'b0;
  endtask

  task automatic push_frame(logic [39:0] frame);
    reg_write(FREE_LO, frame[31:0]);
    reg_write(FREE_PUSH, {24'd0, frame[39:32]});
  endtask

  task automatic push_frames(int count);
    repeat (count) begin
      push_frame(next_frame);
      next_frame = next_frame + 40'd1;
    end
  endtask

  task automatic read_status(output int heap, output int free, output int busy, output bit drain);
    logic [31:0] value;
    reg_read(STATUS, value);
    heap = int'(value[9:0]);
    free = int'(value[18:10]);
    busy = int'(value[26:19]);
    drain = value[27];
  endtask

  // waits until the heap is empty and no slot is busy
  task automatic wait_idle(int limit);
    int heap;
    int free;
    int busy;
    bit drain;
    int rounds = 0;
    do begin
      wait_cycles(32);
      read_status(heap, free, busy, drain);
      rounds++;
    end while ((heap != 0 || busy != 0 || u_memory.outstanding_count() != 0) && rounds * 34 < limit);
    if (heap != 0 || busy != 0)
      fail($sformatf("not idle after %0d cycles: heap %0d, busy slots %0d", limit, heap, busy));
  endtask

  // expected values: one {id[15:0], value[63:0]} per line
  task automatic load_expect(string path);
    int file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 4096; i++)
      expect_table[i] = '1;
    $readmemh(path, expect_table);
    expect_count = 0;
    while (expect_count < 4096 && expect_table[expect_count] !== '1)
      expect_count++;
  endtask

  function automatic longint expected(int id);
    for (int i = 0; i < expect_count; i++)
      if (int'(expect_table[i][79:64]) == id)
        return longint'(expect_table[i][63:0]);
    fail($sformatf("no expected value %0d", id));
    return -1;
  endfunction

  task automatic finish_run();
    int total = errors + u_memory.errors;
    $display("bench %s: %0d cycles, %0d checks, %0d reads, %0d near writes, %0d commits, %0d errors",
             test_name, cycle, checks, u_memory.reads_accepted, u_memory.near_writes, u_memory.commits, total);
    if (total == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // directed copies: with threshold 1 a page reports at its first record

  int report_link = 0;

  // directed pages: equal index fields keep the Bloom filter free of false positives
  function automatic logic [39:0] group(int number, int index);
    int key = 64 * number + index;
    return 40'((key << 11) | key);
  endfunction

  // row index of a page with every seed at 0, from the hash masks of the specification
  localparam logic [39:0] HASH_MASK [4][11] = '{
    '{40'h545aa0d9bd, 40'h38af440078, 40'ha6ed74a827, 40'hf588437bbe, 40'h08d6121d2c, 40'h5c43c45fc3,
      40'h4209b29253, 40'h947da87969, 40'hb875291cc9, 40'h28a8581447, 40'hb88f420900},
    '{40'h5cac23c31c, 40'hf990494dfa, 40'h549500a0c5, 40'he1428393e4, 40'h2b06866c2c, 40'hf6a3d79696,
      40'h5551acbc6d, 40'hec581851a2, 40'h9db2dbaaf1, 40'hd60e38b052, 40'hbb49c6a410},
    '{40'h48f5222765, 40'hf786cef40e, 40'h39d8cbfe1c, 40'h68570dbdf3, 40'h65c48e0c66, 40'hdaaa292a63,
      40'h2b702cefe4, 40'h2359e07aaf, 40'hdd30b6e727, 40'h4181576bfa, 40'had48fb126b},
    '{40'h126c5fb51a, 40'h77366e51e2, 40'h6ce29c7d30, 40'hc4ca38e3cb, 40'h7203838012, 40'h73d575291b,
      40'hd4cc962558, 40'haeb3c2415f, 40'h4e835cead3, 40'hb98637ca77, 40'h364626e504}};

  function automatic logic [10:0] row_index(int row, logic [39:0] page);
    logic [10:0] index;
    for (int position = 0; position < 11; position++)
      index[position] = ^(page & HASH_MASK[row][position]);
    return index;
  endfunction

  // candidate pages for searches by index, from a generator of their own
  int unsigned search_state = 32'h1F2E3D4C;

  function automatic logic [39:0] search_page();
    logic [39:0] page;
    for (int half = 0; half < 2; half++) begin
      search_state = search_state ^ (search_state << 13);
      search_state = search_state ^ (search_state >> 17);
      search_state = search_state ^ (search_state << 5);
      page = {page[19:0], 20'(search_state)};
    end
    return {4'hA, page[35:0]};
  endfunction

  // a page whose index bits [10:2] in row 0 are word_key: one bank and word of that row
  function automatic logic [39:0] page_in_word(logic [8:0] word_key);
    logic [39:0] page;
    logic [10:0] index;
    do begin
      page = search_page();
      index = row_index(0, page);
    end while (index[10:2] != word_key);
    return page;
  endfunction

  // a page whose index bits meet `count` equations over GF(2), its other bits from `base`; the index is linear in
  // the page
  function automatic logic [39:0] solve_page(logic [39:0] equation [20], logic value [20], int count,
                                             logic [39:0] base);
    int          pivot [20];
    logic [39:0] page;

    for (int k = 0; k < count; k++) begin
      pivot[k] = -1;
      for (int column = 0; column < 40; column++)
        if (pivot[k] < 0 && equation[k][column])
          pivot[k] = column;
      if (pivot[k] >= 0)
        for (int other = 0; other < count; other++)
          if (other != k && equation[other][pivot[k]]) begin
            equation[other] = equation[other] ^ equation[k];
            value[other] = value[other] ^ value[k];
          end
    end

    page = base;
    for (int k = 0; k < count; k++)
      if (pivot[k] >= 0)
        page[pivot[k]] = 1'b0;
    for (int k = 0; k < count; k++)
      if (pivot[k] >= 0)
        page[pivot[k]] = value[k] ^ (^(equation[k] & page));
    return page;
  endfunction

  // a page on counter key[1:0] of bank key[4:2] in every row
  function automatic logic [39:0] page_on_counter(logic [4:0] key, logic [39:0] base);
    logic [39:0] equation [20];
    logic        value [20];
    int          count = 0;

    for (int row = 0; row < 4; row++)
      for (int position = 0; position < 11; position++)
        if (position < 2 || position > 7) begin
          equation[count] = HASH_MASK[row][position];
          value[count] = (position < 2) ? key[position] : key[position - 6];
          count++;
        end
    return solve_page(equation, value, count, base);
  endfunction

  // a page in word `word` of bank `bank` in row `word_row`, and in bank `bank` of the other rows
  function automatic logic [39:0] page_in_bank_word(int word_row, logic [2:0] bank, logic [5:0] word,
                                                    logic [39:0] base);
    logic [39:0] equation [20];
    logic        value [20];
    int          count = 0;
    logic [8:0]  key = {bank, word};

    for (int row = 0; row < 4; row++)
      for (int position = (row == word_row) ? 2 : 8; position < 11; position++) begin
        equation[count] = HASH_MASK[row][position];
        value[count] = key[position - 2];
        count++;
      end
    return solve_page(equation, value, count, base);
  endfunction

  task automatic start_engine(int drain);
    apply_reset(8);
    if (drain != 4096)
      reg_write(DRAIN_CYCLES, 32'(drain));
  endtask

  function automatic void report_page(logic [39:0] page, longint at);
    inject(at, report_link, report_link % 2, page, 0, 1'b0);
    report_link = (report_link + 1) % 4;
  endfunction

  task automatic wait_first_read(input logic [39:0] page, input int limit, output longint first);
    int waited = 0;
    first = u_memory.first_read_now(page);
    while (first < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
      first = u_memory.first_read_now(page);
    end
    if (first < 0)
      fail($sformatf("page %h never read within %0d cycles", page, limit));
  endtask

  task automatic wait_commit(logic [39:0] page, int limit, longint since = -1);
    int waited = 0;
    while (u_memory.commit_cycle_of(page) <= since && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_memory.commit_cycle_of(page) <= since) begin
      fail($sformatf("page %h not committed within %0d cycles: %0d far reads, first %0d, last %0d, %0d near writes",
                     page, limit, u_memory.accepts_of(page), u_memory.first_read_now(page), u_memory.last_read_of(page),
                     u_memory.page_writes_of(page)));
      show_state();
    end
  endtask

  // what the engine shows through its registers, for a failure message
  task automatic show_state();
    logic [31:0] values [8];
    logic [31:0] status;
    reg_read(STATUS, status);
    for (int number = 0; number < 8; number++)
      reg_read(RPT_ACCEPTED + 16'(number), values[number]);
    $display("bench state: heap %0d, free frames %0d, busy slots %08b, drain %0d; reports %0d, active %0d, recent %0d, bloom %0d, heap full %0d, launches %0d; %0d reads outstanding, credits %0d",
             status[9:0], status[18:10], status[26:19], status[27], values[0], values[1], values[2], values[3],
             values[4], values[5], u_memory.outstanding_count(), u_memory.credits);
  endtask

  task automatic wait_writes(logic [39:0] page, int count, int limit);
    int waited = 0;
    while (u_memory.page_writes_of(page) < count &&
           waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("page %h: fewer than %0d near writes within %0d cycles", page, count, limit));
  endtask

  task automatic expect_copy_counter(string name, int counter, longint value);
    logic [31:0] actual;
    copy_counter(counter, actual);
    check_equal(name, actual, value);
  endtask

  task automatic expect_register(string name, logic [15:0] number, longint value);
    logic [31:0] actual;
    reg_read(number, actual);
    check_equal(name, actual, value);
  endtask

  task automatic expect_free_count(int count);
    int heap;
    int free;
    int busy;
    bit drain;
    expect_register("FREE_COUNT", FREE_COUNT, count);
    read_status(heap, free, busy, drain);
    check_equal("STATUS free-frame entries", free, count);
  endtask

  // the link's credits are all back and nothing is in flight
  task automatic expect_link_quiet();
    wait_cycles(16);
    check_equal("outstanding far reads", u_memory.outstanding_count(), 0);
    check_equal("link return credits", u_memory.credits, 8);
  endtask

  // a lone migration moves one line per cycle each way
  function automatic void expect_streaming(logic [39:0] page);
    logic [39:0] frame = u_memory.frame_of(page);
    $display("FIGURE far_read_lines_per_cycle %0.3f",
             real'(u_memory.accepts_of(page)) / real'(u_memory.last_read_of(page) - u_memory.first_read_now(page) + 1));
    $display("FIGURE near_write_lines_per_cycle %0.3f",
             real'(u_memory.page_writes_of(page)) / real'(u_memory.last_write_of(frame) - u_memory.first_write_of(frame) + 1));
    check_equal($sformatf("page %h far reads", page), u_memory.accepts_of(page), 64);
    check_equal($sformatf("page %h cycles from first to last far read", page),
                u_memory.last_read_of(page) - u_memory.first_read_now(page), 63);
    check_equal($sformatf("page %h near writes", page), u_memory.page_writes_of(page), 64);
    check_equal($sformatf("page %h cycles from first to last near write", page),
                u_memory.last_write_of(frame) - u_memory.first_write_of(frame), 63);
  endfunction

  // enough records of one page on one link to cross the threshold, both lanes
  function automatic void report_page_records(logic [39:0] page, longint at, int count);
    for (int i = 0; i < count; i++)
      inject(at + i / 2, report_link, i % 2, page, i % 64, 1'b0);
    report_link = (report_link + 1) % 4;
  endfunction

  // recorded stimulus: one {offset[31:0], link[3:0], lane[3:0], record[47:0]} per line
  logic [87:0] stream_table [16384];
  int          stream_count = 0;
  longint      stream_presented [4];

  task automatic load_stream(string path);
    int file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 16384; i++)
      stream_table[i] = '1;
    $readmemh(path, stream_table);
    stream_count = 0;
    while (stream_count < 16384 && stream_table[stream_count] !== '1)
      stream_count++;
  endtask

  function automatic void play(longint start, int first, int last);
    for (int link = 0; link < 4; link++)
      stream_presented[link] = 0;
    for (int i = first; i < last; i++) begin
      inject_t entry;
      entry.cycle = start + longint'(stream_table[i][87:56]);
      entry.link = int'(stream_table[i][55:52]);
      entry.lane = int'(stream_table[i][51:48]);
      entry.record = stream_table[i][47:0];
      stream_presented[entry.link]++;
      inject(entry.cycle, entry.link, entry.lane, entry.record[39:0], int'(entry.record[45:40]), entry.record[46]);
    end
  endfunction

  task automatic read_slice_counters(output longint values [4][5]);
    logic [31:0] value;
    for (int slice = 0; slice < 4; slice++)
      for (int counter = 0; counter < 5; counter++) begin
        slice_counter(slice, counter, value);
        values[slice][counter] = longint'(value);
      end
  endtask

  // records offered = counted + dropped, slice by slice
  function automatic void check_conservation(string what, longint start_counts [4][5], longint end_counts [4][5],
                                             longint offered [4]);
    for (int slice = 0; slice < 4; slice++) begin
      longint counted = end_counts[slice][COUNTED] - start_counts[slice][COUNTED];
      longint dropped = end_counts[slice][DROP_CONFLICT] - start_counts[slice][DROP_CONFLICT] +
                        end_counts[slice][DROP_BLOCKED] - start_counts[slice][DROP_BLOCKED];
      check_equal($sformatf("%s: slice %0d records counted plus dropped", what, slice), counted + dropped,
                  offered[slice]);
    end
  endfunction

  // 8 valid records in every cycle of the window, hot pages migrating meanwhile
  task automatic run_workload();
    longint window;
    longint counters [4][5];
    longint total = 0;
    logic [31:0] value;
    logic [31:0] launches;
    real figure;
    int pages;

    load_expect("tests/cases/workload_expect.hex");
    $readmemh("tests/cases/workload_hot.hex", hot_pages);
    $readmemh("tests/cases/workload_cold.hex", cold_pages);
    window = expected(1);
    traffic_state = 32'(expected(2));
    traffic_hot_permille = int'(expected(3));
    traffic_hot_write_permille = int'(expected(4));
    traffic_cold_write_permille = int'(expected(5));
    pages = int'(expected(21));

    start_engine(16);
    reg_write(PASS_LIMIT, 7);
    push_frames(96);
    u_memory.latency_min = 24;
    u_memory.latency_max = 24;
    u_memory.check_read_stream = 1;
    u_memory.check_write_delay = 1;
    u_memory.write_delay_max = RETURN_TO_WRITE;
    u_memory.check_credit_stall = 1;
    wait_cycles(8);

    @(negedge clk);
    count_records = 1'b1;
    traffic_on = 1'b1;
    repeat (window) @(negedge clk);
    traffic_on = 1'b0;
    wait_cycles(2);
    count_records = 1'b0;
    check_equal("cycles of traffic", traffic_cycles, window);
    wait_idle(40000);
    wait_cycles(64);

    read_slice_counters(counters);
    for (int slice = 0; slice < 4; slice++) begin
      total += counters[slice][COUNTED];
      check_equal($sformatf("slice %0d records counted", slice), counters[slice][COUNTED], records_presented[slice]);
      check_equal($sformatf("slice %0d records dropped on a full conflict queue", slice),
                  counters[slice][DROP_CONFLICT], 0);
      check_equal($sformatf("slice %0d records dropped on a blocked bank", slice), counters[slice][DROP_BLOCKED], 0);
      check_equal($sformatf("slice %0d reports lost to a full filter", slice), counters[slice][FILTER_FULL],
                  expected(30 + slice));
    end
    figure = real'(total) / real'(window);
    $display("FIGURE records_per_cycle %0.3f", figure);
    check_true($sformatf("records per cycle %0.3f below 8", figure), figure >= 8.0);

    // reports and migrations against the reference model
    expect_register("RPT_ACCEPTED", RPT_ACCEPTED, expected(20));
    expect_register("HEAP_FULL", HEAP_FULL, 0);
    expect_register("EPOCHS", EPOCHS, 0);
    expect_register("LAUNCHES", LAUNCHES, pages);
    begin
      logic [31:0] active;
      logic [31:0] recent;
      logic [31:0] bloom;
      reg_read(RPT_ACTIVE, active);
      reg_read(RPT_RECENT, recent);
      reg_read(RPT_BLOOM, bloom);
      check_equal("reports discarded plus inserted", active + recent + bloom + pages, expected(20));
    end
    for (int index = 0; index < pages; index++)
      check_true($sformatf("reported page %h was not migrated", expected(256 + index)),
                 u_memory.first_read_now(40'(expected(256 + index))) >= 0);
    check_equal("pages migrated", u_memory.page_order.size(), pages);
    expect_copy_counter("commits", COMMITS, u_memory.commits);
    expect_copy_counter("poison aborts", POISON_ABORTS, 0);
    copy_counter(PASS_ABORTS, value);
    check_equal("commits and aborts", u_memory.commits + value, pages);
    expect_free_count(96 - pages + int'(value));
    check_equal("write records", write_records_presented, expected(22));
    $display("bench: %0d commits, %0d pass-limit aborts, %0d redirected writes, %0d read-stream cycles checked",
             u_memory.commits, value, u_memory.redirected_writes, u_memory.read_stream_cycles);
    expect_link_quiet();
  endtask

  // bank conflicts, merges and the conflict queue
  task automatic run_conflicts();
    longint start_counts [4][5];
    longint end_counts [4][5];
    longint offered [4];
    int phases;
    int probes;
    bit probed = 1'b0;
    logic [31:0] reports_start;
    logic [31:0] reports_end;

    load_expect("tests/cases/conflicts_expect.hex");
    load_stream("tests/cases/conflicts_stream.hex");
    phases = int'(expected(1));
    probes = int'(expected(2));
    start_engine(16);
    reg_write(CTRL, 32'h1);
    for (int row = 0; row < 4; row++) begin
      logic [39:0] seed = 40'(expected(32 + row));
      reg_write(SEED_BASE + 16'(2 * row), seed[31:0]);
      reg_write(SEED_BASE + 16'(2 * row + 1), {24'd0, seed[39:32]});
    end

    for (int phase = 0; phase < phases; phase++) begin
      int first = int'(expected(16 + phase));
      int last = int'(expected(48 + phase));
      int length = int'(expected(80 + phase));
      int kind = int'(expected(112 + phase));
      if (kind != 0 && !probed) begin
        // exact counters first, while nothing has dropped
        probed = 1'b1;
        for (int probe = 0; probe < probes; probe++) begin
          logic [31:0] accepted;
          logic [31:0] later;
          int link = int'(expected(512 + 4 * probe));
          logic [39:0] page = 40'(expected(513 + 4 * probe));
          reg_write(THRESHOLD, 32'(expected(514 + 4 * probe)));
          reg_read(RPT_ACCEPTED, accepted);
          inject(cycle + 4, link, probe % 2, page, probe % 64, 1'b0);
          wait_cycles(60);
          reg_read(RPT_ACCEPTED, later);
          check_equal($sformatf("probe %0d: report of page %h at threshold %0d", probe, page,
                                expected(514 + 4 * probe)), later - accepted, expected(515 + 4 * probe));
        end
        reg_write(THRESHOLD, 256);
      end
      if (expected(144 + phase) != 256)
        reg_write(THRESHOLD, 32'(expected(144 + phase)));
      read_slice_counters(start_counts);
      reg_read(RPT_ACCEPTED, reports_start);
      play(cycle + 4, first, last);
      for (int link = 0; link < 4; link++)
        offered[link] = stream_presented[link];
      wait_cycles(length + 80);
      read_slice_counters(end_counts);
      reg_read(RPT_ACCEPTED, reports_end);
      if (expected(144 + phase) != 256)
        reg_write(THRESHOLD, 256);
      check_conservation($sformatf("phase %0d", phase), start_counts, end_counts, offered);
      check_equal($sformatf("phase %0d: reports taken from the slices", phase), reports_end - reports_start,
                  expected(1408 + phase));
      // counted and dropped records as the issue rules give them, slice by slice
      for (int slice = 0; slice < 4; slice++) begin
        longint dropped = end_counts[slice][DROP_CONFLICT] - start_counts[slice][DROP_CONFLICT];
        check_equal($sformatf("phase %0d: slice %0d records counted", phase, slice),
                    end_counts[slice][COUNTED] - start_counts[slice][COUNTED], expected(1024 + 4 * phase + slice));
        check_equal($sformatf("phase %0d: slice %0d records dropped on a full conflict queue", phase, slice),
                    dropped, expected(1088 + 4 * phase + slice));
        check_equal($sformatf("phase %0d: slice %0d records dropped on a blocked bank", phase, slice),
                    end_counts[slice][DROP_BLOCKED] - start_counts[slice][DROP_BLOCKED],
                    expected(1152 + 4 * phase + slice));
        check_equal($sformatf("phase %0d: slice %0d reports lost to a full filter", phase, slice),
                    end_counts[slice][FILTER_FULL] - start_counts[slice][FILTER_FULL],
                    expected(1216 + 4 * phase + slice));
        check_equal($sformatf("phase %0d: slice %0d report attempts on a full report queue", phase, slice),
                    end_counts[slice][QUEUE_FULL] - start_counts[slice][QUEUE_FULL],
                    expected(1280 + 4 * phase + slice));
        if (kind != 0)
          $display("bench: conflict phase %0d, slice %0d dropped %0d of %0d records", phase, slice, dropped,
                   offered[slice]);
      end
    end
    expect_register("HEAP_FULL", HEAP_FULL, 0);

    run_bank_pairs();
  endtask

  // a page in both lanes of one cycle adds 2 in one command, so with every counter at 0 after a reset threshold 4
  // reports it at its second pair and not at its first; each slice gets one page on each counter of each bank, in
  // every row
  task automatic run_bank_pairs();
    logic [31:0] accepted_start;
    logic [31:0] accepted_end;
    longint counts [4][5];

    start_engine(16);
    reg_write(CTRL, 32'h1);
    reg_write(THRESHOLD, 4);
    wait_cycles(100);
    reg_read(RPT_ACCEPTED, accepted_start);
    for (int link = 0; link < 4; link++)
      for (int key = 0; key < 32; key++) begin
        logic [39:0] page;
        page = page_on_counter(5'(key), search_page());
        for (int row = 0; row < 4; row++) begin
          logic [10:0] index;
          index = row_index(row, page);
          check_equal($sformatf("bank and counter of page %h in row %0d", page, row), {index[10:8], index[1:0]},
                      key);
        end
        // one pair every 6 cycles over all slices, slower than the heap takes reports, so that no report finds a
        // report queue full
        for (int pair = 0; pair < 2; pair++) begin
          inject(cycle + 4 + 24 * key + 6 * link + 3 * pair, link, 0, page, 1, 1'b0);
          inject(cycle + 4 + 24 * key + 6 * link + 3 * pair, link, 1, page, 2, 1'b0);
        end
      end
    wait_cycles(24 * 32 + 100);
    reg_read(RPT_ACCEPTED, accepted_end);
    check_equal("pages in both lanes twice reported at threshold 4", accepted_end - accepted_start, 128);
    read_slice_counters(counts);
    for (int slice = 0; slice < 4; slice++) begin
      check_equal($sformatf("slice %0d records of the pairs counted", slice), counts[slice][COUNTED], 128);
      check_equal($sformatf("slice %0d reports lost to a full filter", slice), counts[slice][FILTER_FULL], 0);
      check_equal($sformatf("slice %0d reports that found the report queue full", slice), counts[slice][QUEUE_FULL],
                  0);
    end
  endtask

  // reset values, access rules, and writes against running traffic
  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] unmapped [10] = '{16'h007, 16'h011, 16'h015, 16'h01F, 16'h025, 16'h03F, 16'h048, 16'h054,
                                   16'h100, 16'hFFFF};
    longint start_counts [4][5];
    longint end_counts [4][5];
    longint offered [4];

    apply_reset(8);
    reg_expect("CTRL", CTRL, 32'h3);
    reg_expect("STATUS", STATUS, 32'h0800_0000);
    reg_expect("EPOCH_LEN", EPOCH_LEN, 65536);
    reg_expect("THRESHOLD", THRESHOLD, 256);
    reg_expect("TIME_SHIFT", TIME_SHIFT, 0);
    reg_expect("PASS_LIMIT", PASS_LIMIT, 4);
    reg_expect("DRAIN_CYCLES", DRAIN_CYCLES, 4096);
    for (int row = 0; row < 5; row++) begin
      reg_expect($sformatf("SEED_LO(%0d)", row), SEED_BASE + 16'(2 * row), 0);
      reg_expect($sformatf("SEED_HI(%0d)", row), SEED_BASE + 16'(2 * row + 1), 0);
    end
    reg_expect("FREE_LO", FREE_LO, 0);
    reg_expect("FREE_PUSH", FREE_PUSH, 0);
    reg_expect("FREE_COUNT", FREE_COUNT, 0);
    for (int slice = 0; slice < 4; slice++)
      for (int counter = 0; counter < 5; counter++)
        reg_expect($sformatf("SLICE_CNT(%0d,%0d)", slice, counter), SLICE_BASE + 16'(8 * slice + counter), 0);
    for (int number = 0; number < 8; number++)
      reg_expect($sformatf("register 0x%03h", RPT_ACCEPTED + 16'(number)), RPT_ACCEPTED + 16'(number), 0);
    for (int counter = 0; counter < 4; counter++)
      reg_expect($sformatf("COPY_CNT(%0d)", counter), COPY_BASE + 16'(counter), 0);
    foreach (unmapped[i])
      reg_expect($sformatf("unmapped 0x%04h", unmapped[i]), unmapped[i], 0);

    // widths and limits
    reg_write(CTRL, 32'hFFFF_FFFC);
    reg_expect("CTRL", CTRL, 32'h0);
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect("CTRL", CTRL, 32'h3);
    reg_write(CTRL, 32'h2);
    reg_expect("CTRL", CTRL, 32'h2);
    reg_write(CTRL, 32'h1);
    reg_expect("CTRL", CTRL, 32'h1);
    reg_write(EPOCH_LEN, 5000);
    reg_expect("EPOCH_LEN", EPOCH_LEN, 5000);
    reg_write(EPOCH_LEN, 1023);
    reg_expect("EPOCH_LEN below the minimum", EPOCH_LEN, 1024);
    reg_write(EPOCH_LEN, 0);
    reg_expect("EPOCH_LEN of zero", EPOCH_LEN, 1024);
    reg_write(EPOCH_LEN, 1025);
    reg_expect("EPOCH_LEN", EPOCH_LEN, 1025);
    reg_write(EPOCH_LEN, 32'h0001_2345);
    reg_expect("EPOCH_LEN", EPOCH_LEN, 32'h0001_2345);
    reg_write(THRESHOLD, 32'hFFFF_1234);
    reg_expect("THRESHOLD", THRESHOLD, 32'h1234);
    reg_write(THRESHOLD, 32'h0000_EDCB);
    reg_expect("THRESHOLD", THRESHOLD, 32'hEDCB);
    reg_write(TIME_SHIFT, 32'hFFFF_FFF5);
    reg_expect("TIME_SHIFT", TIME_SHIFT, 32'h5);
    reg_write(TIME_SHIFT, 32'h0000_000A);
    reg_expect("TIME_SHIFT", TIME_SHIFT, 32'hA);
    reg_write(PASS_LIMIT, 32'hFFFF_FFFE);
    reg_expect("PASS_LIMIT", PASS_LIMIT, 32'h6);
    reg_write(PASS_LIMIT, 32'h0000_0001);
    reg_expect("PASS_LIMIT", PASS_LIMIT, 32'h1);
    reg_write(DRAIN_CYCLES, 32'hABCD_5678);
    reg_expect("DRAIN_CYCLES", DRAIN_CYCLES, 32'h5678);
    reg_write(DRAIN_CYCLES, 32'h0000_A987);
    reg_expect("DRAIN_CYCLES", DRAIN_CYCLES, 32'hA987);
    for (int row = 0; row < 5; row++) begin
      logic [31:0] low = 32'h9E37_79B9 ^ (32'h0101_0101 << row);
      logic [31:0] high = 32'hFFFF_FF00 | 32'(8'h5A + 8'(row));
      reg_write(SEED_BASE + 16'(2 * row), low);
      reg_write(SEED_BASE + 16'(2 * row + 1), high);
      reg_expect($sformatf("SEED_LO(%0d)", row), SEED_BASE + 16'(2 * row), row < 4 ? low : 0);
      reg_expect($sformatf("SEED_HI(%0d)", row), SEED_BASE + 16'(2 * row + 1), row < 4 ? {24'd0, high[7:0]} : 0);
    end
    reg_write(FREE_LO, 32'h89AB_CDEF);
    reg_expect("FREE_LO", FREE_LO, 32'h89AB_CDEF);

    // read-only and unmapped numbers ignore writes
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(FREE_COUNT, 32'hFFFF_FFFF);
    for (int slice = 0; slice < 4; slice++)
      reg_write(SLICE_BASE + 16'(8 * slice), 32'h1234_5678);
    for (int number = 0; number < 8; number++)
      reg_write(RPT_ACCEPTED + 16'(number), 32'hFFFF_FFFF);
    for (int counter = 0; counter < 4; counter++)
      reg_write(COPY_BASE + 16'(counter), 32'hFFFF_FFFF);
    reg_expect("STATUS", STATUS, 32'h0800_0000);
    reg_expect("FREE_COUNT", FREE_COUNT, 0);
    for (int slice = 0; slice < 4; slice++)
      reg_expect($sformatf("SLICE_CNT(%0d,0)", slice), SLICE_BASE + 16'(8 * slice), 0);
    for (int number = 0; number < 8; number++)
      reg_expect($sformatf("register 0x%03h", RPT_ACCEPTED + 16'(number)), RPT_ACCEPTED + 16'(number), 0);
    for (int counter = 0; counter < 4; counter++)
      reg_expect($sformatf("COPY_CNT(%0d)", counter), COPY_BASE + 16'(counter), 0);
    foreach (unmapped[i])
      reg_expect($sformatf("unmapped 0x%04h", unmapped[i]), unmapped[i], 0);
    reg_expect("CTRL", CTRL, 32'h1);
    reg_expect("THRESHOLD", THRESHOLD, 32'hEDCB);

    // free-frame pushes
    push_frame(40'hA5_1234_5678);
    push_frame(40'h5A_8765_4321);
    push_frame(40'h00_0000_0001);
    expect_free_count(3);
    reg_expect("FREE_LO after the pushes", FREE_LO, 32'h0000_0001);

    // back-to-back requests
    reg_back_to_back = 1'b1;
    reg_write(THRESHOLD, 32'h0000_0101);
    reg_write(TIME_SHIFT, 32'h3);
    reg_expect("THRESHOLD back to back", THRESHOLD, 32'h0101);
    reg_expect("TIME_SHIFT back to back", TIME_SHIFT, 32'h3);
    reg_write(PASS_LIMIT, 32'h5);
    reg_expect("PASS_LIMIT back to back", PASS_LIMIT, 32'h5);
    reg_expect("CTRL back to back", CTRL, 32'h1);
    reg_back_to_back = 1'b0;
    reg_release();
    check_equal("register acknowledges", reg_acks, reg_requests);

    // the drain window closes when software shortens it
    reg_write(DRAIN_CYCLES, 16);
    wait_cycles(4);
    reg_expect("STATUS drain window", STATUS, 32'h0000_0C00);

    // tracking off: records are not counted
    reg_write(THRESHOLD, 256);
    reg_write(CTRL, 32'h0);
    read_slice_counters(start_counts);
    for (int i = 0; i < 40; i++)
      inject(cycle + 4 + i, i % 4, (i / 4) % 2, 40'h00_0C00_0000 + 40'(i), i % 64, 1'b0);
    wait_cycles(100);
    read_slice_counters(end_counts);
    for (int slice = 0; slice < 4; slice++)
      check_equal($sformatf("slice %0d counted with tracking off", slice), end_counts[slice][COUNTED],
                  start_counts[slice][COUNTED]);
    reg_write(CTRL, 32'h1);

    // writes against running traffic: every record counted
    $readmemh("tests/cases/workload_cold.hex", cold_pages);
    traffic_state = 32'h1234_5678;
    traffic_hot_permille = 0;
    traffic_cold_write_permille = 10;
    read_slice_counters(start_counts);
    for (int link = 0; link < 4; link++)
      records_presented[link] = 0;
    @(negedge clk);
    count_records = 1'b1;
    traffic_on = 1'b1;
    reg_write(THRESHOLD, 32'h0000_4000);
    reg_write(TIME_SHIFT, 32'h2);
    for (int row = 0; row < 4; row++) begin
      reg_write(SEED_BASE + 16'(2 * row), 32'h1357_9BDF + 32'(row));
      reg_write(SEED_BASE + 16'(2 * row + 1), 32'(8'h11 * row));
    end
    reg_write(EPOCH_LEN, 1024);
    reg_write(PASS_LIMIT, 32'h3);
    reg_write(CTRL, 32'h3);
    push_frame(40'h00_0000_0002);
    reg_expect("THRESHOLD under traffic", THRESHOLD, 32'h4000);
    reg_expect("SEED_LO(2) under traffic", SEED_BASE + 16'd4, 32'h1357_9BDF + 32'd2);
    reg_expect("SEED_HI(3) under traffic", SEED_BASE + 16'd7, 32'h33);
    wait_cycles(200);
    @(negedge clk);
    traffic_on = 1'b0;
    wait_cycles(2);
    count_records = 1'b0;
    wait_cycles(60);
    read_slice_counters(end_counts);
    for (int slice = 0; slice < 4; slice++) begin
      check_equal($sformatf("slice %0d records counted under register writes", slice),
                  end_counts[slice][COUNTED] - start_counts[slice][COUNTED], records_presented[slice]);
      check_equal($sformatf("slice %0d drops under register writes", slice),
                  end_counts[slice][DROP_CONFLICT] + end_counts[slice][DROP_BLOCKED], 0);
    end
    expect_free_count(4);

    // epoch strobes counted from the last EPOCH_LEN write
    reg_write(EPOCH_LEN, 1024);
    wait_cycles(3 * 1024 + 512);
    reg_read(EPOCHS, value);
    check_equal("EPOCHS after 3.5 epochs", value, 3);
  endtask

  // two pages launched together; the one that finishes second is written while it waits for the commit port
  task automatic commit_race(int number, int round, int delay, string what);
    logic [39:0] pages [2];
    logic [39:0] waiting;
    longint ends [2];
    longint last_end;
    longint record_cycle;
    longint commit;
    pages[0] = group(number, 2 * round);
    pages[1] = group(number, 2 * round + 1);
    inject(cycle + 2, 0, 0, pages[0], 0, 1'b0);
    inject(cycle + 2, 3, 1, pages[1], 0, 1'b0);
    wait_writes(pages[0], 64, 2000);
    wait_writes(pages[1], 64, 2000);
    ends[0] = u_memory.write64_of(u_memory.frame_of(pages[0]));
    ends[1] = u_memory.write64_of(u_memory.frame_of(pages[1]));
    waiting = (ends[0] > ends[1]) ? pages[0] : pages[1];
    last_end = (ends[0] > ends[1]) ? ends[0] : ends[1];
    record_cycle = last_end + delay;
    if (record_cycle < cycle + 2)
      record_cycle = cycle + 2;
    inject(record_cycle, round % 4, 0, waiting, (7 * round + 1) % 64, 1'b1);
    wait_commit(pages[0], 3000);
    wait_commit(pages[1], 3000);
    commit = u_memory.commit_cycle_of(waiting);
    if (record_cycle <= commit - 6)
      check_true($sformatf("%s %0d: page written while waiting for the commit port was not copied again", what,
                           round), u_memory.page_writes_of(waiting) > 64);
    $display("bench: %s %0d, record %0d cycles after the pass ended, commit %0d cycles after the record", what, round,
             record_cycle - last_end, commit - record_cycle);
    wait_cycles(40);
  endtask

  // write records around the end of a pass, around the read of a line, and at the commit port
  task automatic run_dirty();
    logic [39:0] page;
    logic [39:0] frame;
    longint first;
    longint span;
    longint commit_gap;
    longint line_offset;
    longint record_cycle;
    longint clean_commit;
    longint commit;
    longint accept;
    int low;
    int high;
    int index = 0;
    int recopies = 0;
    int redirects = 0;
    int lines [4] = '{0, 63, 32, 1};
    longint blocked_gap_min = 1000;
    longint unblocked_gap_max = -1000;

    start_engine(16);
    reg_write(THRESHOLD, 1);
    reg_write(PASS_LIMIT, 7);
    push_frames(64);
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.ack_min = 2;
    u_memory.ack_max = 2;
    u_memory.check_credit_stall = 1;
    wait_cycles(20);

    // calibration: a clean copy alone
    page = group(5, 0);
    report_page(page, cycle + 2);
    wait_first_read(page, 2000, first);
    wait_commit(page, 2000);
    frame = u_memory.frame_of(page);
    expect_streaming(page);
    span = u_memory.write64_of(frame) - first;
    commit_gap = u_memory.commit_cycle_of(page) - u_memory.write64_of(frame);
    line_offset = u_memory.accept_of(page, 6'd40) - first;
    $display("bench: first read to last near write %0d cycles, last near write to commit %0d, first read to line 40 %0d",
             span, commit_gap, line_offset);
    check_true("commit follows the last near write", commit_gap >= 1);
    low = (commit_gap - 8 < -8) ? int'(commit_gap) - 8 : -8;
    high = (commit_gap + 2 > 8) ? int'(commit_gap) + 2 : 8;
    wait_cycles(10);

    // one write record per migration, at each offset from the last near write of pass 1
    for (int offset = low; offset <= high; offset++) begin
      int line = lines[(offset - low) % 4];
      page = group(6, offset - low);
      report_page(page, cycle + 2);
      wait_first_read(page, 2000, first);
      record_cycle = first + span + offset;
      inject(record_cycle, (offset - low) % 4, 1, page, line, 1'b1);
      wait_commit(page, 3000);
      frame = u_memory.frame_of(page);
      commit = u_memory.commit_cycle_of(page);
      check_equal($sformatf("offset %0d: end of pass 1", offset), u_memory.write64_of(frame), first + span);
      clean_commit = u_memory.write64_of(frame) + commit_gap;
      // measured gap from the record at the pins to the commit it could block
      if (commit != clean_commit && clean_commit - record_cycle < blocked_gap_min)
        blocked_gap_min = clean_commit - record_cycle;
      if (commit == clean_commit && clean_commit - record_cycle > unblocked_gap_max)
        unblocked_gap_max = clean_commit - record_cycle;
      if (record_cycle <= clean_commit - 6) begin
        recopies++;
        check_true($sformatf("offset %0d: write record 6 or more cycles before the clean commit, no re-copy",
                             offset), commit > clean_commit && u_memory.page_writes_of(page) > 64);
      end else begin
        redirects++;
        check_equal($sformatf("offset %0d: commit cycle with the write redirected", offset), commit, clean_commit);
        check_equal($sformatf("offset %0d: near writes with the write redirected", offset),
                    u_memory.page_writes_of(page), 64);
      end
      wait_cycles(8);
    end
    check_true("offsets on both sides of the commit boundary", recopies > 0 && redirects > 0);
    $display("bench: %0d offsets re-copied, %0d redirected", recopies, redirects);
    $display("FIGURE record_to_commit_cycles %0d", blocked_gap_min);
    $display("FIGURE record_to_commit_unblocked_max %0d", unblocked_gap_max);

    // write records around the acceptance of the read of line 40
    for (int before_read = -2; before_read <= 8; before_read++) begin
      page = group(8, index++);
      report_page(page, cycle + 2);
      wait_first_read(page, 2000, first);
      record_cycle = first + line_offset - before_read;
      inject(record_cycle, index % 4, 0, page, 40, 1'b1);
      wait_commit(page, 3000);
      accept = u_memory.accept_of(page, 6'd40);
      check_equal($sformatf("read of line 40 with the write record %0d cycles before it", before_read), accept,
                  first + line_offset);
      if (accept <= record_cycle + 4)
        check_true($sformatf("line 40 read %0d cycles after its write record and not copied again",
                             accept - record_cycle), u_memory.page_writes_of(page) > 64);
      wait_cycles(8);
    end

    // the read of line 40 presented early and accepted late, ready held low
    for (int before_present = 0; before_present <= 2; before_present++) begin
      longint present;
      page = group(8, index++);
      report_page(page, cycle + 2);
      wait_first_read(page, 2000, first);
      present = first + line_offset;
      u_memory.ready_low_from = present;
      u_memory.ready_low_to = present + 2;
      record_cycle = present - before_present;
      inject(record_cycle, index % 4, 1, page, 40, 1'b1);
      wait_commit(page, 3000);
      accept = u_memory.accept_of(page, 6'd40);
      check_equal("read of line 40 held by ready", accept, present + 3);
      if (accept <= record_cycle + 4)
        check_true($sformatf("line 40 presented before its write record and accepted %0d cycles after it, no copy",
                             accept - record_cycle), u_memory.page_writes_of(page) > 64);
      wait_cycles(8);
    end
    u_memory.ready_low_from = -1;
    u_memory.ready_low_to = -1;

    // a written line whose first return is late is not read again in the same pass
    page = group(8, index++);
    u_memory.slow_line[{page, 6'd20}] = 150;
    report_page(page, cycle + 2);
    wait_first_read(page, 2000, first);
    inject(first + 25, 2, 0, page, 20, 1'b1);
    wait_commit(page, 3000);
    check_true("late line written during its read was not copied again", u_memory.page_writes_of(page) > 64);

    // commit port race: the second slot's page is written while it waits for the port
    u_memory.ack_min = 30;
    u_memory.ack_max = 30;
    for (int round = 0; round < 8; round++)
      commit_race(7, round, 2 + 3 * round, "port race");

    // one slot waiting while the controller holds the acknowledge of the previous commit
    u_memory.ack_min = 2;
    u_memory.ack_max = 2;
    u_memory.ack_hold = 40;
    for (int round = 0; round < 4; round++)
      commit_race(9, round, 3 + 6 * round, "held acknowledge");
    u_memory.ack_hold = 0;

    wait_idle(4000);
    expect_copy_counter("commits", COMMITS, u_memory.commits);
    expect_copy_counter("pass-limit aborts", PASS_ABORTS, 0);
    expect_link_quiet();
  endtask

  // writes a line of a page every few cycles, to keep every pass dirty
  task automatic keep_dirty(logic [39:0] page, int line, int cycles, int every);
    for (int count = 0; count < cycles; count += every) begin
      inject(cycle + 2, count % 4, 1, page, line, 1'b1);
      wait_cycles(every);
    end
  endtask

  task automatic pass_limit_abort(logic [39:0] page, int limit, int aborts);
    logic [39:0] frame;
    longint first;
    int passes = (limit == 0) ? 1 : limit;
    reg_write(PASS_LIMIT, 32'(limit));
    report_page(page, cycle + 2);
    wait_first_read(page, 2000, first);
    keep_dirty(page, 0, 200 + 60 * passes, 6);
    wait_idle(2000);
    frame = u_memory.frame_of(page);
    check_true($sformatf("page %h with pass limit %0d committed", page, limit), !u_memory.committed(page));
    check_equal($sformatf("near writes of page %h with pass limit %0d", page, limit), u_memory.page_writes_of(page),
                64 + passes - 1);
    expect_copy_counter("pass-limit aborts", PASS_ABORTS, aborts);
  endtask

  task automatic run_aborts();
    logic [39:0] page;
    logic [39:0] other;
    logic [39:0] frame;
    longint first;
    logic [31:0] value;
    int poison_aborts = 0;

    start_engine(16);
    reg_write(THRESHOLD, 1);
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;

    // pass limit: one frame, aborted, returned and given to the next page
    push_frames(1);
    pass_limit_abort(group(8, 0), 2, 1);
    expect_free_count(1);
    other = group(8, 1);
    report_page(other, cycle + 2);
    wait_commit(other, 2000);
    check_equal("relaunched frame", u_memory.frame_of(other), u_memory.frame_of(group(8, 0)));
    push_frames(1);
    pass_limit_abort(group(8, 2), 0, 2);
    pass_limit_abort(group(8, 3), 7, 3);
    expect_free_count(1);
    reg_write(PASS_LIMIT, 4);

    // poison with late returns; the frame goes at once to a page waiting in the heap
    u_memory.latency_min = 20;
    u_memory.latency_max = 140;
    u_memory.return_in_order = 0;
    for (int round = 0; round < 3; round++) begin
      page = group(9, 2 * round);
      other = group(9, 2 * round + 1);
      u_memory.poison(page, 6'(10 + 20 * round));
      if (round > 0)
        push_frames(1);
      report_page(page, cycle + 2);
      wait_first_read(page, 2000, first);
      report_page(other, cycle + 2);
      wait_commit(other, 4000);
      poison_aborts++;
      check_true($sformatf("poisoned page %h committed", page), !u_memory.committed(page));
      check_equal("frame of the page after the poisoned one", u_memory.frame_of(other), u_memory.frame_of(page));
    end

    // the poisoned return meets a request held by ready; the frame waits for its return
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.return_in_order = 1;
    for (int round = 0; round < 2; round++) begin
      page = group(12, 2 * round);
      other = group(12, 2 * round + 1);
      frame = next_frame;
      push_frames(1);
      if (round == 0)
        u_memory.poison(page, 6'd0);
      else
        reg_write(PASS_LIMIT, 1);
      report_page(page, cycle + 2);
      wait_first_read(page, 2000, first);
      if (round == 1)
        inject(first + 10, 2, 0, page, 3, 1'b1);
      u_memory.ready_low_from = (round == 0) ? first + 6 : first + 60;
      u_memory.ready_low_to = u_memory.ready_low_from + 50;
      report_page(other, cycle + 2);
      wait_commit(other, 4000);
      check_true($sformatf("aborted page %h committed", page), !u_memory.committed(page));
      check_equal("frame after the abort", u_memory.frame_of(other), frame);
      check_true($sformatf("frame relaunched %0d cycles after the last return of the aborted page",
                           u_memory.first_read_now(other) - u_memory.last_return_of(page)),
                 u_memory.first_read_now(other) > u_memory.last_return_of(page));
      u_memory.ready_low_from = -1;
      u_memory.ready_low_to = -1;
      if (round == 0)
        poison_aborts++;
    end
    reg_write(PASS_LIMIT, 4);
    expect_copy_counter("pass-limit aborts", PASS_ABORTS, 4);
    expect_link_quiet();

    // poison in a second pass
    push_frames(1);
    page = group(10, 0);
    report_page(page, cycle + 2);
    wait_writes(page, 8, 2000);
    u_memory.poison(page, 6'd0);
    inject(cycle + 2, 1, 1, page, 0, 1'b1);
    wait_idle(4000);
    poison_aborts++;
    check_true("page poisoned in its second pass committed", !u_memory.committed(page));
    expect_copy_counter("poison aborts", POISON_ABORTS, poison_aborts);
    expect_free_count(1);
    expect_link_quiet();

    // full free-frame queue, then every slot aborts
    push_frames(247);
    expect_free_count(248);
    push_frames(2);
    expect_free_count(248);
    expect_register("FREE_REFUSED", FREE_REFUSED, 2);
    u_memory.latency_min = 150;
    u_memory.latency_max = 200;
    for (int slot = 0; slot < 8; slot++) begin
      page = group(11, slot);
      u_memory.poison(page, 6'd40);
      report_page(page, cycle + 2 + slot);
    end
    for (int slot = 0; slot < 8; slot++)
      wait_first_read(group(11, slot), 2000, first);
    push_frames(8);
    push_frames(1);
    expect_register("FREE_REFUSED", FREE_REFUSED, 3);
    wait_idle(4000);
    poison_aborts += 8;
    expect_free_count(256);
    expect_copy_counter("poison aborts", POISON_ABORTS, poison_aborts);
    expect_copy_counter("commits", COMMITS, u_memory.commits);
    expect_register("LAUNCHES", LAUNCHES, 3 + 1 + 2 * 3 + 4 + 1 + 8);
    expect_link_quiet();

    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.return_in_order = 1;
    pass_limit_every_slot(5);
    for (int higher = 1; higher < 8; higher++)
      launch_two_idle(23 + higher, higher);
    reg_write(CTRL, 32'h3);
    expect_link_quiet();
  endtask

  // every slot kept dirty at once: each aborts after exactly the pass limit
  task automatic pass_limit_every_slot(int passes);
    logic [31:0] aborts_start;
    longint first;

    copy_counter(PASS_ABORTS, aborts_start);
    reg_write(PASS_LIMIT, 32'(passes));
    for (int slot = 0; slot < 8; slot++)
      report_page(group(31, slot), cycle + 2 + 2 * slot);
    for (int slot = 0; slot < 8; slot++)
      wait_first_read(group(31, slot), 2000, first);
    for (int count = 0; count < 1400; count += 8) begin
      for (int slot = 0; slot < 8; slot++)
        inject(cycle + 2 + slot, slot % 4, 1, group(31, slot), 0, 1'b1);
      wait_cycles(8);
    end
    wait_idle(3000);
    for (int slot = 0; slot < 8; slot++) begin
      check_true($sformatf("page %h kept dirty committed", group(31, slot)), !u_memory.committed(group(31, slot)));
      check_equal($sformatf("near writes of page %h kept dirty", group(31, slot)),
                  u_memory.page_writes_of(group(31, slot)), 64 + passes - 1);
    end
    expect_copy_counter("pass-limit aborts in every slot", PASS_ABORTS, aborts_start + 8);
    reg_write(PASS_LIMIT, 4);
  endtask

  // slot 0 and slot `higher` idle, the other six still waiting for a slow line: with exactly two idle slots a
  // launch takes as long as in an idle engine, in both alignments to the reset
  task automatic launch_two_idle(int number, int higher);
    logic [39:0] page;
    longint first;
    int heap;
    int free;
    int busy;
    bit drain;
    int waited;
    logic [7:0] busy_expected = ~(8'h01 | (8'h01 << higher));

    reg_write(CTRL, 32'h1);
    for (int slot = 0; slot < 8; slot++) begin
      page = group(number, slot);
      if (slot == 0 || slot == higher)
        u_memory.poison(page, 6'd10);
      else
        u_memory.slow_line[{page, 6'd0}] = 1000;
      report_page(page, cycle + 2 + 2 * slot);
    end
    wait_cycles(60);
    reg_write(CTRL, 32'h3);
    for (int slot = 0; slot < 8; slot++)
      wait_first_read(group(number, slot), 400, first);
    reg_write(CTRL, 32'h1);
    for (int slot = 1; slot < 8; slot++)
      if (slot != higher) begin
        waited = 0;
        while (u_memory.accepts_of(group(number, slot)) < 64 && waited < 1000) begin
          wait_cycles(1);
          waited++;
        end
      end
    waited = 0;
    do begin
      read_status(heap, free, busy, drain);
      waited++;
    end while (busy != int'(busy_expected) && waited < 20);

    for (int parity = 0; parity < 2; parity++) begin
      page = group(number, 8 + parity);
      u_memory.poison(page, 6'd0);
      report_page(page, cycle + 2);
      wait_cycles(60);
      read_status(heap, free, busy, drain);
      check_equal("heap entries before the launch into two idle slots", heap, 1);
      check_equal("busy slots before the launch into two idle slots", busy, busy_expected);
      enable_launching(parity);
      wait_first_read(page, 400, first);
      check_equal($sformatf("first far read into idle slots 0 and %0d, alignment %0d, cycles from the acknowledge",
                            higher, parity), first - reg_ack_cycle, LAUNCH_FIRST_READ);
      reg_write(CTRL, 32'h1);
      wait_cycles(40);
    end
    wait_idle(3000);
  endtask


  // the recent list after a reset, every slot copies a written line again, and a slot taken while a record
  // names its last page copies once
  task automatic run_slots();
    logic [39:0] page;
    logic [39:0] stale;
    longint first;
    longint first_commit;
    int order;
    int heap;
    int free;
    int busy;
    bit drain;

    // the page committed last before the reset is not recently committed after it
    stale = u_memory.commit_pages[u_memory.commit_pages.size() - 1];
    start_engine(16);
    reg_write(THRESHOLD, 1);
    u_memory.rd_ready_percent = 100;
    u_memory.wr_ready_percent = 100;
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.return_in_order = 1;
    u_memory.ack_min = 2;
    u_memory.ack_max = 2;
    u_memory.ack_hold = 0;
    u_memory.check_read_stream = 0;
    u_memory.check_write_delay = 0;
    u_memory.check_credit_stall = 0;

    push_frames(2);
    report_page(group(22, 0), cycle + 2);
    wait_commit(group(22, 0), 2000);
    first = cycle;
    report_page(stale, cycle + 2);
    while (u_memory.commit_cycle_of(stale) < first && cycle < first + 2000)
      wait_cycles(1);
    check_true($sformatf("page %h committed last before the reset migrated after one commit since", stale),
               u_memory.commit_cycle_of(stale) > first);
    expect_register("RPT_RECENT after one commit since the reset", RPT_RECENT, 0);

    // eight migrations at once, line 0 of each written after its read
    order = u_memory.page_order.size();
    push_frames(8);
    for (int slot = 0; slot < 8; slot++)
      report_page(group(20, slot), cycle + 2 + slot);
    for (int slot = 0; slot < 8; slot++) begin
      page = group(20, slot);
      wait_first_read(page, 2000, first);
      inject((first + 10 > cycle + 2) ? first + 10 : cycle + 2, slot % 4, 0, page, 0, 1'b1);
    end
    first_commit = -1;
    for (int slot = 0; slot < 8; slot++) begin
      page = group(20, slot);
      wait_commit(page, 3000);
      if (first_commit < 0 || u_memory.commit_cycle_of(page) < first_commit)
        first_commit = u_memory.commit_cycle_of(page);
    end
    check_equal("migrations started together", u_memory.page_order.size() - order, 8);
    for (int slot = 0; slot < 8; slot++) begin
      page = group(20, slot);
      check_true($sformatf("page %h first read before the first commit", page),
                 u_memory.first_read_now(page) < first_commit);
      check_equal($sformatf("page %h far reads with line 0 written in pass 1", page), u_memory.accepts_of(page), 65);
      check_equal($sformatf("page %h near writes with line 0 written in pass 1", page),
                  u_memory.page_writes_of(page), 65);
    end

    // eight at once again in every round, each page written on another lane after the read of its line 47,
    // so that every slot meets a write record from every lane over the rounds
    for (int round = 0; round < 8; round++) begin
      int start = u_memory.page_order.size();
      push_frames(8);
      // each page is reported through the slice that later sees its write record, so that record finds the
      // page in the slice's recently-reported filter
      for (int index = 0; index < 8; index++) begin
        int lane = (index + round) % 8;
        inject(cycle + 2 + index, lane / 2, lane % 2, group(23 + round, index), 0, 1'b0);
      end
      for (int index = 0; index < 8; index++) begin
        int lane = (index + round) % 8;
        int waited = 0;
        page = group(23 + round, index);
        while (u_memory.accept_of(page, 6'd47) < 0 && waited < 3000) begin
          wait_cycles(1);
          waited++;
        end
        inject(cycle + 2, lane / 2, lane % 2, page, (5 * index + round) % 47, 1'b1);
      end
      first_commit = -1;
      for (int index = 0; index < 8; index++) begin
        page = group(23 + round, index);
        wait_commit(page, 3000);
        if (first_commit < 0 || u_memory.commit_cycle_of(page) < first_commit)
          first_commit = u_memory.commit_cycle_of(page);
      end
      check_equal($sformatf("round %0d: migrations started together", round), u_memory.page_order.size() - start,
                  8);
      for (int index = 0; index < 8; index++) begin
        page = group(23 + round, index);
        check_true($sformatf("round %0d: page %h first read before the first commit", round, page),
                   u_memory.first_read_now(page) < first_commit);
        check_equal($sformatf("round %0d: page %h far reads with a line written late in pass 1", round, page),
                    u_memory.accepts_of(page), 65);
        check_equal($sformatf("round %0d: page %h near writes with a line written late in pass 1", round, page),
                    u_memory.page_writes_of(page), 65);
      end
    end

    // slots 0 to 2 hold pages waiting for the commit port while slot 3 is taken again
    stale = u_memory.page_order[u_memory.page_order.size() - 5];
    u_memory.ack_min = 300;
    u_memory.ack_max = 300;
    push_frames(3);
    for (int slot = 0; slot < 3; slot++)
      report_page(group(21, slot), cycle + 2 + 4 * slot);
    for (int slot = 0; slot < 3; slot++)
      wait_writes(group(21, slot), 64, 2000);
    page = group(21, 3);
    report_page(page, cycle + 2);
    wait_cycles(30);
    flood_page = stale;
    flood_on = 1'b1;
    push_frames(1);
    wait_first_read(page, 2000, first);
    wait_cycles(8);
    flood_on = 1'b0;
    read_status(heap, free, busy, drain);
    check_equal("busy slots while the fourth page copies", busy, 8'b0000_1111);
    u_memory.ack_min = 2;
    u_memory.ack_max = 2;
    for (int slot = 0; slot < 4; slot++)
      wait_commit(group(21, slot), 3000);
    check_equal($sformatf("page %h far reads with records of page %h at its start", page, stale),
                u_memory.accepts_of(page), 64);
    check_equal($sformatf("page %h near writes", page), u_memory.page_writes_of(page), 64);
    expect_copy_counter("commits", COMMITS, 78);
    expect_copy_counter("pass-limit aborts", PASS_ABORTS, 0);
    expect_register("LAUNCHES", LAUNCHES, 78);
    expect_link_quiet();
  endtask

  // credits after a reset: 8 pulses, one per cycle, from the second cycle after the engine's reset ends
  function automatic void check_initial_credits(string what, bit only_these);
    if (only_these)
      check_equal($sformatf("%s: credit pulses after the reset", what), credit_cycles.size(), 8);
    else
      check_true($sformatf("%s: fewer than 8 credit pulses after the reset", what), credit_cycles.size() >= 8);
    if (credit_cycles.size() > 0)
      check_equal($sformatf("%s: first credit pulse after rst_n rises", what), credit_cycles[0] - reset_end,
                  CREDIT_FIRST);
    for (int i = 1; i < credit_cycles.size() && i < 8; i++)
      check_equal($sformatf("%s: credit pulse %0d after the first", what, i), credit_cycles[i] - credit_cycles[0],
                  i);
  endfunction

  task automatic report_group(int number, int count);
    for (int i = 0; i < count; i++)
      report_page(group(number, i), cycle + 2 + 2 * i);
  endtask

  task automatic wait_group(int number, int count, int limit);
    for (int i = 0; i < count; i++)
      wait_commit(group(number, i), limit);
  endtask

  function automatic void expect_clean_group(int number, int count);
    for (int i = 0; i < count; i++) begin
      check_equal($sformatf("page %h far reads", group(number, i)), u_memory.accepts_of(group(number, i)), 64);
      check_equal($sformatf("page %h near writes", group(number, i)),
                  u_memory.page_writes_of(group(number, i)), 64);
    end
  endfunction

  task automatic run_credits();
    logic [31:0] value;

    apply_reset(8);
    wait_cycles(40);
    check_initial_credits("first reset", 1'b1);
    check_equal("link return credits", u_memory.credits, 8);
    reg_read(STATUS, value);
    check_equal("drain window open after the reset", value[27], 1);
    reg_write(DRAIN_CYCLES, 16);
    reg_read(STATUS, value);
    check_equal("drain window closed by DRAIN_CYCLES", value[27], 0);
    reg_write(THRESHOLD, 1);
    push_frames(48);

    // one migration alone, then eight at once: one line per cycle each way
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.check_credit_stall = 1;
    u_memory.check_write_delay = 1;
    u_memory.write_delay_max = RETURN_TO_WRITE;
    report_group(1, 1);
    wait_group(1, 1, 2000);
    expect_streaming(group(1, 0));
    u_memory.check_read_stream = 1;
    report_group(2, 8);
    wait_group(2, 8, 4000);
    expect_clean_group(2, 8);
    u_memory.check_read_stream = 0;
    u_memory.check_credit_stall = 0;
    u_memory.check_write_delay = 0;
    $display("bench: %0d cycles with a return waiting for a credit", u_memory.credit_stall_cycles);

    // ready at random, returns late and out of order
    u_memory.rd_ready_percent = 45;
    u_memory.wr_ready_percent = 35;
    u_memory.latency_min = 8;
    u_memory.latency_max = 90;
    u_memory.return_in_order = 0;
    u_memory.ack_min = 0;
    u_memory.ack_max = 12;
    report_group(3, 20);
    wait_group(3, 20, 12000);
    expect_clean_group(3, 20);
    u_memory.rd_ready_percent = 100;
    u_memory.wr_ready_percent = 100;
    wait_idle(2000);
    expect_link_quiet();

    // returns whose tag is not outstanding
    u_memory.inject_bogus_return(7'd3);
    u_memory.inject_bogus_return(7'd64);
    u_memory.inject_bogus_return(7'd127);
    wait_cycles(40);
    expect_copy_counter("dropped returns", DROPPED_RETURNS, 3);
    expect_copy_counter("commits", COMMITS, u_memory.commits);
    check_equal("bogus returns sent", u_memory.returns_bogus, 3);
    expect_link_quiet();

    // a copy after the dropped returns is still exact
    report_group(4, 2);
    wait_group(4, 2, 2000);
    expect_clean_group(4, 2);
    expect_link_quiet();

    run_slots();
  endtask

  // a reset of the engine alone in mid-traffic, and an access at every port right after it
  task automatic reset_in_traffic(int hold_cycles, logic [31:0] register_number, logic [31:0] register_value);
    longint request_cycle;
    int waited = 0;
    @(negedge clk);
    rst_n = 1'b0;
    reg_release();
    repeat (hold_cycles - 1) @(negedge clk);
    // records for the first cycle after the reset, in every lane
    noise_percent = 0;
    for (int lane = 0; lane < 8; lane++)
      inject(cycle + 1, lane / 2, lane % 2, 40'h00_0F00_0000 + 40'(lane), lane, lane % 3 == 0);
    @(negedge clk);
    rst_n = 1'b1;
    // records in the last cycle that the top ignores and in the first that it takes
    for (int lane = 0; lane < 8; lane++) begin
      inject(cycle + 2, lane / 2, lane % 2, 40'h00_0F10_0000 + 40'(lane), lane, 1'b0);
      inject(cycle + 3, lane / 2, lane % 2, 40'h00_0F20_0000 + 40'(lane), lane, 1'b0);
    end
    w_reg_req = 1'b1;
    w_reg_write = 1'b0;
    w_reg_addr = 16'(register_number);
    w_reg_wdata = 32'hFFFF_FFFF;
    reg_requests++;
    request_cycle = cycle;
    do begin
      @(negedge clk);
      waited++;
    end while (!w_reg_ack && waited < 100);
    check_true("register request in the first cycle after the reset acknowledged", waited < 100);
    check_equal("register read in the first cycle after the reset", w_reg_rdata, register_value);
    $display("bench: register request from the first cycle after the reset acknowledged %0d cycles later",
             cycle - request_cycle);
    @(negedge clk);
    reg_release();
    reg_open = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    longint start_counts [4][5];
    longint end_counts [4][5];
    longint first;
    int stale;
    int pre_reset_writes;

    start_engine(16);
    reg_write(THRESHOLD, 8);
    push_frames(24);
    u_memory.latency_min = 60;
    u_memory.latency_max = 220;
    u_memory.return_in_order = 0;
    u_memory.ack_min = 400;
    u_memory.ack_max = 400;
    noise_percent = 30;

    // migrations in flight in every slot, a commit waiting for its acknowledge
    report_link = 0;
    for (int i = 0; i < 8; i++)
      report_page_records(group(12, i), cycle + 2 + 6 * i, 8);
    begin
      int waited = 0;
      while ((u_memory.commits < 1 || u_memory.outstanding_count() < 8) && waited < 6000) begin
        @(negedge clk);
        waited++;
      end
    end
    check_true("a commit waiting and reads outstanding at the reset",
               s_cmt_req && u_memory.outstanding_count() >= 8);
    stale = u_memory.outstanding_count();
    pre_reset_writes = u_memory.page_writes_of(group(12, 0));
    $display("bench: reset with %0d reads outstanding and a commit waiting", stale);

    reset_in_traffic(8, DRAIN_CYCLES, 4096);
    wait_cycles(30);
    check_initial_credits("mid-traffic reset", 1'b0);
    read_slice_counters(start_counts);
    for (int slice = 0; slice < 4; slice++)
      check_equal($sformatf("slice %0d counted after the reset, records of cycle 3 alone", slice),
                  start_counts[slice][COUNTED], 2);

    // late returns are dropped, credited and counted
    u_memory.ack_min = 2;
    u_memory.ack_max = 2;
    begin
      int waited = 0;
      while (u_memory.stale_outstanding() > 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
    end
    wait_cycles(30);
    check_equal("link return credits after the late returns", u_memory.credits, 8);
    expect_copy_counter("dropped returns", DROPPED_RETURNS, u_memory.returns_stale);
    check_true("late returns after the reset", u_memory.returns_stale > 0);
    $display("bench: %0d late returns dropped", u_memory.returns_stale);
    expect_free_count(0);
    expect_register("LAUNCHES after the reset", LAUNCHES, 0);
    expect_register("THRESHOLD after the reset", THRESHOLD, 256);
    reg_read(STATUS, value);
    check_equal("STATUS after the reset", value, 32'h0800_0000);

    // records counted again; new migrations, one of a page cut by the reset, wait for the drain window
    for (int link = 0; link < 4; link++)
      records_presented[link] = 0;
    count_records = 1'b1;
    noise_percent = 30;
    reg_write(THRESHOLD, 8);
    push_frames(8);
    report_link = 0;
    for (int i = 0; i < 3; i++)
      report_page_records(group(13, i), cycle + 2 + 6 * i, 8);
    report_page_records(group(12, 0), cycle + 20, 8);
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    wait_first_read(group(13, 0), 6000, first);
    first = u_memory.generation_first_read;
    $display("bench: first far read %0d cycles after rst_n rose, drain window 4096", first - reset_end);
    check_true($sformatf("first far read %0d cycles after the reset, drain window 4096", first - reset_end),
               first - reset_end >= 4096 + RESET_TO_DRAIN && first - reset_end <= 4096 + RESET_TO_DRAIN + 8);
    wait_group(13, 3, 4000);
    expect_clean_group(13, 3);
    // its commit raised before the reset does not count
    wait_commit(group(12, 0), 4000, reset_end);
    check_equal("near writes of the page cut by the reset", u_memory.page_writes_of(group(12, 0)) -
                pre_reset_writes, 64);
    noise_percent = 0;
    wait_cycles(4);
    count_records = 1'b0;
    wait_cycles(60);
    read_slice_counters(end_counts);
    for (int slice = 0; slice < 4; slice++)
      check_equal($sformatf("slice %0d counted since the reset", slice),
                  end_counts[slice][COUNTED] - start_counts[slice][COUNTED], records_presented[slice]);

    // a return with a tag that is not outstanding, after the window
    wait_idle(2000);
    u_memory.inject_bogus_return(7'd99);
    wait_cycles(40);
    expect_copy_counter("dropped returns", DROPPED_RETURNS, u_memory.returns_stale + 1);
    expect_link_quiet();

    // every slot copies exactly after a reset that met them all busy
    push_frames(8);
    for (int i = 0; i < 8; i++)
      report_page_records(group(15, i), cycle + 2 + 6 * i, 8);
    wait_group(15, 8, 4000);
    expect_clean_group(15, 8);
    expect_link_quiet();

    // the shortest reset the specification allows, while copies run
    u_memory.latency_min = 100;
    u_memory.latency_max = 140;
    push_frames(4);
    for (int i = 0; i < 4; i++)
      report_page_records(group(14, i), cycle + 2 + 6 * i, 8);
    wait_writes(group(14, 0), 4, 2000);
    reset_in_traffic(8, CTRL, 3);
    wait_cycles(30);
    check_initial_credits("shortest reset", 1'b0);
  endtask

  // one probe: at threshold e+2 the next record must not report and the one after must
  task automatic probe_estimate(int number, int link, logic [39:0] page, logic [31:0] threshold);
    logic [31:0] accepted;
    logic [31:0] later;
    reg_write(THRESHOLD, threshold);
    reg_read(RPT_ACCEPTED, accepted);
    inject(cycle + 2, link, 0, page, number % 64, 1'b0);
    wait_cycles(40);
    reg_read(RPT_ACCEPTED, later);
    check_equal($sformatf("probe %0d: page %h reported below its threshold %0d", number, page, threshold),
                later - accepted, 0);
    inject(cycle + 2, link, 1, page, number % 64, 1'b0);
    wait_cycles(40);
    reg_read(RPT_ACCEPTED, accepted);
    check_equal($sformatf("probe %0d: page %h not reported at its threshold %0d", number, page, threshold),
                accepted - later, 1);
  endtask

  // many pages at once, all with the same estimate: at threshold e+2 the next record of each must not report
  // and the one after must
  task automatic probe_pages(string what, int first_id, int count, int spacing, logic [31:0] threshold);
    logic [31:0] reports_before;
    logic [31:0] reports_after;
    longint start;
    longint last;
    int slot [4];
    reg_write(THRESHOLD, threshold);
    for (int round = 0; round < 2; round++) begin
      reg_read(RPT_ACCEPTED, reports_before);
      start = cycle + 4;
      last = start;
      slot = '{0, 0, 0, 0};
      for (int number = 0; number < count; number++) begin
        int link = int'(expected(first_id + 2 * number));
        inject(start + spacing * slot[link], link, round, 40'(expected(first_id + 1 + 2 * number)), number % 64,
               1'b0);
        if (start + spacing * slot[link] > last)
          last = start + spacing * slot[link];
        slot[link]++;
      end
      while (cycle < last + 60)
        wait_cycles(1);
      reg_read(RPT_ACCEPTED, reports_after);
      if (round == 0)
        check_equal($sformatf("%s probes: pages reported one record below their threshold %0d", what, threshold),
                    reports_after - reports_before, 0);
      else
        check_equal($sformatf("%s probes: pages reported at their threshold %0d", what, threshold),
                    reports_after - reports_before, count);
    end
  endtask

  // one row of a page kept at the minimum in every bank of every row, from the first epoch after a reset; then
  // two pages that share a bank in both lanes of every cycle
  task automatic run_sweeps();
    longint base;
    longint counts_start [4][5];
    longint counts_end [4][5];
    longint offered [4];
    logic [39:0] first;
    logic [39:0] second;
    int pair_cycles;

    load_expect("tests/cases/sweeps_expect.hex");
    load_stream("tests/cases/sweeps_stream.hex");

    // the same records once before, so the register files hold counts when the reset's clearing sweep starts
    start_engine(16);
    play(cycle + 4, 0, int'(expected(2)));
    while (inject_queue.size() > 0)
      wait_cycles(1);
    wait_cycles(20);

    start_engine(16);
    reg_write(CTRL, 32'h1);
    reg_write(THRESHOLD, 32'hFFFF);
    reg_write(EPOCH_LEN, 32'(expected(1)));
    base = reg_ack_cycle + EPOCH_BOUNDARY;
    play(base, 0, int'(expected(2)));
    while (cycle < base + expected(4))
      wait_cycles(1);
    // no strobe while the probes run
    reg_write(EPOCH_LEN, 65536);
    check_true("bank probes started before the next strobe", reg_ack_cycle < base + 2 * expected(1));
    probe_pages("bank", 512, int'(expected(17)), int'(expected(18)), 32'(expected(16)));

    // the pages on word 0, untouched for an epoch, after one more strobe and one record each
    reg_write(EPOCH_LEN, 32'(expected(1)));
    base = reg_ack_cycle + EPOCH_BOUNDARY + expected(1);
    while (cycle < base + 20)
      wait_cycles(1);
    reg_write(EPOCH_LEN, 65536);
    begin
      int slot [4] = '{0, 0, 0, 0};
      for (int number = 0; number < int'(expected(20)); number++) begin
        int link = int'(expected(768 + 2 * number));
        inject(cycle + 4 + int'(expected(18)) * slot[link], link, 0, 40'(expected(769 + 2 * number)), 3, 1'b0);
        slot[link]++;
      end
    end
    while (inject_queue.size() > 0)
      wait_cycles(1);
    wait_cycles(20);
    probe_pages("word 0", 768, int'(expected(20)), int'(expected(18)), 32'(expected(19)));

    reg_write(THRESHOLD, 32'hFFFF);
    reg_write(EPOCH_LEN, 65536);
    read_slice_counters(counts_start);
    first = 40'(expected(6));
    second = 40'(expected(7));
    pair_cycles = int'(expected(8));
    base = cycle + 4;
    inject(base, 1, 0, first, 1, 1'b0);
    inject(base, 1, 1, 40'(expected(9)), 3, 1'b0);
    for (int i = 1; i <= pair_cycles; i++) begin
      inject(base + i, 1, 0, first, 1, 1'b0);
      inject(base + i, 1, 1, second, 2, 1'b0);
    end
    while (cycle < base + pair_cycles + 40)
      wait_cycles(1);
    read_slice_counters(counts_end);
    offered = '{0, 2 * pair_cycles + 2, 0, 0};
    check_conservation("clashing pair", counts_start, counts_end, offered);
    check_equal("slice 1 records of the clashing pair counted", counts_end[1][COUNTED] - counts_start[1][COUNTED],
                2 * pair_cycles + 2);
    check_equal("slice 1 records of the clashing pair dropped",
                counts_end[1][DROP_CONFLICT] - counts_start[1][DROP_CONFLICT] +
                counts_end[1][DROP_BLOCKED] - counts_start[1][DROP_BLOCKED], 0);
  endtask

  // halving, updates to one counter and one word across the strobe, and a bank blocked by its sweep
  task automatic run_epochs();
    longint base;
    longint counts_start [4][5];
    longint counts_end [4][5];
    logic [31:0] value;
    int length;
    int split;
    int heap;
    int free;
    int busy;
    bit drain;

    run_sweeps();
    load_expect("tests/cases/epochs_expect.hex");
    load_stream("tests/cases/epochs_stream.hex");
    length = int'(expected(1));
    split = int'(expected(3));
    start_engine(16);
    reg_write(CTRL, 32'h1);
    reg_write(THRESHOLD, 32'hFFFF);
    reg_write(EPOCH_LEN, 32'(length));
    base = reg_ack_cycle + EPOCH_BOUNDARY;
    play(base, 0, split);

    // the estimates after the strobe, page by page
    while (cycle < base + expected(4))
      wait_cycles(1);
    for (int number = 0; number < int'(expected(5)); number++)
      probe_estimate(number, int'(expected(512 + 4 * number)), 40'(expected(513 + 4 * number)),
                     32'(expected(514 + 4 * number)));
    reg_write(THRESHOLD, 32'hFFFF);
    check_true("probes ended before the blocked-bank traffic", cycle < base + expected(6) - 40);
    read_slice_counters(counts_start);
    play(base, split, int'(expected(2)));
    while (cycle < base + expected(7) + 200)
      wait_cycles(1);
    read_slice_counters(counts_end);
    check_equal("records offered to slice 3 while its banks were busy", stream_presented[3], expected(8));
    check_conservation("blocked bank", counts_start, counts_end, stream_presented);
    begin
      longint blocked = counts_end[3][DROP_BLOCKED] - counts_start[3][DROP_BLOCKED];
      longint dropped = counts_end[3][DROP_CONFLICT] - counts_start[3][DROP_CONFLICT];
      $display("bench: busy banks, %0d records dropped on a blocked bank, %0d on a full queue", blocked, dropped);
      // alternate blocking lets the sweep through while one page waits in its queue entry
      check_equal("slice 3 records dropped with its banks busy", blocked + dropped, 0);
    end
    for (int slice = 0; slice < 3; slice++)
      check_equal($sformatf("slice %0d drops", slice), counts_end[slice][DROP_BLOCKED] +
                  counts_end[slice][DROP_CONFLICT], 0);
    expect_register("EPOCHS", EPOCHS, 2);

    // the strobe empties the heap and clears the Bloom filter and the recently-reported filters
    reg_write(THRESHOLD, 1);
    reg_write(EPOCH_LEN, 1024);
    for (int i = 0; i < 3; i++)
      inject(cycle + 2 + 4 * i, i, 0, group(16, i), 0, 1'b0);
    wait_cycles(60);
    read_status(heap, free, busy, drain);
    check_equal("heap entries before the strobe", heap, 3);
    for (int i = 0; i < 3; i++)
      inject(cycle + 2 + 4 * i, i, 1, group(16, i), 1, 1'b0);
    wait_cycles(1100);
    read_status(heap, free, busy, drain);
    check_equal("heap entries after the strobe", heap, 0);
    expect_register("RPT_ACCEPTED before the second epoch", RPT_ACCEPTED, expected(5) + 3);
    for (int i = 0; i < 3; i++)
      inject(cycle + 2 + 4 * i, 3 - i, i % 2, group(16, i), 2, 1'b0);
    wait_cycles(60);
    read_status(heap, free, busy, drain);
    check_equal("heap entries in the next epoch", heap, 3);
    expect_register("RPT_ACCEPTED in the next epoch", RPT_ACCEPTED, expected(5) + 6);
    expect_register("RPT_BLOOM", RPT_BLOOM, 0);
    expect_register("EPOCHS", EPOCHS, 3);

    run_blocked_bank();
    run_late_crossings();
  endtask

  // a new page in one bank and word in every cycle, on lane a of one link: in row 0 alone, or in row 2 with the
  // same bank in every row
  function automatic void word_stream(longint first, int link, logic [8:0] word_key, int cycles, bit every_row);
    for (int offset = 0; offset < cycles; offset++)
      inject(first + offset, link, 0,
             every_row ? page_in_bank_word(2, word_key[8:6], word_key[5:0], search_page()) : page_in_word(word_key),
             offset % 64, 1'b0);
  endfunction

  task automatic read_slice(input int slice, output longint values [5]);
    logic [31:0] value;
    for (int counter = 0; counter < 5; counter++) begin
      slice_counter(slice, counter, value);
      values[counter] = longint'(value);
    end
  endtask

  // the stream keeps the bank from its sweep until epoch count 512, after a reset and after a strobe; the
  // records lost while the sweep ends are counted and bounded
  task automatic run_blocked_bank();
    int link = 2;
    int cycles = 900;
    longint counts_start [5];
    longint counts_end [5];
    longint lost [2];
    longint base;

    for (int counter = 0; counter < 5; counter++)
      counts_start[counter] = 0;
    apply_reset(8);
    word_stream(reset_end + 3, link, 9'h0A5, cycles, 1'b1);
    for (int round = 0; round < 2; round++) begin
      longint counted;
      longint full;
      longint blocked;
      string what = (round == 0) ? "after a reset" : "after a strobe";
      if (round == 1) begin
        reg_write(EPOCH_LEN, 1024);
        base = reg_ack_cycle + EPOCH_BOUNDARY + 1024;
        read_slice(link, counts_start);
        word_stream(base - 8, link, 9'h0A5, cycles, 1'b0);
      end else begin
        base = reset_end + 3;
      end
      while (cycle < base + cycles + 60)
        wait_cycles(1);
      read_slice(link, counts_end);
      counted = counts_end[COUNTED] - counts_start[COUNTED];
      full = counts_end[DROP_CONFLICT] - counts_start[DROP_CONFLICT];
      blocked = counts_end[DROP_BLOCKED] - counts_start[DROP_BLOCKED];
      lost[round] = full + blocked;
      $display("bench: one bank and word in every cycle %s: %0d counted, %0d dropped on a full queue, %0d on a blocked bank",
               what, counted, full, blocked);
      check_equal($sformatf("records of the stream %s counted plus dropped", what), counted + full + blocked, cycles);
      check_true($sformatf("%0d records of the stream %s dropped, more than 64", lost[round], what), lost[round] <= 64);
      // the slice's cycle model loses 45 records of the stream after a reset and 49 after a strobe, all on a
      // full queue, for these pages and for others of the same word
      check_equal($sformatf("records of the stream %s dropped on a full queue", what), full, (round == 0) ? 45 : 49);
      check_equal($sformatf("records of the stream %s dropped on a blocked bank", what), blocked, 0);
    end
  endtask

  // a crossing in the last cycles of an epoch, decided by the top after the strobe, against a crossing of the
  // same page 100 cycles into the new epoch and of another page 200 cycles in
  task automatic run_late_crossings();
    int offsets [6] = '{1, 2, 4, 5, 15, 16};
    longint strobe;
    logic [31:0] accepted_start;
    logic [31:0] accepted_end;
    logic [31:0] bloom_start;
    logic [31:0] bloom_end;
    longint first;
    int heap;
    int free;
    int busy;
    bit drain;

    start_engine(16);
    reg_write(CTRL, 32'h1);
    reg_write(THRESHOLD, 1);
    push_frames(2 * $size(offsets));
    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    reg_write(EPOCH_LEN, 1024);
    strobe = reg_ack_cycle + EPOCH_BOUNDARY + 1 + 1024;
    for (int trial = 0; trial < $size(offsets); trial++) begin
      longint at;
      int offset;
      logic [39:0] late;
      logic [39:0] other;
      bit old_time;
      bit bloom_hit;
      logic [39:0] first_page;
      logic [39:0] second_page;
      at = strobe + 1024 * trial;
      offset = offsets[trial];
      late = group(23, 2 * trial);
      other = group(23, 2 * trial + 1);
      // from 2 to 15 cycles before the strobe the report enters the new heap with its old time
      old_time = (offset >= 2 && offset <= 15);
      bloom_hit = (offset >= 5 && offset <= 15);
      first_page = old_time ? other : late;
      second_page = old_time ? late : other;
      while (cycle < at - 200)
        wait_cycles(1);
      inject(at - offset, 0, 0, late, 0, 1'b0);
      inject(at + 100, 0, 1, late, 1, 1'b0);
      inject(at + 200, 1, 0, other, 0, 1'b0);
      reg_read(RPT_ACCEPTED, accepted_start);
      reg_read(RPT_BLOOM, bloom_start);
      while (cycle < at + 300)
        wait_cycles(1);
      read_status(heap, free, busy, drain);
      reg_read(RPT_ACCEPTED, accepted_end);
      reg_read(RPT_BLOOM, bloom_end);
      check_equal($sformatf("record %0d cycles before the strobe: heap entries", offset), heap, 2);
      check_equal($sformatf("record %0d cycles before the strobe: reports taken", offset),
                  accepted_end - accepted_start, (offset >= 5) ? 3 : 2);
      check_equal($sformatf("record %0d cycles before the strobe: Bloom discards", offset),
                  bloom_end - bloom_start, bloom_hit);
      reg_write(CTRL, 32'h3);
      wait_first_read(second_page, 400, first);
      check_true($sformatf("record %0d cycles before the strobe: page %h launched before page %h", offset,
                           first_page, second_page),
                 u_memory.first_read_now(first_page) >= 0 && u_memory.first_read_now(first_page) < first);
      reg_write(CTRL, 32'h1);
      wait_commit(late, 600);
      wait_commit(other, 600);
    end
    reg_write(EPOCH_LEN, 65536);
  endtask

  // sets CTRL.launch_en with the acknowledge an even or odd number of cycles after the reset, so that the
  // launch latency is seen in both alignments
  task automatic enable_launching(int parity);
    if ((cycle - reset_end) % 2 != longint'(parity))
      wait_cycles(1);
    reg_write(CTRL, 32'h3);
  endtask

  // reports once per epoch, pages on several links, launch order by crossing time, and an epoch that
  // starts with more pages above the threshold than the filters hold
  task automatic run_reports();
    longint base;
    longint counts_start [4][5];
    longint counts_end [4][5];
    longint burst_start [4][5];
    longint before_strobe [4][5];
    logic [31:0] accepted;
    logic [31:0] value;
    logic [39:0] frame;
    int launches;
    int heap;
    int free;
    int busy;
    bit drain;
    int slice_of [logic [39:0]];
    int per_slice [4];

    load_expect("tests/cases/reports_expect.hex");
    load_stream("tests/cases/reports_stream.hex");
    launches = int'(expected(5));
    start_engine(16);
    frame = next_frame;
    push_frames(16);
    reg_write(CTRL, 32'h1);
    reg_write(THRESHOLD, 32'(expected(2)));
    reg_write(TIME_SHIFT, 32'(expected(3)));
    u_memory.latency_min = 16;
    u_memory.latency_max = 16;
    reg_write(EPOCH_LEN, 32'(expected(1)));
    base = reg_ack_cycle + EPOCH_BOUNDARY;
    play(base, 0, stream_count);

    // every report is in the heap before launching starts: pops in order of crossing time
    while (cycle < base + expected(4))
      wait_cycles(1);
    read_status(heap, free, busy, drain);
    check_equal("heap entries before launching", heap, launches);
    enable_launching(0);
    begin
      int waited = 0;
      while (u_memory.page_order.size() < launches && waited < 3000) begin
        wait_cycles(1);
        waited++;
      end
    end
    check_equal("pages launched", u_memory.page_order.size(), launches);
    if (u_memory.page_order.size() > 0)
      check_equal("first far read after launching was enabled, cycles from the acknowledge",
                  u_memory.first_read_now(u_memory.page_order[0]) - reg_ack_cycle, LAUNCH_FIRST_READ);
    for (int index = 0; index < launches && index < u_memory.page_order.size(); index++) begin
      check_equal($sformatf("launch %0d", index), u_memory.page_order[index], expected(256 + index));
      wait_commit(40'(expected(256 + index)), 2000);
      check_equal($sformatf("frame of launch %0d", index), u_memory.frame_of(40'(expected(256 + index))),
                  frame + 40'(index));
    end
    begin
      longint spacing = 1000;
      for (int index = 1; index < launches && index < u_memory.page_order.size(); index++)
        if (u_memory.first_read_now(u_memory.page_order[index]) - u_memory.first_read_now(u_memory.page_order[index - 1]) < spacing)
          spacing = u_memory.first_read_now(u_memory.page_order[index]) - u_memory.first_read_now(u_memory.page_order[index - 1]);
      $display("bench: launches at least %0d cycles apart", spacing);
      check_true($sformatf("launches %0d cycles apart", spacing), spacing >= 7);
    end
    check_true("page with the Bloom bits of two other pages launched",
               u_memory.first_read_now(40'(expected(11))) < 0);
    while (cycle < base + expected(9) + 50)
      wait_cycles(1);
    expect_register("EPOCHS", EPOCHS, 2);
    expect_register("RPT_ACCEPTED", RPT_ACCEPTED, expected(6));
    expect_register("RPT_BLOOM", RPT_BLOOM, expected(7));
    expect_register("RPT_RECENT, the hot page in later epochs", RPT_RECENT, expected(8));
    expect_register("RPT_ACTIVE", RPT_ACTIVE, 0);
    expect_register("HEAP_FULL", HEAP_FULL, 0);
    expect_register("LAUNCHES", LAUNCHES, launches);
    expect_copy_counter("commits", COMMITS, launches);

    // 160 pages above the threshold when an epoch starts
    load_stream("tests/cases/reports_burst.hex");
    for (int link = 0; link < 4; link++)
      for (int index = 0; index < 40; index++)
        slice_of[40'(expected(1024 + 40 * link + index))] = link;
    reg_write(CTRL, 32'h1);
    read_slice_counters(counts_start);
    burst_start = counts_start;
    reg_read(RPT_ACCEPTED, accepted);
    reg_write(EPOCH_LEN, 32'(expected(20)));
    base = reg_ack_cycle + EPOCH_BOUNDARY;
    play(base, 0, stream_count);
    // the baseline of the report counters must be read before the strobe reaches the slices
    while (cycle < base + expected(21) - 150)
      wait_cycles(1);
    for (int slice = 0; slice < 4; slice++) begin
      slice_counter(slice, QUEUE_FULL, value);
      before_strobe[slice][QUEUE_FULL] = longint'(value);
      slice_counter(slice, FILTER_FULL, value);
      before_strobe[slice][FILTER_FULL] = longint'(value);
    end
    check_true("report counters read before the epoch strobe", reg_ack_cycle < base + expected(21) - 10);
    while (cycle < base + expected(21) - 40)
      wait_cycles(1);
    reg_read(RPT_ACCEPTED, value);
    check_equal("reports in the epoch before", value - accepted, 128);
    read_status(heap, free, busy, drain);
    check_equal("heap entries in the epoch before", heap, 128);
    read_slice_counters(counts_end);
    for (int slice = 0; slice < 4; slice++)
      check_true($sformatf("slice %0d: %0d reports lost to a full filter, expected 8 or more", slice,
                           counts_end[slice][FILTER_FULL] - counts_start[slice][FILTER_FULL]),
                 counts_end[slice][FILTER_FULL] - counts_start[slice][FILTER_FULL] >= 8);
    counts_start = counts_end;
    for (int slice = 0; slice < 4; slice++) begin
      counts_start[slice][QUEUE_FULL] = before_strobe[slice][QUEUE_FULL];
      counts_start[slice][FILTER_FULL] = before_strobe[slice][FILTER_FULL];
    end
    while (cycle < base + expected(21) + 24)
      wait_cycles(1);
    read_slice_counters(counts_end);
    reg_read(RPT_ACCEPTED, accepted);
    $display("bench: %0d reports taken by the end of the burst", accepted - value);
    for (int slice = 0; slice < 4; slice++)
      $display("bench: after the burst, slice %0d: queue full %0d, filter full %0d", slice,
               counts_end[slice][QUEUE_FULL] - counts_start[slice][QUEUE_FULL],
               counts_end[slice][FILTER_FULL] - counts_start[slice][FILTER_FULL]);
    while (cycle < base + expected(22) + 60)
      wait_cycles(1);
    read_slice_counters(counts_end);
    for (int slice = 0; slice < 4; slice++)
      check_true($sformatf("slice %0d: no report found the report queue full at the epoch start", slice),
                 counts_end[slice][QUEUE_FULL] - counts_start[slice][QUEUE_FULL] >= 1);
    while (cycle < base + expected(24) + 200)
      wait_cycles(1);
    reg_read(RPT_ACCEPTED, accepted);
    check_equal("reports in the epoch that started above the filters", accepted - value, 128);
    read_status(heap, free, busy, drain);
    check_equal("heap entries in the epoch that started above the filters", heap, 128);
    read_slice_counters(counts_end);
    for (int slice = 0; slice < 4; slice++) begin
      longint lost = counts_end[slice][FILTER_FULL] - counts_start[slice][FILTER_FULL];
      longint waited = counts_end[slice][QUEUE_FULL] - counts_start[slice][QUEUE_FULL];
      $display("bench: epoch start, slice %0d: %0d reports lost to the full filter, %0d found the queue full",
               slice, lost, waited);
      check_true($sformatf("slice %0d: %0d reports lost to a full filter after the epoch start", slice, lost),
                 lost >= 8);
      check_equal($sformatf("slice %0d drops", slice),
                  counts_end[slice][DROP_CONFLICT] + counts_end[slice][DROP_BLOCKED], 0);
    end

    check_conservation("epoch start", burst_start, counts_end, stream_presented);

    // the heap holds 32 pages of each slice: launch them all
    reg_write(EPOCH_LEN, 65535);
    push_frames(128 - (16 - launches));
    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    enable_launching(1);
    begin
      longint enabled = reg_ack_cycle;
      wait_idle(20000);
      check_equal("pages launched from the epoch start", u_memory.page_order.size() - launches, 128);
      if (u_memory.page_order.size() > launches)
        check_equal("first far read after launching was enabled again, cycles from the acknowledge",
                    u_memory.first_read_now(u_memory.page_order[launches]) - enabled, LAUNCH_FIRST_READ);
    end
    for (int slice = 0; slice < 4; slice++)
      per_slice[slice] = 0;
    for (int index = launches; index < u_memory.page_order.size(); index++) begin
      logic [39:0] page = u_memory.page_order[index];
      if (!slice_of.exists(page))
        fail($sformatf("launched page %h was never above the threshold", page));
      else
        per_slice[slice_of[page]]++;

    end
    for (int slice = 0; slice < 4; slice++)
      check_equal($sformatf("pages of slice %0d launched", slice), per_slice[slice], 32);
    expect_copy_counter("commits", COMMITS, launches + 128);
    expect_link_quiet();
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    n_rec0_data = '0;
    n_rec1_data = '0;
    n_rec2_data = '0;
    n_rec3_data = '0;
    w_reg_req = 1'b0;
    w_reg_write = 1'b0;
    w_reg_addr = '0;
    w_reg_wdata = '0;
    for (int link = 0; link < 4; link++)
      records_presented[link] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": run_workload();
      "conflicts": run_conflicts();
      "epochs": run_epochs();
      "registers": run_registers();
      "dirty": run_dirty();
      "aborts": run_aborts();
      "resets": run_resets();
      "credits": run_credits();
      "reports": run_reports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
