module hpm_top_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [31:0] length,
  output logic        epoch,
  output logic [31:0] epochs
);

  // counts down to zero, then strobes and reloads
  logic [31:0] remaining;
  logic [31:0] reload;
  logic        wrap;
  logic        epoch_seen;

  assign wrap = (remaining == 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 32'd65535;
      reload <= 32'd65535;
      epoch <= 1'b0;
      epoch_seen <= 1'b0;
      epochs <= 32'd0;
    end else begin
      if (restart) begin
        remaining <= length - 32'd1;
        reload <= length - 32'd1;
        epoch <= 1'b0;
      end else begin
        remaining <= wrap ? reload : remaining - 32'd1;
        epoch <= wrap;
      end
      epoch_seen <= epoch;
      if (epoch_seen) begin
        epochs <= epochs + 32'd1;
      end
    end
  end

endmodule
