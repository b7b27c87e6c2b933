module hpm_copy_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_line,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_line,
  output logic [511:0] read_data
);

  // eight register files, each holding 64 bits of every line
  for (genvar g = 0; g < 8; g++) begin : gen_stripe
    hpm_sram_128x64 u_stripe (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_line),
      .rd_data (read_data[64*g +: 64]),
      .wr_en   (write_enable),
      .wr_addr (write_line),
      .wr_data (write_data[64*g +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

endmodule
