module hpm_copy_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         arrive,
  input  logic         push,
  input  logic [6:0]   push_tag,

  output logic         read_enable,
  output logic [6:0]   read_line,
  input  logic [511:0] read_data,

  output logic [6:0]   lookup_tag,
  input  logic [2:0]   lookup_slot,
  input  logic [5:0]   lookup_line,
  input  logic [319:0] slot_frame,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [51:0]  wr_addr,
  output logic [511:0] wr_data,

  output logic         done_valid,
  output logic [6:0]   done_tag,
  output logic [2:0]   done_slot
);

  logic         waiting;
  logic [6:0]   head_tag;
  logic         read_valid;
  logic [6:0]   read_tag;
  logic         skid_full;
  logic         skid_push;
  logic [51:0]  near_addr;
  logic [573:0] skid_out;

  // lines in arrival order
  hpm_copy_arrival u_arrival (
    .clk       (clk),
    .rst_n     (rst_n),
    .write     (arrive),
    .push      (push),
    .push_tag  (push_tag),
    .not_empty (waiting),
    .pop       (read_enable),
    .head_tag  (head_tag)
  );

  // the register files hold their output until the next read, so a stalled line waits at their pins
  assign read_enable = waiting & (~read_valid | ~skid_full);
  assign read_line   = head_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable | (read_valid & skid_full);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_tag <= head_tag;
    end
  end

  // near address
  assign lookup_tag = read_tag;
  assign near_addr  = {slot_frame[40*lookup_slot +: 40], lookup_line, 6'd0};
  assign skid_push  = read_valid & ~skid_full;

  hpm_copy_skid #(
    .WIDTH (574)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (skid_push),
    .push_data ({lookup_slot, read_tag, near_addr, read_data}),
    .full      (skid_full),
    .out_valid (wr_valid),
    .out_ready (wr_ready),
    .out_data  (skid_out)
  );

  assign wr_data = skid_out[511:0];
  assign wr_addr = skid_out[563:512];

  // accepted writes free their line a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= wr_valid & wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    done_tag  <= skid_out[570:564];
    done_slot <= skid_out[573:571];
  end

endmodule
