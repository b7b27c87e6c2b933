module hpm_copy_arrival (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic       push,
  input  logic [6:0] push_tag,
  output logic       not_empty,
  input  logic       pop,
  output logic [6:0] head_tag
);

  logic [6:0] entry [128];
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       full;

  // an entry stands for a buffer line, so 128 entries never overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + {7'd0, push};
      read_pointer  <= read_pointer + {7'd0, pop};
    end
  end

  // every return is written at the tail and only a kept one moves it, which keeps the late keep decision off
  // the entry enables
  assign full = (write_pointer[6:0] == read_pointer[6:0]) & (write_pointer[7] != read_pointer[7]);

  always_ff @(posedge clk) begin
    if (write && !full) begin
      entry[write_pointer[6:0]] <= push_tag;
    end
  end

  assign not_empty = write_pointer != read_pointer;
  assign head_tag  = entry[read_pointer[6:0]];

endmodule
