`timescale 1ns / 1ps

module xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;
  logic [95:0]  n_rec_data [4];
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

  hpm_top u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .n_rec0_data      (n_rec_data[0]),
    .n_rec1_data      (n_rec_data[1]),
    .n_rec2_data      (n_rec_data[2]),
    .n_rec3_data      (n_rec_data[3]),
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

  localparam logic [39:0] HOT_PAGE = 40'h12_3456_7000;
  localparam int RETURN_DELAY = 12;

  int          cycle;
  bit          traffic;
  bit          released;
  int          unknown_count;
  int          register_acks;
  int          register_accesses;
  int          reads;
  int          returns;
  int          near_writes;
  int          commits;
  int          credits;
  int          ack_wait;
  logic [51:0] read_addr [$];
  logic [6:0]  read_tag [$];
  int          read_due [$];

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // control outputs must be 0 or 1 in every cycle, the partitions' handshakes from the end of the first reset;
  // payloads must be known while their valid is high
  function automatic void expect_known(string name, logic [511:0] value, bit wide);
    if (wide ? $isunknown(value) : $isunknown(value[0])) begin
      if (unknown_count < 20)
        $display("xcheck: cycle %0d: %s is unknown (%s)", cycle, name, traffic ? "traffic" : "quiet");
      unknown_count++;
    end
  endfunction

  always @(negedge clk) begin
    expect_known("n_rd_req_valid", {511'b0, n_rd_req_valid}, 0);
    expect_known("n_rd_ret_credit", {511'b0, n_rd_ret_credit}, 0);
    expect_known("s_wr_valid", {511'b0, s_wr_valid}, 0);
    expect_known("s_cmt_req", {511'b0, s_cmt_req}, 0);
    expect_known("w_reg_ack", {511'b0, w_reg_ack}, 0);
    if (rst_n === 1'b1)
      released = 1;
    if (released) begin
      expect_known("u_slice0.rpt_valid", {511'b0, u_dut.u_slice0.rpt_valid}, 0);
      expect_known("u_slice1.rpt_valid", {511'b0, u_dut.u_slice1.rpt_valid}, 0);
      expect_known("u_slice2.rpt_valid", {511'b0, u_dut.u_slice2.rpt_valid}, 0);
      expect_known("u_slice3.rpt_valid", {511'b0, u_dut.u_slice3.rpt_valid}, 0);
      expect_known("u_copy.desc_ready", {511'b0, u_dut.u_copy.desc_ready}, 0);
      expect_known("u_copy.act_valid", {504'b0, u_dut.u_copy.act_valid}, 1);
      expect_known("u_copy.free_valid", {511'b0, u_dut.u_copy.free_valid}, 0);
    end
    if (n_rd_req_valid === 1'b1) begin
      expect_known("n_rd_req_addr", {460'b0, n_rd_req_addr}, 1);
      expect_known("n_rd_req_tag", {505'b0, n_rd_req_tag}, 1);
    end
    if (s_wr_valid === 1'b1) begin
      expect_known("s_wr_addr", {460'b0, s_wr_addr}, 1);
      expect_known("s_wr_data", s_wr_data, 1);
    end
    if (s_cmt_req === 1'b1)
      expect_known("s_cmt_far_page, s_cmt_near_frame", {432'b0, s_cmt_far_page, s_cmt_near_frame}, 1);
    if (w_reg_ack === 1'b1)
      expect_known("w_reg_rdata", {480'b0, w_reg_rdata}, 1);
  end

  // far link, near controller and commit handshake; a transfer takes the ready set at the same falling edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
    n_rd_req_ready = (cycle % 5) != 0;
    s_wr_ready = (cycle % 7) != 0;
    if (n_rd_ret_credit === 1'b1)
      credits++;
    if (n_rd_req_valid === 1'b1 && n_rd_req_ready) begin
      reads++;
      read_addr.push_back(n_rd_req_addr);
      read_tag.push_back(n_rd_req_tag);
      read_due.push_back(cycle + RETURN_DELAY);
    end
    if (s_wr_valid === 1'b1 && s_wr_ready)
      near_writes++;

    n_rd_ret_valid = 1'b0;
    n_rd_ret_tag = '0;
    n_rd_ret_data = '0;
    if (!rst_n) begin
      read_addr.delete();
      read_tag.delete();
      read_due.delete();
      credits = 0;
    end else if (read_due.size() > 0 && read_due[0] <= cycle && credits > 0) begin
      n_rd_ret_valid = 1'b1;
      n_rd_ret_tag = read_tag.pop_front();
      n_rd_ret_data = {8{read_addr.pop_front(), 12'h5a5}};
      void'(read_due.pop_front());
      credits--;
      returns++;
    end

    if (s_cmt_req === 1'b1 && !s_cmt_ack) begin
      ack_wait++;
      if (ack_wait >= 3) begin
        s_cmt_ack = 1'b1;
        commits++;
      end
    end else if (s_cmt_req !== 1'b1) begin
      s_cmt_ack = 1'b0;
      ack_wait = 0;
    end
  end

  // records: link 0 lane a repeats the hot page, the other lanes carry scattered pages and some writes
  always @(negedge clk) begin
    for (int link = 0; link < 4; link++) begin
      n_rec_data[link] = '0;
      if (traffic) begin
        logic [5:0] line;
        line = 6'((cycle * 7 + link) % 64);
        if (link == 0)
          n_rec_data[link][47:0] = {1'b1, 1'b0, line, HOT_PAGE};
        else if ((cycle + link) % 3 == 0)
          n_rec_data[link][47:0] = {1'b1, 1'b0, line, 40'h1000 + 40'(cycle % 97) + 40'(link << 12)};
        if (cycle % 11 == link && cycle % 400 < 100)
          n_rec_data[link][95:48] = {1'b1, 1'b1, line, HOT_PAGE};
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic register_access(bit write, logic [15:0] number, logic [31:0] value);
    int waited;
    register_accesses++;
    @(negedge clk);
    w_reg_req = 1'b1;
    w_reg_write = write;
    w_reg_addr = number;
    w_reg_wdata = value;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (w_reg_ack !== 1'b1 && waited < 200);
    if (w_reg_ack === 1'b1)
      register_acks++;
    else
      $display("xcheck: cycle %0d: no acknowledge for register 0x%03h", cycle, number);
    w_reg_req = 1'b0;
    w_reg_write = 1'b0;
  endtask

  task automatic reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  initial begin
    cycle = 0;
    traffic = 0;
    released = 0;
    unknown_count = 0;
    register_acks = 0;
    register_accesses = 0;
    reads = 0;
    returns = 0;
    near_writes = 0;
    commits = 0;
    credits = 0;
    ack_wait = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    n_rd_req_ready = 1'b1;
    n_rd_ret_valid = 1'b0;
    n_rd_ret_tag = '0;
    n_rd_ret_poison = 1'b0;
    n_rd_ret_data = '0;
    s_wr_ready = 1'b1;
    s_cmt_ack = 1'b0;
    w_reg_req = 1'b0;
    w_reg_write = 1'b0;
    w_reg_addr = '0;
    w_reg_wdata = '0;
    for (int link = 0; link < 4; link++)
      n_rec_data[link] = '0;

    // power-up reset, then quiet inputs
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(300);

    // short drain window, low threshold, four free frames
    register_access(1, 16'h006, 32'd32);
    register_access(1, 16'h003, 32'd3);
    for (int frame = 0; frame < 4; frame++) begin
      register_access(1, 16'h012, 32'h0000_0100 + frame);
      register_access(1, 16'h013, 32'h0);
    end
    register_access(0, 16'h001, 32'h0);
    register_access(0, 16'h014, 32'h0);

    // a little traffic, then quiet while migrations finish
    traffic = 1;
    wait_cycles(400);
    traffic = 0;
    wait_cycles(1500);
    register_access(0, 16'h050, 32'h0);
    $display("xcheck: first traffic: %0d far reads, %0d returns, %0d near writes, %0d commits",
             reads, returns, near_writes, commits);

    // a minimum-length reset in mid-traffic, then traffic and quiet again
    traffic = 1;
    wait_cycles(100);
    reset(8);
    wait_cycles(200);
    traffic = 0;
    wait_cycles(300);
    register_access(0, 16'h001, 32'h0);

    $display("xcheck: %0d cycles, %0d register acknowledges, %0d far reads, %0d returns, %0d near writes, %0d commits",
             cycle, register_acks, reads, returns, near_writes, commits);
    if (unknown_count != 0 || register_acks != register_accesses)
      $error("XCHECK FAIL: %0d unknown control values", unknown_count);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
