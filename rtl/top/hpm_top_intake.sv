module hpm_top_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic [3:0]   report_valid,
  output logic [3:0]   report_ready,
  input  logic [223:0] report_data,
  input  logic [7:0]   active_valid,
  input  logic [319:0] active_page,
  input  logic         launching_valid,
  input  logic [39:0]  launching_page,
  output logic [39:0]  check_page,
  input  logic         recent_hit,
  input  logic         heap_ready,
  input  logic         heap_full,
  input  logic         heap_pop,
  output logic         heap_insert,
  output logic [63:0]  heap_node,
  input  logic         launch_active_discard,
  input  logic         launch_recent_discard,
  output logic [31:0]  accepted,
  output logic [31:0]  discard_active,
  output logic [31:0]  discard_recent,
  output logic [31:0]  discard_bloom,
  output logic [31:0]  full_drops
);

  localparam int QUEUE_ENTRIES = 16;
  localparam int BLOOM_BITS = 2048;

  // report capture, one register per slice port
  logic [3:0]  capture_valid;
  logic [3:0]  capture_ready;
  logic [55:0] capture_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
      capture_ready <= 4'd0;
    end else begin
      capture_valid <= report_valid;
      capture_ready <= report_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      capture_data[s] <= report_data[56*s +: 56];
    end
  end

  // a transfer happened at the slice pins in the cycle before
  logic [3:0]  taken;
  logic        take;
  logic [1:0]  take_slice;
  logic [57:0] take_entry;

  assign taken = capture_valid & capture_ready;
  assign take = |taken;

  always_comb begin
    take_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (taken[s]) begin
        take_slice = 2'(s);
      end
    end
  end

  assign take_entry = {take_slice, capture_data[take_slice]};

  // intake queue
  logic [57:0] queue_entry [QUEUE_ENTRIES];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (take) begin
      queue_entry[queue_write] <= take_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (take) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + {4'd0, take} - {4'd0, queue_pop};
    end
  end

  // round robin grant, at most one slice per cycle, only with room for every grant in flight
  logic [1:0]  last_grant;
  logic [4:0]  in_flight;
  logic        room;
  logic        grant;
  logic [1:0]  grant_slice;

  assign in_flight = {4'd0, |report_ready} + {4'd0, |capture_ready};
  assign room = (queue_count + in_flight) < 5'(QUEUE_ENTRIES);

  always_comb begin
    grant = 1'b0;
    grant_slice = last_grant;
    for (int i = 4; i >= 1; i--) begin
      if (capture_valid[2'(last_grant + 2'(i))]) begin
        grant = 1'b1;
        grant_slice = last_grant + 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_ready <= 4'd0;
      last_grant <= 2'd3;
    end else begin
      report_ready <= 4'd0;
      if (grant && room) begin
        report_ready[grant_slice] <= 1'b1;
        last_grant <= grant_slice;
      end
    end
  end

  // check stage, with its own copies of the page for each group of comparisons
  logic        check_valid;
  logic [57:0] check_entry;
  logic [39:0] compare_page;
  logic [10:0] bloom_index0;
  logic [10:0] bloom_index1;
  logic        fresh;
  logic        flag_active;
  logic        flag_recent;
  logic        flag_bloom;
  logic        discard;
  logic        decide;
  logic        load;
  logic [BLOOM_BITS-1:0] bloom;
  logic        lookup_active;
  logic        lookup_bloom;
  logic [57:0] head_entry;

  assign head_entry = queue_entry[queue_read];
  assign check_page = check_entry[39:0];

  always_comb begin
    lookup_active = launching_valid & (launching_page == compare_page);
    for (int s = 0; s < 8; s++) begin
      lookup_active = lookup_active | (active_valid[s] & (active_page[40*s +: 40] == compare_page));
    end
  end

  assign lookup_bloom = bloom[bloom_index0] & bloom[bloom_index1];

  // flags are looked up in one cycle and used in the next, so a decision waits for flags that saw every
  // bloom update, strobe and pop before it
  assign discard = flag_active | flag_recent | flag_bloom;
  assign decide = check_valid & fresh & ~epoch & (discard | (heap_ready & ~heap_pop));
  assign load = (queue_count != 5'd0) & (~check_valid | decide);
  assign queue_pop = load;
  assign heap_insert = decide & ~discard & ~heap_full;
  assign heap_node = {6'd0, check_entry[57:56], check_entry[55:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      fresh <= 1'b0;
      flag_active <= 1'b0;
      flag_recent <= 1'b0;
      flag_bloom <= 1'b0;
    end else begin
      if (load) begin
        check_valid <= 1'b1;
        fresh <= 1'b0;
      end else begin
        if (decide) begin
          check_valid <= 1'b0;
        end
        fresh <= ~epoch & ~heap_pop;
        flag_active <= lookup_active;
        flag_recent <= recent_hit;
        flag_bloom <= lookup_bloom;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      check_entry <= head_entry;
      compare_page <= head_entry[39:0];
      bloom_index0 <= head_entry[10:0] ^ head_entry[32:22];
      bloom_index1 <= head_entry[21:11] ^ {4'd0, head_entry[39:33]};
    end
  end

  // bloom filter of pages inserted this epoch
  always_ff @(posedge clk) begin
    if (!rst_n || epoch) begin
      bloom <= '0;
    end else if (heap_insert) begin
      bloom[bloom_index0] <= 1'b1;
      bloom[bloom_index1] <= 1'b1;
    end
  end

  // counters, one cycle behind their events
  logic take_seen;
  logic active_seen;
  logic active_launch_seen;
  logic recent_seen;
  logic recent_launch_seen;
  logic bloom_seen;
  logic full_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
      active_seen <= 1'b0;
      active_launch_seen <= 1'b0;
      recent_seen <= 1'b0;
      recent_launch_seen <= 1'b0;
      bloom_seen <= 1'b0;
      full_seen <= 1'b0;
      accepted <= 32'd0;
      discard_active <= 32'd0;
      discard_recent <= 32'd0;
      discard_bloom <= 32'd0;
      full_drops <= 32'd0;
    end else begin
      take_seen <= take;
      active_seen <= decide & flag_active;
      active_launch_seen <= launch_active_discard;
      recent_seen <= decide & ~flag_active & flag_recent;
      recent_launch_seen <= launch_recent_discard;
      bloom_seen <= decide & ~flag_active & ~flag_recent & flag_bloom;
      full_seen <= decide & ~discard & heap_full;
      accepted <= accepted + {31'd0, take_seen};
      discard_active <= discard_active + {31'd0, active_seen} + {31'd0, active_launch_seen};
      discard_recent <= discard_recent + {31'd0, recent_seen} + {31'd0, recent_launch_seen};
      discard_bloom <= discard_bloom + {31'd0, bloom_seen};
      full_drops <= full_drops + {31'd0, full_seen};
    end
  end

endmodule
