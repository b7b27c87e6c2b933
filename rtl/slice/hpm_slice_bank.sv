module hpm_slice_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_clear,
  input  logic        lane_valid,
  input  logic [5:0]  lane_word,
  input  logic [1:0]  lane_counter,
  input  logic [2:0]  lane_increment,
  output logic        sweep_done,
  output logic [63:0] result
);

  logic [63:0] flags;
  logic        clearing;
  logic [6:0]  pointer;
  logic        clear_now;
  logic [6:0]  pointer_live;
  logic        pointer_done;
  logic        pointer_halved;
  logic        sweep_valid;
  logic        advance;
  logic [6:0]  pointer_next;
  logic [63:0] flags_next;
  logic        clearing_next;
  logic        op_valid;
  logic [5:0]  op_word;
  logic        op_fresh;
  logic        flag_enable;
  logic        flag_clock;

  logic        same_command;
  logic        same_pending;
  logic [2:0]  op_add [4];
  logic [3:0]  op_mask;

  logic        command_valid;
  logic [5:0]  command_word;
  logic        command_halve;
  logic        command_zero;
  logic        command_pending;
  logic        command_forward;
  logic [2:0]  command_add [4];
  logic [3:0]  command_mask;

  logic [63:0] ram_data;
  logic [63:0] held;
  logic [63:0] base;
  logic [15:0] prepared [4];
  logic [16:0] sum [4];
  logic [63:0] updated;

  logic        pending_valid;
  logic [5:0]  pending_word;
  logic [63:0] pending_data;
  logic [3:0]  pending_mask;
  logic        pending_clock;
  logic [63:0] written_data;
  logic        written_clock;
  logic [63:0] write_mask;

  // flags and sweep pointer seen by this cycle's operation; a strobe clears them first
  assign clear_now = epoch_clear & ~clearing;
  assign pointer_live = clear_now ? 7'd0 : pointer;
  assign pointer_done = pointer_live[6];
  assign pointer_halved = flags[pointer[5:0]] & ~clear_now;

  // the sweep walks the words in order, steps over words the lanes have halved,
  // and halves the others in cycles the lanes leave free
  assign sweep_valid = ~lane_valid & ~pointer_done & ~pointer_halved;
  assign advance = ~pointer_done & (pointer_halved | ~lane_valid);
  assign pointer_next = advance ? pointer_live + 7'd1 : pointer_live;

  assign op_valid = lane_valid | sweep_valid;
  assign op_word = lane_valid ? lane_word : pointer_live[5:0];
  assign op_fresh = lane_valid ? (~flags[lane_word] | clear_now) : 1'b1;

  always_comb begin
    flags_next = clear_now ? 64'd0 : flags;
    if (op_valid) begin
      flags_next[op_word] = 1'b1;
    end
  end

  assign clearing_next = clearing & ~pointer_next[6];
  assign sweep_done = pointer[6];

  // flags, pointer and the clearing state
  assign flag_enable = op_valid | advance | clear_now | ~rst_n;

  hpm_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gclk        (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (!rst_n) begin
      flags <= 64'd0;
      pointer <= 7'd0;
      clearing <= 1'b1;
    end else begin
      flags <= flags_next;
      pointer <= pointer_next;
      clearing <= clearing_next;
    end
  end

  // word compares against the two writes in flight
  assign same_command = command_valid & (command_word == op_word);
  assign same_pending = pending_valid & (pending_word == op_word);

  // read command, with the addend of every counter and the write mask
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      op_add[c] = (lane_valid && lane_counter == 2'(c)) ? lane_increment : 3'd0;
      op_mask[c] = ~lane_valid | op_fresh | (lane_counter == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_word <= 6'd0;
      command_halve <= 1'b0;
      command_zero <= 1'b0;
      command_pending <= 1'b0;
      command_forward <= 1'b0;
    end else begin
      command_valid <= op_valid;
      command_word <= op_word;
      command_halve <= op_valid & op_fresh & ~clearing;
      command_zero <= op_valid & op_fresh & clearing;
      command_pending <= op_valid & same_command;
      command_forward <= op_valid & (same_command | same_pending);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      command_add[c] <= op_add[c];
    end
    command_mask <= op_mask;
  end

  hpm_sram_64x64 u_ram (
    .clk     (clk),
    .rd_en   (op_valid),
    .rd_addr (op_word),
    .rd_data (ram_data),
    .wr_en   (pending_valid),
    .wr_addr (pending_word),
    .wr_data (pending_data),
    .wr_mask (write_mask)
  );

  // word forward from the two writes still in flight
  assign held = command_pending ? pending_data : written_data;
  assign base = command_forward ? held : ram_data;

  // lazy halving, or zero while the bank is cleared after reset, then the
  // saturating add; every counter has its own adder to keep the select off the path
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (command_zero) begin
        prepared[c] = 16'd0;
      end else if (command_halve) begin
        prepared[c] = {1'b0, base[16*c+1 +: 15]};
      end else begin
        prepared[c] = base[16*c +: 16];
      end
      sum[c] = {1'b0, prepared[c]} + {14'd0, command_add[c]};
      updated[16*c +: 16] = sum[c][16] ? 16'hffff : sum[c][15:0];
    end
  end

  // write register, one cycle ahead of the macro write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= command_valid;
    end
  end

  hpm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_word <= command_word;
    pending_data <= updated;
    pending_mask <= command_mask;
  end

  // copy of the word being written, for reads issued in the same cycle
  hpm_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (pending_valid),
    .test_enable (scan_en),
    .gclk        (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_data <= pending_data;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_mask[16*c +: 16] = {16{pending_mask[c]}};
    end
  end

  assign result = pending_data;

endmodule
