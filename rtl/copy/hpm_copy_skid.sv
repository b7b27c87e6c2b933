module hpm_copy_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;
  logic             pop;
  logic             load_head;
  logic             load_spare;
  logic             head_clk;
  logic             spare_clk;

  // out_ready steers the entries directly, and the producer sees only the registered full flag
  assign pop        = head_valid & out_ready;
  assign load_head  = (pop | ~head_valid) & (spare_valid | push);
  assign load_spare = push & head_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= (head_valid & ~pop) | spare_valid | push;
      spare_valid <= (spare_valid & ~pop) | load_spare;
    end
  end

  // data entries
  hpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  hpm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare <= push_data;
  end

  assign full      = spare_valid;
  assign out_valid = head_valid;
  assign out_data  = head;

endmodule
