module hpm_copy_tags (
  input  logic       clk,
  input  logic       rst_n,

  output logic       free_any,
  output logic [6:0] free_tag,
  input  logic       issue,
  input  logic [2:0] issue_slot,
  input  logic [5:0] issue_line,

  input  logic       return_known,
  input  logic [6:0] return_tag,
  input  logic [6:0] return_line,
  output logic       return_outstanding,
  output logic [2:0] return_slot,
  input  logic       return_release,

  input  logic [6:0] write_tag,
  output logic [2:0] write_slot,
  output logic [5:0] write_line,

  input  logic       done_valid,
  input  logic [6:0] done_tag
);

  logic [127:0] free;
  logic [127:0] outstanding;
  logic [2:0]   owner_slot [128];
  logic [5:0]   owner_line [128];

  // lowest free buffer line
  hpm_copy_lowest #(
    .GROUPS     (16),
    .GROUP_SIZE (8)
  ) u_free_line (
    .bits  (free),
    .any   (free_any),
    .index (free_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free        <= '1;
      outstanding <= '0;
    end else begin
      for (int t = 0; t < 128; t++) begin
        if (issue && (free_tag == 7'(t))) begin
          free[t]        <= 1'b0;
          outstanding[t] <= 1'b1;
        end
        if (return_known && (return_line == 7'(t))) begin
          outstanding[t] <= 1'b0;
        end
        if ((return_release && (return_line == 7'(t))) || (done_valid && (done_tag == 7'(t)))) begin
          free[t] <= 1'b1;
        end
      end
    end
  end

  // owner of each line
  always_ff @(posedge clk) begin
    for (int t = 0; t < 128; t++) begin
      if (issue && (free_tag == 7'(t))) begin
        owner_slot[t] <= issue_slot;
        owner_line[t] <= issue_line;
      end
    end
  end

  assign return_outstanding = outstanding[return_tag];
  assign return_slot        = owner_slot[return_tag];
  assign write_slot         = owner_slot[write_tag];
  assign write_line         = owner_line[write_tag];

endmodule
