module hpm_copy_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       enable,
  output logic [7:0] grant,
  output logic       issue,
  output logic [2:0] slot
);

  logic [2:0] last;
  logic [7:0] after_last;
  logic       after_any;
  logic [2:0] after_slot;
  logic       any;
  logic [2:0] first_slot;

  // round robin from the slot after the last grant
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      after_last[s] = request[s] & (3'(s) > last);
    end
  end

  hpm_copy_lowest #(
    .GROUPS     (2),
    .GROUP_SIZE (4)
  ) u_after (
    .bits  (after_last),
    .any   (after_any),
    .index (after_slot)
  );

  hpm_copy_lowest #(
    .GROUPS     (2),
    .GROUP_SIZE (4)
  ) u_first (
    .bits  (request),
    .any   (any),
    .index (first_slot)
  );

  assign slot  = after_any ? after_slot : first_slot;
  assign issue = any & enable;

  always_comb begin
    grant = '0;
    grant[slot] = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd7;
    end else if (issue) begin
      last <= slot;
    end
  end

endmodule
