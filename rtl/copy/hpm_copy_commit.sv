module hpm_copy_commit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   request,
  input  logic [319:0] slot_page,
  input  logic [319:0] slot_frame,
  output logic [7:0]   grant,
  output logic [7:0]   ack,
  output logic         cmt_req,
  input  logic         cmt_ack,
  output logic [39:0]  cmt_far_page,
  output logic [39:0]  cmt_near_frame
);

  logic       ack_q;
  logic       port_free;
  logic       any;
  logic [2:0] winner;
  logic [2:0] owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= cmt_ack;
    end
  end

  // a new request waits until the previous acknowledge has fallen
  assign port_free = ~cmt_req & ~ack_q;

  // lowest slot first
  hpm_copy_lowest #(
    .GROUPS     (2),
    .GROUP_SIZE (4)
  ) u_winner (
    .bits  (request),
    .any   (any),
    .index (winner)
  );

  always_comb begin
    grant = '0;
    grant[winner] = any & port_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_req <= 1'b0;
    end else if (any && port_free) begin
      cmt_req <= 1'b1;
    end else if (ack_q) begin
      cmt_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (any && port_free) begin
      owner          <= winner;
      cmt_far_page   <= slot_page[40*winner +: 40];
      cmt_near_frame <= slot_frame[40*winner +: 40];
    end
  end

  // the slot frees on the acknowledge
  always_comb begin
    ack = '0;
    ack[owner] = cmt_req & ack_q;
  end

endmodule
