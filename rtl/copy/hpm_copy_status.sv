module hpm_copy_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit_event,
  input  logic [7:0]  limit_events,
  input  logic        poison_event,
  input  logic        drop_event,
  input  logic [1:0]  read_select,
  output logic [31:0] read_data
);

  logic        commit_q;
  logic [7:0]  limit_q;
  logic        poison_q;
  logic        drop_q;
  logic [3:0]  limit_sum;
  logic [31:0] commits;
  logic [31:0] limit_aborts;
  logic [31:0] poison_aborts;
  logic [31:0] dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      limit_q  <= '0;
      poison_q <= 1'b0;
      drop_q   <= 1'b0;
    end else begin
      commit_q <= commit_event;
      limit_q  <= limit_events;
      poison_q <= poison_event;
      drop_q   <= drop_event;
    end
  end

  // several slots can reach the pass limit in one cycle
  always_comb begin
    limit_sum = '0;
    for (int s = 0; s < 8; s++) begin
      limit_sum = limit_sum + {3'd0, limit_q[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commits       <= '0;
      limit_aborts  <= '0;
      poison_aborts <= '0;
      dropped       <= '0;
    end else begin
      commits       <= commits + {31'd0, commit_q};
      limit_aborts  <= limit_aborts + {28'd0, limit_sum};
      poison_aborts <= poison_aborts + {31'd0, poison_q};
      dropped       <= dropped + {31'd0, drop_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      case (read_select)
        2'd0:    read_data <= commits;
        2'd1:    read_data <= limit_aborts;
        2'd2:    read_data <= poison_aborts;
        default: read_data <= dropped;
      endcase
    end
  end

endmodule
