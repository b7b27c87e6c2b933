`timescale 1ns / 1ps

module scan_tb_hpm_slice;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  hpm_slice u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
