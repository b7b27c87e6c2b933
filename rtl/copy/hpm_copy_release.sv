module hpm_copy_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   request,
  input  logic [319:0] slot_frame,
  output logic [7:0]   grant,
  output logic         free_valid,
  output logic [39:0]  free_frame
);

  logic       any;
  logic [2:0] winner;

  // one frame a cycle, lowest slot first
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
    grant[winner] = any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= any;
    end
  end

  always_ff @(posedge clk) begin
    if (any) begin
      free_frame <= slot_frame[40*winner +: 40];
    end
  end

endmodule
