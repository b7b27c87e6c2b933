module hpm_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [15:0]  command_addr,
  input  logic [31:0]  command_wdata,
  output logic         response_valid,
  output logic [31:0]  response_data,
  output logic         track_enable,
  output logic         launch_enable,
  output logic [2:0]   pass_limit,
  output logic [15:0]  drain_cycles,
  output logic         epoch_restart,
  output logic [31:0]  epoch_length,
  output logic         slice_write,
  output logic [3:0]   slice_addr,
  output logic [39:0]  slice_wdata,
  output logic [3:0]   slice_read_addr,
  input  logic [159:0] slice_rdata,
  output logic [1:0]   copy_read_addr,
  input  logic [31:0]  copy_rdata,
  output logic         free_push,
  output logic [39:0]  free_push_frame,
  input  logic [9:0]   heap_count,
  input  logic [8:0]   free_count,
  input  logic [7:0]   busy_slots,
  input  logic [255:0] counters
);

  localparam logic [1:0] READ_ZERO  = 2'd0;
  localparam logic [1:0] READ_LOCAL = 2'd1;
  localparam logic [1:0] READ_SLICE = 2'd2;
  localparam logic [1:0] READ_COPY  = 2'd3;

  // command register at the center
  logic        arrived;
  logic        arrived_write;
  logic [15:0] arrived_addr;
  logic [31:0] arrived_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      arrived_write <= command_write;
      arrived_addr <= command_addr;
      arrived_wdata <= command_wdata;
    end
  end

  // decode into a second register
  logic       seed_range;
  logic       slice_counter_range;
  logic       counter_range;
  logic       copy_counter_range;
  logic       local_range;
  logic [4:0] local_select;

  assign seed_range = (arrived_addr >= 16'h0008) & (arrived_addr <= 16'h0011);
  assign slice_counter_range = (arrived_addr[15:5] == 11'h001) & (arrived_addr[2:0] <= 3'd4);
  assign counter_range = (arrived_addr[15:3] == 13'h0008);
  assign copy_counter_range = (arrived_addr[15:2] == 14'h0014);

  always_comb begin
    local_range = 1'b1;
    local_select = 5'd0;
    if (arrived_addr <= 16'h0006) begin
      local_select = arrived_addr[4:0];
    end else if (arrived_addr == 16'h0012) begin
      local_select = 5'd7;
    end else if (arrived_addr == 16'h0014) begin
      local_select = 5'd8;
    end else if (counter_range) begin
      local_select = 5'd9 + {2'd0, arrived_addr[2:0]};
    end else begin
      local_range = 1'b0;
    end
  end

  logic        valid;
  logic        write;
  logic [31:0] wdata;
  logic        is_seed;
  logic [2:0]  seed_row;
  logic        seed_high;
  logic        is_slice_counter;
  logic        is_copy_counter;
  logic        is_local;
  logic [4:0]  local_index;
  logic [1:0]  slice_index;
  logic [2:0]  counter_index;
  logic        write_control;
  logic        write_epoch;
  logic        write_threshold;
  logic        write_shift;
  logic        write_pass;
  logic        write_drain;
  logic        write_free_low;
  logic        write_free_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      write <= arrived_write;
      wdata <= arrived_wdata;
      is_seed <= seed_range;
      seed_row <= 3'(arrived_addr[4:1] - 4'd4);
      seed_high <= arrived_addr[0];
      is_slice_counter <= slice_counter_range;
      is_copy_counter <= copy_counter_range;
      is_local <= local_range;
      local_index <= local_select;
      slice_index <= arrived_addr[4:3];
      counter_index <= arrived_addr[2:0];
      write_control <= arrived_write & (arrived_addr == 16'h0000);
      write_epoch <= arrived_write & (arrived_addr == 16'h0002);
      write_threshold <= arrived_write & (arrived_addr == 16'h0003);
      write_shift <= arrived_write & (arrived_addr == 16'h0004);
      write_pass <= arrived_write & (arrived_addr == 16'h0005);
      write_drain <= arrived_write & (arrived_addr == 16'h0006);
      write_free_low <= arrived_write & (arrived_addr == 16'h0012);
      write_free_push <= arrived_write & (arrived_addr == 16'h0013);
    end
  end

  logic do_write;
  logic do_read;
  logic write_seed;
  logic write_slice;

  assign do_write = valid & write;
  assign do_read = valid & ~write;
  assign write_seed = do_write & is_seed;
  assign write_slice = write_seed | (valid & (write_threshold | write_shift));

  // register file, clocked on writes and in reset
  logic        file_clk;
  logic [1:0]  control;
  logic [15:0] threshold;
  logic [3:0]  time_shift;
  logic [31:0] free_low;
  logic [39:0] seed [5];
  logic [39:0] seed_current;
  logic [39:0] seed_written;

  hpm_clock_gate u_regfile_gate (
    .clk         (clk),
    .enable      (do_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (file_clk)
  );

  always_comb begin
    case (seed_row)
      3'd0: seed_current = seed[0];
      3'd1: seed_current = seed[1];
      3'd2: seed_current = seed[2];
      3'd3: seed_current = seed[3];
      default: seed_current = seed[4];
    endcase
    seed_written = seed_current;
    if (seed_high) begin
      seed_written[39:32] = wdata[7:0];
    end else begin
      seed_written[31:0] = wdata;
    end
  end

  always_ff @(posedge file_clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      epoch_length <= 32'd65536;
      threshold <= 16'd256;
      time_shift <= 4'd0;
      pass_limit <= 3'd4;
      drain_cycles <= 16'd4096;
      free_low <= 32'd0;
      for (int r = 0; r < 5; r++) begin
        seed[r] <= 40'd0;
      end
    end else if (valid) begin
      if (write_control) begin
        control <= wdata[1:0];
      end
      if (write_epoch) begin
        epoch_length <= (wdata < 32'd1024) ? 32'd1024 : wdata;
      end
      if (write_threshold) begin
        threshold <= wdata[15:0];
      end
      if (write_shift) begin
        time_shift <= wdata[3:0];
      end
      if (write_pass) begin
        pass_limit <= wdata[2:0];
      end
      if (write_drain) begin
        drain_cycles <= wdata[15:0];
      end
      if (write_free_low) begin
        free_low <= wdata;
      end
      for (int r = 0; r < 5; r++) begin
        if (write_seed && seed_row == 3'(r)) begin
          seed[r] <= seed_written;
        end
      end
    end
  end

  always_ff @(posedge file_clk) begin
    if (!rst_n) begin
      slice_addr <= 4'd0;
      slice_wdata <= 40'd0;
      free_push_frame <= 40'd0;
    end else begin
      if (write_slice) begin
        if (is_seed) begin
          slice_addr <= {1'b0, seed_row};
          slice_wdata <= seed_written;
        end else if (write_threshold) begin
          slice_addr <= 4'd8;
          slice_wdata <= {24'd0, wdata[15:0]};
        end else begin
          slice_addr <= 4'd9;
          slice_wdata <= {36'd0, wdata[3:0]};
        end
      end
      if (valid && write_free_push) begin
        free_push_frame <= {wdata[7:0], free_low};
      end
    end
  end

  assign track_enable = control[0];
  assign launch_enable = control[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_write <= 1'b0;
      epoch_restart <= 1'b0;
      free_push <= 1'b0;
    end else begin
      slice_write <= write_slice;
      epoch_restart <= valid & write_epoch;
      free_push <= valid & write_free_push;
    end
  end

  // drain window, counted from the copy engine's first cycle out of reset up to 65,536
  logic        drain_rst_n;
  logic [16:0] drain_count;

  always_ff @(posedge clk) begin
    drain_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!drain_rst_n) begin
      drain_count <= 17'd0;
    end else if (!drain_count[16]) begin
      drain_count <= drain_count + 17'd1;
    end
  end

  // read select, partition answers, final choice
  logic [1:0]  read_kind;
  logic [4:0]  read_local;
  logic [1:0]  read_slice;
  logic        read_high;
  logic [4:0]  step;
  logic [31:0] local_data;
  logic [31:0] local_value;
  logic [31:0] status;
  logic [39:0] slice_capture [4];
  logic [31:0] copy_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
      slice_read_addr <= 4'd0;
      copy_read_addr <= 2'd0;
    end else begin
      step <= {step[3:0], valid};
      if (do_read && is_seed) begin
        slice_read_addr <= {1'b0, seed_row};
      end else if (do_read && is_slice_counter) begin
        slice_read_addr <= 4'd10 + {1'b0, counter_index};
      end
      if (do_read && is_copy_counter) begin
        copy_read_addr <= counter_index[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      read_local <= local_index;
      read_slice <= is_seed ? 2'd0 : slice_index;
      read_high <= is_seed & seed_high;
      if (write) begin
        read_kind <= READ_ZERO;
      end else if (is_local) begin
        read_kind <= READ_LOCAL;
      end else if (is_seed || is_slice_counter) begin
        read_kind <= READ_SLICE;
      end else if (is_copy_counter) begin
        read_kind <= READ_COPY;
      end else begin
        read_kind <= READ_ZERO;
      end
    end
  end

  assign status = {4'd0, {1'b0, drain_count} < {2'd0, drain_cycles}, busy_slots, free_count, heap_count};

  always_comb begin
    case (read_local)
      5'd0: local_value = {30'd0, control};
      5'd1: local_value = status;
      5'd2: local_value = epoch_length;
      5'd3: local_value = {16'd0, threshold};
      5'd4: local_value = {28'd0, time_shift};
      5'd5: local_value = {29'd0, pass_limit};
      5'd6: local_value = {16'd0, drain_cycles};
      5'd7: local_value = free_low;
      5'd8: local_value = {23'd0, free_count};
      5'd9: local_value = counters[31:0];
      5'd10: local_value = counters[63:32];
      5'd11: local_value = counters[95:64];
      5'd12: local_value = counters[127:96];
      5'd13: local_value = counters[159:128];
      5'd14: local_value = counters[191:160];
      5'd15: local_value = counters[223:192];
      5'd16: local_value = counters[255:224];
      default: local_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      local_data <= local_value;
    end
  end

  // the partitions answer two cycles after the select reaches them; one more cycle is left as margin
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_capture[s] <= slice_rdata[40*s +: 40];
    end
    copy_capture <= copy_rdata;
  end

  logic [39:0] slice_value;

  assign slice_value = slice_capture[read_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= step[4];
    end
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      case (read_kind)
        READ_LOCAL: response_data <= local_data;
        READ_SLICE: response_data <= read_high ? {24'd0, slice_value[39:32]} : slice_value[31:0];
        READ_COPY: response_data <= copy_capture;
        default: response_data <= 32'd0;
      endcase
    end
  end

endmodule
