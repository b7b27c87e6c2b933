module hpm_slice_issue #(
  parameter int ROWS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               record_a_valid,
  input  logic [1:0]         record_a_count,
  input  logic [39:0]        record_a_page,
  input  logic [ROWS*11-1:0] record_a_index,
  input  logic               record_b_valid,
  input  logic [39:0]        record_b_page,
  input  logic [ROWS*11-1:0] record_b_index,
  input  logic [ROWS*8-1:0]  blocked_next,
  output logic               first_valid,
  output logic [2:0]         first_increment,
  output logic [39:0]        first_page,
  output logic [ROWS*11-1:0] first_index,
  output logic               second_valid,
  output logic [2:0]         second_increment,
  output logic [39:0]        second_page,
  output logic [ROWS*11-1:0] second_index,
  output logic [1:0]         drop_full,
  output logic [1:0]         drop_blocked
);

  localparam int SLOTS = 16;
  localparam int CANDIDATES = SLOTS + 2;
  localparam int LANE_A = SLOTS;
  localparam int LANE_B = SLOTS + 1;
  localparam int WIDTH = ROWS * 11;

  // conflict queue
  logic [SLOTS-1:0]  slot_valid;
  logic [7:0]        slot_count [SLOTS];
  logic [39:0]       slot_page [SLOTS];
  logic [WIDTH-1:0]  slot_index [SLOTS];
  logic [SLOTS-1:0]  slot_older [SLOTS];   // [i][j], i < j: entry i is older than entry j

  // S2 registers of the new records
  logic              new_a_valid;
  logic [1:0]        new_a_count;
  logic [39:0]       new_a_page;
  logic [WIDTH-1:0]  new_a_index;
  logic              new_b_valid;
  logic [39:0]       new_b_page;
  logic [WIDTH-1:0]  new_b_index;
  logic              new_clock;

  // page compares made in S1, against the entries as they stand after this cycle
  logic [SLOTS-1:0]  early_same_a;
  logic [SLOTS-1:0]  early_same_b;
  logic [SLOTS-1:0]  same_slot_a;
  logic [SLOTS-1:0]  same_slot_b;
  logic [SLOTS-1:0]  same_a;
  logic [SLOTS-1:0]  same_b;
  logic              same_new_aa;
  logic              same_new_ab;
  logic              same_new_ba;
  logic              same_new_bb;
  logic [SLOTS-1:0]  written_a;
  logic [SLOTS-1:0]  written_b;

  // bank clashes, also made in S1 or kept from the cycle an entry was written
  logic [SLOTS-1:0]  early_clash_a;
  logic [SLOTS-1:0]  early_clash_b;
  logic [SLOTS-1:0]  slot_clash_a;
  logic [SLOTS-1:0]  slot_clash_b;
  logic              new_clash_aa;
  logic              new_clash_ab;
  logic              new_clash_ba;
  logic              new_clash_bb;
  logic              lane_clash;
  logic [SLOTS-1:0]  clash_a;
  logic [SLOTS-1:0]  clash_b;
  logic [SLOTS-1:0]  pair_clash [SLOTS];   // [i][j], i < j

  // blocked state of every candidate, looked up one cycle ahead
  logic [SLOTS-1:0]  slot_blocked;
  logic [SLOTS-1:0]  slot_blocked_next;
  logic [ROWS*8-1:0] bank_blocked;

  // candidates: the queue slots, then lane a, then lane b
  logic [CANDIDATES-1:0] candidate_valid;
  logic [2:0]            candidate_increment [CANDIDATES];
  logic [CANDIDATES-1:0] blocked;
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] older_than [CANDIDATES];
  logic [CANDIDATES-1:0] clash [CANDIDATES];
  logic [CANDIDATES-1:0] first_pick;
  logic [CANDIDATES-1:0] clash_first;
  logic [CANDIDATES-1:0] second_open;
  logic [CANDIDATES-1:0] second_pick;
  logic [SLOTS-1:0]      issued;

  // new records against the queue
  logic [SLOTS-1:0] match_a;
  logic [SLOTS-1:0] match_b;
  logic [SLOTS-1:0] merge_a;
  logic [SLOTS-1:0] merge_b;
  logic             issued_a;
  logic             issued_b;
  logic             wants_a;
  logic             wants_b;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] free_rest;
  logic [SLOTS-1:0] free_second;
  logic             room_a;
  logic             room_b;
  logic [SLOTS-1:0] write_a;
  logic [SLOTS-1:0] write_b;
  logic [SLOTS-1:0] write_any;
  logic [SLOTS-1:0] renew;
  logic [1:0]       slot_add [SLOTS];
  logic [2:0]       slot_delta [SLOTS];
  logic [7:0]       slot_kept [SLOTS];
  logic [7:0]       slot_total [SLOTS];
  logic             lost_a;
  logic             lost_b;
  logic [1:0]       lost_full;
  logic [1:0]       lost_blocked;

  // issue registers for S3
  logic [CANDIDATES-1:0] first_select;
  logic [CANDIDATES-1:0] second_select;
  logic [2:0]            select_increment [CANDIDATES];
  logic [39:0]           hold_a_page;
  logic [WIDTH-1:0]      hold_a_index;
  logic [39:0]           hold_b_page;
  logic [WIDTH-1:0]      hold_b_index;
  logic                  hold_a_clock;
  logic                  hold_b_clock;
  logic [39:0]           candidate_page [CANDIDATES];
  logic [WIDTH-1:0]      candidate_index [CANDIDATES];

  function automatic logic clashes(input logic [WIDTH-1:0] one, input logic [WIDTH-1:0] other);
    logic hit;
    hit = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      hit = hit | (one[r*11+8 +: 3] == other[r*11+8 +: 3]);
    end
    return hit;
  endfunction

  function automatic logic blocked_in(input logic [WIDTH-1:0] index, input logic [ROWS*8-1:0] banks);
    logic hit;
    hit = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      hit = hit | banks[r*8 + int'(index[r*11+8 +: 3])];
    end
    return hit;
  endfunction

  // S1: compare the incoming records now, so that S2 only selects
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      early_same_a[i] = record_a_page == slot_page[i];
      early_same_b[i] = record_b_page == slot_page[i];
      early_clash_a[i] = clashes(record_a_index, slot_index[i]);
      early_clash_b[i] = clashes(record_b_index, slot_index[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_a_valid <= 1'b0;
      new_a_count <= 2'd0;
      new_b_valid <= 1'b0;
      written_a <= '0;
      written_b <= '0;
    end else begin
      new_a_valid <= record_a_valid;
      new_a_count <= record_a_count;
      new_b_valid <= record_b_valid;
      written_a <= write_a;
      written_b <= write_b;
    end
  end

  hpm_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (record_a_valid | record_b_valid),
    .test_enable (scan_en),
    .gclk        (new_clock)
  );

  always_ff @(posedge new_clock) begin
    new_a_page <= record_a_page;
    new_a_index <= record_a_index;
    new_b_page <= record_b_page;
    new_b_index <= record_b_index;
    same_slot_a <= early_same_a;
    same_slot_b <= early_same_b;
    same_new_aa <= record_a_page == new_a_page;
    same_new_ab <= record_a_page == new_b_page;
    same_new_ba <= record_b_page == new_a_page;
    same_new_bb <= record_b_page == new_b_page;
    slot_clash_a <= early_clash_a;
    slot_clash_b <= early_clash_b;
    new_clash_aa <= clashes(record_a_index, new_a_index);
    new_clash_ab <= clashes(record_a_index, new_b_index);
    new_clash_ba <= clashes(record_b_index, new_a_index);
    new_clash_bb <= clashes(record_b_index, new_b_index);
    lane_clash <= clashes(record_a_index, record_b_index);
  end

  // S2: match and clash per entry; an entry written last cycle takes the record compares
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      same_a[i] = written_a[i] ? same_new_aa : (written_b[i] ? same_new_ab : same_slot_a[i]);
      same_b[i] = written_a[i] ? same_new_ba : (written_b[i] ? same_new_bb : same_slot_b[i]);
      clash_a[i] = written_a[i] ? new_clash_aa : (written_b[i] ? new_clash_ab : slot_clash_a[i]);
      clash_b[i] = written_a[i] ? new_clash_ba : (written_b[i] ? new_clash_bb : slot_clash_b[i]);
      match_a[i] = same_a[i] & new_a_valid & slot_valid[i];
      match_b[i] = same_b[i] & new_b_valid & slot_valid[i];
      merge_a[i] = match_a[i] & (slot_count[i] <= 8'd255 - 8'(new_a_count));
      merge_b[i] = match_b[i] & (slot_count[i] != 8'd255);
    end
  end

  // candidate view
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      candidate_valid[k] = slot_valid[k];
      candidate_increment[k] = (slot_count[k] > 8'd4) ? 3'd4 : slot_count[k][2:0];
    end
    candidate_valid[LANE_A] = new_a_valid;
    candidate_valid[LANE_B] = new_b_valid;
    candidate_increment[LANE_A] = {1'b0, new_a_count};
    candidate_increment[LANE_B] = 3'd1;
  end

  // a candidate waits while any of its banks is blocked; the lookup is made a
  // cycle early against the entries as they will stand
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (write_a[k]) begin
        slot_blocked_next[k] = blocked_in(new_a_index, blocked_next);
      end else if (write_b[k]) begin
        slot_blocked_next[k] = blocked_in(new_b_index, blocked_next);
      end else begin
        slot_blocked_next[k] = blocked_in(slot_index[k], blocked_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_blocked <= '0;
      bank_blocked <= '0;
    end else begin
      slot_blocked <= slot_blocked_next;
      bank_blocked <= blocked_next;
    end
  end

  assign blocked = {blocked_in(new_b_index, bank_blocked), blocked_in(new_a_index, bank_blocked), slot_blocked};

  // a new record whose page already has an entry always joins it
  assign eligible = candidate_valid & ~blocked & {~|match_b, ~|match_a, {SLOTS{1'b1}}};

  // age order: queue slots by their matrix, then lane a, then lane b
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      older_than[k] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (k < SLOTS && j < SLOTS && j < k) begin
          older_than[k][j] = slot_older[j][k];
        end else if (k < SLOTS && j < SLOTS && j > k) begin
          older_than[k][j] = ~slot_older[k][j];
        end else if (k >= SLOTS && j < SLOTS) begin
          older_than[k][j] = 1'b1;
        end else if (k == LANE_B && j == LANE_A) begin
          older_than[k][j] = 1'b1;
        end
      end
    end
  end

  // two candidates clash when they share a bank in any row
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (k < SLOTS && j < SLOTS && k < j) begin
          clash[k][j] = pair_clash[k][j];
        end else if (k < SLOTS && j < SLOTS && k > j) begin
          clash[k][j] = pair_clash[j][k];
        end else if (k == j) begin
          clash[k][j] = 1'b1;
        end else if (k < SLOTS) begin
          clash[k][j] = (j == LANE_A) ? clash_a[k] : clash_b[k];
        end else if (j < SLOTS) begin
          clash[k][j] = (k == LANE_A) ? clash_a[j] : clash_b[j];
        end else begin
          clash[k][j] = lane_clash;
        end
      end
    end
  end

  // first group: the oldest eligible candidate
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      first_pick[k] = eligible[k] & ~|(eligible & older_than[k]);
    end
  end

  // second group: the oldest eligible candidate that does not clash with the first
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      clash_first[k] = |(first_pick & clash[k]);
    end
  end

  assign second_open = eligible & ~first_pick & ~clash_first;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      second_pick[k] = second_open[k] & ~|(second_open & older_than[k]);
    end
  end

  assign issued = first_pick[SLOTS-1:0] | second_pick[SLOTS-1:0];
  assign issued_a = first_pick[LANE_A] | second_pick[LANE_A];
  assign issued_b = first_pick[LANE_B] | second_pick[LANE_B];

  // otherwise it takes a free entry, in lane order; an entry given to a record
  // that issues as the second group is written but stays free
  assign wants_a = new_a_valid & ~|match_a & ~first_pick[LANE_A];
  assign wants_b = new_b_valid & ~|match_b & ~first_pick[LANE_B];
  assign free = ~slot_valid;
  assign free_first = free & (~free + 16'd1);
  assign free_rest = free & ~free_first;
  assign free_second = free_rest & (~free_rest + 16'd1);
  assign room_a = |free_first;
  assign room_b = wants_a ? |free_second : |free_first;
  assign write_a = wants_a ? free_first : '0;
  assign write_b = wants_b ? (wants_a ? free_second : free_first) : '0;
  assign write_any = write_a | write_b;

  // an entry that issues and takes a merge in the same cycle goes behind the
  // others, so a page that keeps arriving cannot starve a clashing entry
  assign renew = issued & (merge_a | merge_b);

  // records lost this cycle, counted by whether they met a blocked bank
  assign lost_a = new_a_valid & (|match_a ? ~|merge_a : ~room_a & ~issued_a);
  assign lost_b = new_b_valid & (|match_b ? ~|merge_b : ~room_b & ~issued_b);

  always_comb begin
    lost_full = 2'd0;
    lost_blocked = 2'd0;
    if (lost_a) begin
      if (blocked[LANE_A]) begin
        lost_blocked = lost_blocked + new_a_count;
      end else begin
        lost_full = lost_full + new_a_count;
      end
    end
    if (lost_b) begin
      if (blocked[LANE_B]) begin
        lost_blocked = lost_blocked + 2'd1;
      end else begin
        lost_full = lost_full + 2'd1;
      end
    end
  end

  // queue counts after this cycle's merges, with and without an issue; one adder each
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_add[i] = merge_a[i] ? new_a_count : {1'b0, merge_b[i]};
      slot_delta[i] = {1'b0, slot_add[i]} - candidate_increment[i];
      slot_kept[i] = slot_count[i] + 8'(slot_add[i]);
      slot_total[i] = slot_count[i] + {{5{slot_delta[i][2]}}, slot_delta[i]};
    end
  end

  // queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_count[i] <= 8'd0;
        slot_older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (write_a[i]) begin
          slot_valid[i] <= ~second_pick[LANE_A];
          slot_count[i] <= 8'(new_a_count);
        end else if (write_b[i]) begin
          slot_valid[i] <= ~second_pick[LANE_B];
          slot_count[i] <= 8'd1;
        end else if (issued[i]) begin
          slot_valid[i] <= slot_total[i] != 8'd0;
          slot_count[i] <= slot_total[i];
        end else if (slot_valid[i]) begin
          slot_count[i] <= slot_kept[i];
        end
        for (int j = i + 1; j < SLOTS; j++) begin
          if (write_any[i] & write_any[j]) begin
            slot_older[i][j] <= write_a[i];
          end else if (write_any[j]) begin
            slot_older[i][j] <= 1'b1;
          end else if (write_any[i]) begin
            slot_older[i][j] <= 1'b0;
          end else if (renew[j] & ~renew[i]) begin
            slot_older[i][j] <= 1'b1;
          end else if (renew[i] & ~renew[j]) begin
            slot_older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // clashes between entries, set when either is written
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (write_any[i] & write_any[j]) begin
          pair_clash[i][j] <= lane_clash;
        end else if (write_a[i] | write_a[j]) begin
          pair_clash[i][j] <= clash_a[write_a[i] ? j : i];
        end else if (write_b[i] | write_b[j]) begin
          pair_clash[i][j] <= clash_b[write_b[i] ? j : i];
        end
      end
    end
  end

  // entry contents, written only when an entry is taken
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clock;
    logic [39:0]      page_q;
    logic [WIDTH-1:0] index_q;

    hpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_any[i]),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      page_q <= write_a[i] ? new_a_page : new_b_page;
      index_q <= write_a[i] ? new_a_index : new_b_index;
    end

    assign slot_page[i] = page_q;
    assign slot_index[i] = index_q;
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_select <= '0;
      second_select <= '0;
      drop_full <= 2'd0;
      drop_blocked <= 2'd0;
    end else begin
      first_select <= first_pick;
      second_select <= second_pick;
      drop_full <= lost_full;
      drop_blocked <= lost_blocked;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      select_increment[k] <= candidate_increment[k];
    end
  end

  // new records kept for one cycle in case they issue
  hpm_clock_gate u_hold_a_gate (
    .clk         (clk),
    .enable      (new_a_valid),
    .test_enable (scan_en),
    .gclk        (hold_a_clock)
  );

  always_ff @(posedge hold_a_clock) begin
    hold_a_page <= new_a_page;
    hold_a_index <= new_a_index;
  end

  hpm_clock_gate u_hold_b_gate (
    .clk         (clk),
    .enable      (new_b_valid),
    .test_enable (scan_en),
    .gclk        (hold_b_clock)
  );

  always_ff @(posedge hold_b_clock) begin
    hold_b_page <= new_b_page;
    hold_b_index <= new_b_index;
  end

  // S3: contents of the issued groups; an issued entry is not rewritten before the next edge
  always_comb begin
    candidate_page[LANE_A] = hold_a_page;
    candidate_page[LANE_B] = hold_b_page;
    candidate_index[LANE_A] = hold_a_index;
    candidate_index[LANE_B] = hold_b_index;
    for (int k = 0; k < SLOTS; k++) begin
      candidate_page[k] = slot_page[k];
      candidate_index[k] = slot_index[k];
    end
  end

  always_comb begin
    first_page = '0;
    first_index = '0;
    first_increment = 3'd0;
    second_page = '0;
    second_index = '0;
    second_increment = 3'd0;
    for (int k = 0; k < CANDIDATES; k++) begin
      first_page = first_page | (first_select[k] ? candidate_page[k] : 40'd0);
      first_index = first_index | (first_select[k] ? candidate_index[k] : '0);
      first_increment = first_increment | (first_select[k] ? select_increment[k] : 3'd0);
      second_page = second_page | (second_select[k] ? candidate_page[k] : 40'd0);
      second_index = second_index | (second_select[k] ? candidate_index[k] : '0);
      second_increment = second_increment | (second_select[k] ? select_increment[k] : 3'd0);
    end
  end

  assign first_valid = |first_select;
  assign second_valid = |second_select;

endmodule
