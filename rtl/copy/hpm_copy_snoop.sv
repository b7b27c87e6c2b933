module hpm_copy_snoop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   snp_valid,
  input  logic [319:0] snp_page,
  input  logic [47:0]  snp_line,
  input  logic [7:0]   slot_busy,
  input  logic [319:0] slot_page,
  output logic [63:0]  hit,
  output logic [47:0]  line
);

  logic [7:0]   record_valid;
  logic [319:0] record_page;
  logic [47:0]  record_line;
  logic [63:0]  match;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_page <= snp_page;
    record_line <= snp_line;
  end

  // page compare, bit 8*slot + record
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        match[8*s+k] = record_valid[k] & slot_busy[s] & (record_page[40*k +: 40] == slot_page[40*s +: 40]);
      end
    end
  end

  // match registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit <= match;
    end
  end

  always_ff @(posedge clk) begin
    line <= record_line;
  end

endmodule
