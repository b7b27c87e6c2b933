module hpm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // broken on purpose: the second stage keeps its power-up value, so the internal reset never arrives
  always_ff @(posedge clk) begin
    meta <= d;
    q <= q;
  end

endmodule
