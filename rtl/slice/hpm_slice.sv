module hpm_slice #(
  parameter int SKETCH_ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [95:0] rec_data,
  input  logic        cfg_epoch,
  input  logic        cfg_track_en,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [39:0] cfg_wdata,
  input  logic [3:0]  cfg_rd_addr,
  output logic [39:0] sts_rdata,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [55:0] rpt_data
);

  localparam int ROWS = SKETCH_ROWS;
  localparam int WIDTH = ROWS * 11;

  // pin registers
  logic        reset_q;
  logic [1:0]  record_valid_q;
  logic [39:0] record_page_a_q;
  logic [39:0] record_page_b_q;
  logic        epoch_q;
  logic        track_q;
  logic        write_q;
  logic [3:0]  addr_q;
  logic [39:0] wdata_q;
  logic [3:0]  rd_addr_q;

  // configuration
  logic [39:0] seed [ROWS];
  logic [15:0] threshold;
  logic [3:0]  time_shift;

  // epoch
  logic        epoch_s2;
  logic        epoch_s3;
  logic        epoch_s4;
  logic        epoch_s5;
  logic        epoch_s6;
  logic [31:0] epoch_count;
  logic [31:0] epoch_count_next;
  logic [31:0] shifted_count;
  logic [15:0] epoch_time;
  logic        late;
  logic [ROWS*8-1:0] sweep_done;
  logic [ROWS*8-1:0] blocked_next;

  // S1
  logic [39:0] page_a;
  logic [39:0] page_b;
  logic        live_a;
  logic        live_b;
  logic        same_page;
  logic [WIDTH-1:0] index_a;
  logic [WIDTH-1:0] index_b;
  logic [1:0]  count_a;
  logic        single_b;

  // S3 to S7
  logic        first_valid;
  logic [2:0]  first_increment;
  logic [39:0] first_page;
  logic [WIDTH-1:0] first_index;
  logic        second_valid;
  logic [2:0]  second_increment;
  logic [39:0] second_page;
  logic [WIDTH-1:0] second_index;
  logic [1:0]  drop_full;
  logic [1:0]  drop_blocked;
  logic [15:0] time_s3;
  logic [15:0] time_s4;
  logic [15:0] time_s5;
  logic [15:0] time_s6;
  logic [15:0] time_s7;
  logic        first_valid_s4;
  logic        first_valid_s5;
  logic        first_valid_s6;
  logic        second_valid_s4;
  logic        second_valid_s5;
  logic        second_valid_s6;
  logic [39:0] first_page_s4;
  logic [39:0] first_page_s5;
  logic [39:0] first_page_s6;
  logic [39:0] first_page_s7;
  logic [39:0] second_page_s4;
  logic [39:0] second_page_s5;
  logic [39:0] second_page_s6;
  logic [39:0] second_page_s7;
  logic [ROWS-1:0] first_reached;
  logic [ROWS-1:0] second_reached;
  logic        first_valid_s7;
  logic        second_valid_s7;
  logic        first_cross;
  logic        second_cross;
  logic        clock_s4;
  logic        clock_s5;
  logic        clock_s6;
  logic        clock_s7;
  logic [1:0]  lost_filter;
  logic [1:0]  lost_queue;
  logic [3:0]  counted;

  // counters
  logic [31:0] count_records;
  logic [31:0] count_full;
  logic [31:0] count_blocked;
  logic [31:0] count_filter;
  logic [31:0] count_queue;
  logic [39:0] status;

  assign scan_out = 8'd0;

  // scan_in is stitched after placement; write and line bits are not tracked
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, rec_data[94:88], rec_data[46:40]};

  // reset and inputs at the pins
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      record_valid_q <= 2'd0;
      epoch_q <= 1'b1;
      track_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      record_valid_q <= {rec_data[95], rec_data[47]};
      epoch_q <= cfg_epoch;
      track_q <= cfg_track_en;
      write_q <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    record_page_a_q <= rec_data[39:0];
    record_page_b_q <= rec_data[87:48];
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
    rd_addr_q <= cfg_rd_addr;
  end

  // slice registers
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      for (int r = 0; r < ROWS; r++) begin
        seed[r] <= 40'd0;
      end
      threshold <= 16'd256;
      time_shift <= 4'd0;
    end else if (write_q) begin
      for (int r = 0; r < ROWS; r++) begin
        if (addr_q == 4'(r)) begin
          seed[r] <= wdata_q;
        end
      end
      if (addr_q == 4'd8) begin
        threshold <= wdata_q[15:0];
      end
      if (addr_q == 4'd9) begin
        time_shift <= wdata_q[3:0];
      end
    end
  end

  // epoch count, 0 in the issue cycle of a record that met the strobe at the pins
  assign epoch_count_next = epoch_q ? 32'd0 : ((&epoch_count) ? epoch_count : epoch_count + 32'd1);
  assign shifted_count = epoch_count_next >> time_shift;
  // from 512 cycles into the epoch an unfinished sweep takes every other cycle, so a page
  // that issues in every cycle waits in the queue instead of starving the sweep
  assign late = (|epoch_count_next[31:9]) & epoch_count_next[0];
  assign blocked_next = late ? ~sweep_done : '0;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      epoch_count <= 32'd0;
      epoch_time <= 16'd0;
      epoch_s2 <= 1'b0;
      epoch_s3 <= 1'b0;
      epoch_s4 <= 1'b0;
      epoch_s5 <= 1'b0;
      epoch_s6 <= 1'b0;
    end else begin
      epoch_count <= epoch_count_next;
      epoch_time <= (|shifted_count[31:16]) ? 16'hffff : shifted_count[15:0];
      epoch_s2 <= epoch_q;
      epoch_s3 <= epoch_s2;
      epoch_s4 <= epoch_s3;
      epoch_s5 <= epoch_s4;
      epoch_s6 <= epoch_s5;
    end
  end

  // S1: row indexes and the same-page check
  assign page_a = record_page_a_q;
  assign page_b = record_page_b_q;
  assign live_a = record_valid_q[0] & track_q;
  assign live_b = record_valid_q[1] & track_q;
  assign same_page = live_a & live_b & (page_a == page_b);

  for (genvar r = 0; r < ROWS; r++) begin : g_hash
    hpm_slice_hash #(.ROW(r)) u_hash_a (
      .page  (page_a),
      .seed  (seed[r]),
      .index (index_a[r*11 +: 11])
    );

    hpm_slice_hash #(.ROW(r)) u_hash_b (
      .page  (page_b),
      .seed  (seed[r]),
      .index (index_b[r*11 +: 11])
    );
  end

  assign count_a = same_page ? 2'd2 : 2'd1;
  assign single_b = live_b & ~same_page;

  // S2: conflict queue and issue
  hpm_slice_issue #(.ROWS(ROWS)) u_issue (
    .clk              (clk),
    .rst_n            (reset_q),
    .scan_en          (scan_en),
    .record_a_valid   (live_a),
    .record_a_count   (count_a),
    .record_a_page    (page_a),
    .record_a_index   (index_a),
    .record_b_valid   (single_b),
    .record_b_page    (page_b),
    .record_b_index   (index_b),
    .blocked_next     (blocked_next),
    .first_valid      (first_valid),
    .first_increment  (first_increment),
    .first_page       (first_page),
    .first_index      (first_index),
    .second_valid     (second_valid),
    .second_increment (second_increment),
    .second_page      (second_page),
    .second_index     (second_index),
    .drop_full        (drop_full),
    .drop_blocked     (drop_blocked)
  );

  // S4 to S6: rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    hpm_slice_row u_row (
      .clk              (clk),
      .rst_n            (reset_q),
      .scan_en          (scan_en),
      .epoch_clear      (epoch_s3),
      .first_valid      (first_valid),
      .first_index      (first_index[r*11 +: 11]),
      .first_increment  (first_increment),
      .second_valid     (second_valid),
      .second_index     (second_index[r*11 +: 11]),
      .second_increment (second_increment),
      .threshold        (threshold),
      .sweep_done       (sweep_done[r*8 +: 8]),
      .first_reached    (first_reached[r]),
      .second_reached   (second_reached[r])
    );
  end

  // group pipeline to the report stage
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      first_valid_s4 <= 1'b0;
      first_valid_s5 <= 1'b0;
      first_valid_s6 <= 1'b0;
      second_valid_s4 <= 1'b0;
      second_valid_s5 <= 1'b0;
      second_valid_s6 <= 1'b0;
      first_valid_s7 <= 1'b0;
      second_valid_s7 <= 1'b0;
      counted <= 4'd0;
    end else begin
      first_valid_s4 <= first_valid;
      first_valid_s5 <= first_valid_s4;
      first_valid_s6 <= first_valid_s5;
      second_valid_s4 <= second_valid;
      second_valid_s5 <= second_valid_s4;
      second_valid_s6 <= second_valid_s5;
      first_valid_s7 <= first_valid_s6;
      second_valid_s7 <= second_valid_s6;
      counted <= {1'b0, first_increment} + {1'b0, second_increment};
    end
  end

  always_ff @(posedge clk) begin
    time_s3 <= epoch_time;
  end

  // page and time of the groups, clocked only in stages that hold a group
  hpm_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (first_valid | second_valid),
    .test_enable (scan_en),
    .gclk        (clock_s4)
  );

  hpm_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (first_valid_s4 | second_valid_s4),
    .test_enable (scan_en),
    .gclk        (clock_s5)
  );

  hpm_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (first_valid_s5 | second_valid_s5),
    .test_enable (scan_en),
    .gclk        (clock_s6)
  );

  hpm_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (first_valid_s6 | second_valid_s6),
    .test_enable (scan_en),
    .gclk        (clock_s7)
  );

  always_ff @(posedge clock_s4) begin
    time_s4 <= time_s3;
    first_page_s4 <= first_page;
    second_page_s4 <= second_page;
  end

  always_ff @(posedge clock_s5) begin
    time_s5 <= time_s4;
    first_page_s5 <= first_page_s4;
    second_page_s5 <= second_page_s4;
  end

  always_ff @(posedge clock_s6) begin
    time_s6 <= time_s5;
    first_page_s6 <= first_page_s5;
    second_page_s6 <= second_page_s5;
  end

  always_ff @(posedge clock_s7) begin
    time_s7 <= time_s6;
    first_page_s7 <= first_page_s6;
    second_page_s7 <= second_page_s6;
  end

  // S7: a crossing needs every row at the threshold
  assign first_cross = first_valid_s7 & (&first_reached);
  assign second_cross = second_valid_s7 & (&second_reached);

  // S7: filter, report queue and port
  hpm_slice_report u_report (
    .clk          (clk),
    .rst_n        (reset_q),
    .scan_en      (scan_en),
    .filter_clear (epoch_s6),
    .first_valid  (first_cross),
    .first_page   (first_page_s7),
    .first_time   (time_s7),
    .second_valid (second_cross),
    .second_page  (second_page_s7),
    .second_time  (time_s7),
    .rpt_ready    (rpt_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .lost_filter  (lost_filter),
    .lost_queue   (lost_queue)
  );

  // event counters
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      count_records <= 32'd0;
      count_full <= 32'd0;
      count_blocked <= 32'd0;
      count_filter <= 32'd0;
      count_queue <= 32'd0;
    end else begin
      count_records <= count_records + 32'(counted);
      count_full <= count_full + 32'(drop_full);
      count_blocked <= count_blocked + 32'(drop_blocked);
      count_filter <= count_filter + 32'(lost_filter);
      count_queue <= count_queue + 32'(lost_queue);
    end
  end

  // status read
  always_comb begin
    status = 40'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (rd_addr_q == 4'(r)) begin
        status = seed[r];
      end
    end
    case (rd_addr_q)
      4'd8: status = {24'd0, threshold};
      4'd9: status = {36'd0, time_shift};
      4'd10: status = {8'd0, count_records};
      4'd11: status = {8'd0, count_full};
      4'd12: status = {8'd0, count_blocked};
      4'd13: status = {8'd0, count_filter};
      4'd14: status = {8'd0, count_queue};
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      sts_rdata <= 40'd0;
    end else begin
      sts_rdata <= status;
    end
  end

endmodule
