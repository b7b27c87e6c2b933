module hpm_slice_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        filter_clear,
  input  logic        first_valid,
  input  logic [39:0] first_page,
  input  logic [15:0] first_time,
  input  logic        second_valid,
  input  logic [39:0] second_page,
  input  logic [15:0] second_time,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [55:0] rpt_data,
  output logic [1:0]  lost_filter,
  output logic [1:0]  lost_queue
);

  localparam int FILTER = 32;
  localparam int QUEUE = 4;

  // recently reported filter
  logic [FILTER-1:0] filter_valid;
  logic [39:0]       filter_page [FILTER];
  logic [5:0]        filter_count;
  logic [FILTER-1:0] filter_write;

  // report queue, head in entry 0
  logic [QUEUE-1:0]  queue_valid;
  logic [55:0]       queue_data [QUEUE];
  logic [2:0]        queue_count;

  logic              pop;
  logic              first_known;
  logic              second_known;
  logic              first_push;
  logic              second_push;
  logic [1:0]        lost_filter_now;
  logic [1:0]        lost_queue_now;
  logic [2:0]        place_first;
  logic [2:0]        place_second;
  logic [6:0]        taken;

  assign pop = queue_valid[0] & rpt_ready;

  always_comb begin
    queue_count = 3'd0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  // a page already in the filter or waiting in the queue is not raised again
  always_comb begin
    first_known = 1'b0;
    second_known = 1'b0;
    for (int i = 0; i < FILTER; i++) begin
      first_known = first_known | (filter_valid[i] & (filter_page[i] == first_page));
      second_known = second_known | (filter_valid[i] & (filter_page[i] == second_page));
    end
    for (int i = 0; i < QUEUE; i++) begin
      first_known = first_known | (queue_valid[i] & (queue_data[i][39:0] == first_page));
      second_known = second_known | (queue_valid[i] & (queue_data[i][39:0] == second_page));
    end
  end

  // every queued report keeps a filter entry free for its acceptance
  always_comb begin
    first_push = 1'b0;
    second_push = 1'b0;
    lost_filter_now = 2'd0;
    lost_queue_now = 2'd0;
    taken = {1'b0, filter_count} + {4'd0, queue_count};
    if (first_valid & ~first_known) begin
      if (taken >= 7'(FILTER)) begin
        lost_filter_now = lost_filter_now + 2'd1;
      end else if (queue_count >= 3'(QUEUE)) begin
        lost_queue_now = lost_queue_now + 2'd1;
      end else begin
        first_push = 1'b1;
      end
    end
    if (second_valid & ~second_known) begin
      if (taken + 7'(first_push) >= 7'(FILTER)) begin
        lost_filter_now = lost_filter_now + 2'd1;
      end else if (queue_count + 3'(first_push) >= 3'(QUEUE)) begin
        lost_queue_now = lost_queue_now + 2'd1;
      end else begin
        second_push = 1'b1;
      end
    end
  end

  // the queue shifts on a pop and takes pushes behind the remaining entries
  assign place_first = queue_count - 3'(pop);
  assign place_second = place_first + 3'(first_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if ((first_push & (place_first == 3'(i))) | (second_push & (place_second == 3'(i)))) begin
          queue_valid[i] <= 1'b1;
        end else if (pop) begin
          queue_valid[i] <= (i < QUEUE - 1) ? queue_valid[(i + 1) % QUEUE] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (first_push & (place_first == 3'(i))) begin
        queue_data[i] <= {first_time, first_page};
      end else if (second_push & (place_second == 3'(i))) begin
        queue_data[i] <= {second_time, second_page};
      end else if (pop & (i < QUEUE - 1)) begin
        queue_data[i] <= queue_data[(i + 1) % QUEUE];
      end
    end
  end

  // an accepted report enters the filter; the epoch clear wins
  always_comb begin
    for (int i = 0; i < FILTER; i++) begin
      filter_write[i] = pop & (filter_count == 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= '0;
      filter_count <= 6'd0;
    end else if (filter_clear) begin
      filter_valid <= '0;
      filter_count <= 6'd0;
    end else if (pop) begin
      filter_valid <= filter_valid | filter_write;
      filter_count <= filter_count + 6'd1;
    end
  end

  for (genvar i = 0; i < FILTER; i++) begin : g_filter
    logic entry_clock;

    hpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (filter_write[i]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [39:0] page_q;

    always_ff @(posedge entry_clock) begin
      page_q <= queue_data[0][39:0];
    end

    assign filter_page[i] = page_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_filter <= 2'd0;
      lost_queue <= 2'd0;
    end else begin
      lost_filter <= lost_filter_now;
      lost_queue <= lost_queue_now;
    end
  end

  assign rpt_valid = queue_valid[0];
  assign rpt_data = queue_data[0];

endmodule
