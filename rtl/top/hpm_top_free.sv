module hpm_top_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [39:0] push_frame,
  input  logic        abort_valid,
  input  logic [39:0] abort_frame,
  input  logic        pop,
  output logic        head_valid,
  output logic [39:0] head_frame,
  output logic [8:0]  count,
  output logic [31:0] refused
);

  // the register port sees the queue full here, so frames of all eight copy slots always fit
  localparam logic [8:0] PUSH_LIMIT = 9'd248;

  logic        abort_pending;
  logic [39:0] abort_data;
  logic        push_pending;
  logic [39:0] push_data;
  logic        fetch_pending;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;

  logic        push_accept;
  logic        push_refuse;
  logic        write_abort;
  logic        write_push;
  logic        fetch;
  logic        refuse_seen;
  logic [8:0]  count_change;

  logic        ram_en;
  logic        ram_write;
  logic [63:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign push_accept = push_valid & (count < PUSH_LIMIT);
  assign push_refuse = push_valid & ~push_accept;

  always_comb begin
    case ({push_accept, abort_valid, pop})
      3'b001: count_change = 9'h1ff;
      3'b010, 3'b100: count_change = 9'd1;
      3'b011, 3'b101: count_change = 9'd0;
      3'b110: count_change = 9'd2;
      3'b111: count_change = 9'd1;
      default: count_change = 9'd0;
    endcase
  end

  // port priority is aborted frames, then register pushes, then the head prefetch
  assign write_abort = abort_pending;
  assign write_push = push_pending & ~abort_pending;
  assign fetch = ~abort_pending & ~push_pending & ~fetch_pending & (stored != 9'd0) & (~head_valid | pop);

  assign ram_en = write_abort | write_push | fetch;
  assign ram_write = write_abort | write_push;
  assign ram_wdata = {24'd0, write_abort ? abort_data : push_data};

  hpm_sram_256x64 u_free_ram (
    .clk   (clk),
    .en    (ram_en),
    .write (ram_write),
    .addr  (ram_write ? write_pointer : read_pointer),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      push_pending <= 1'b0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      count <= 9'd0;
      refuse_seen <= 1'b0;
      refused <= 32'd0;
    end else begin
      abort_pending <= abort_valid;
      fetch_pending <= fetch;

      if (push_accept) begin
        push_pending <= 1'b1;
      end else if (write_push) begin
        push_pending <= 1'b0;
      end

      if (ram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + {8'd0, ram_write} - {8'd0, fetch};

      if (fetch_pending) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end

      count <= count + count_change;

      refuse_seen <= push_refuse;
      if (refuse_seen) begin
        refused <= refused + 32'd1;
      end
    end
  end

  // frame registers, clocked only when one loads
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = abort_valid | push_accept | fetch_pending;

  hpm_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (abort_valid) begin
      abort_data <= abort_frame;
    end
    if (push_accept) begin
      push_data <= push_frame;
    end
    if (fetch_pending) begin
      head_frame <= ram_rdata[39:0];
    end
  end

endmodule
