module hpm_copy_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] drain_cycles,
  input  logic        return_event,
  output logic        credit,
  output logic        drain_done
);

  logic [3:0]  owed;
  logic        send;
  logic [15:0] drain_count;

  // 8 credits are owed when reset ends, then one per return
  assign send = (owed != 4'd0) | return_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= 4'd8;
      credit <= 1'b0;
    end else begin
      owed   <= owed + {3'd0, return_event} - {3'd0, send};
      credit <= send;
    end
  end

  // drain window after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_done  <= 1'b0;
    end else begin
      if (drain_count != 16'hffff) begin
        drain_count <= drain_count + 16'd1;
      end
      if (drain_count >= drain_cycles) begin
        drain_done <= 1'b1;
      end
    end
  end

endmodule
