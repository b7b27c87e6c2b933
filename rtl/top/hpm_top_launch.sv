module hpm_top_launch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         launch_enable,
  input  logic         epoch,
  input  logic         heap_ready,
  input  logic         heap_empty,
  input  logic [39:0]  heap_root,
  output logic         heap_pop,
  input  logic         frame_valid,
  input  logic [39:0]  frame,
  output logic         frame_pop,
  input  logic [7:0]   active_valid,
  input  logic [319:0] active_page,
  output logic [39:0]  launching_page,
  output logic         launching_valid,
  input  logic         recent_hit,
  output logic         active_discard,
  output logic         recent_discard,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [79:0]  desc_data,
  output logic [31:0]  launches
);

  logic check_first;
  logic check_second;
  logic active_hit;
  logic active_seen;
  logic recent_seen;
  logic launch_seen;
  logic ready_seen;

  always_comb begin
    active_hit = 1'b0;
    for (int s = 0; s < 8; s++) begin
      active_hit = active_hit | (active_valid[s] & (active_page[40*s +: 40] == launching_page));
    end
  end

  // One launch at a time, the next pop waits until the copy engine shows the last page as active. The pop
  // takes desc_ready a cycle late so that it starts from top registers only, and the descriptor waits if needed.
  assign heap_pop = ~launching_valid & ~desc_valid & launch_enable & ready_seen & frame_valid & heap_ready &
                    ~heap_empty & ~epoch;

  // the popped page is compared in the cycle after the pop and decided on in the next
  assign active_discard = check_second & active_seen;
  assign recent_discard = check_second & ~active_seen & recent_seen;
  assign frame_pop = check_second & ~active_seen & ~recent_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      check_first <= 1'b0;
      check_second <= 1'b0;
      active_seen <= 1'b0;
      recent_seen <= 1'b0;
      launching_valid <= 1'b0;
      desc_valid <= 1'b0;
      launch_seen <= 1'b0;
      launches <= 32'd0;
    end else begin
      ready_seen <= desc_ready;
      check_first <= heap_pop;
      check_second <= check_first;
      active_seen <= active_hit;
      recent_seen <= recent_hit;
      if (heap_pop) begin
        launching_valid <= 1'b1;
      end else if (check_second) begin
        launching_valid <= frame_pop;
      end else if (!check_first && active_seen) begin
        launching_valid <= 1'b0;
      end
      if (frame_pop) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
      launch_seen <= desc_valid & desc_ready;
      if (launch_seen) begin
        launches <= launches + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (heap_pop) begin
      launching_page <= heap_root;
    end
    if (frame_pop) begin
      desc_data <= {frame, launching_page};
    end
  end

endmodule
