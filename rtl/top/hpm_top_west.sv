module hpm_top_west (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_req,
  input  logic        pin_write,
  input  logic [15:0] pin_addr,
  input  logic [31:0] pin_wdata,
  output logic        pin_ack,
  output logic [31:0] pin_rdata,
  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  logic        edge_req;
  logic        edge_write;
  logic [15:0] edge_addr;
  logic [31:0] edge_wdata;
  logic        pending;
  logic        ack_seen;
  logic        accept;
  logic        return_valid;
  logic [31:0] return_data;

  // the request is still high in the ack cycle and the one after it, so pending
  // covers both before a new request is taken
  assign accept = edge_req & ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_req <= 1'b0;
      pending <= 1'b0;
      ack_seen <= 1'b0;
      command_valid <= 1'b0;
      return_valid <= 1'b0;
      pin_ack <= 1'b0;
    end else begin
      edge_req <= pin_req;
      ack_seen <= pin_ack;
      if (accept) begin
        pending <= 1'b1;
      end else if (ack_seen) begin
        pending <= 1'b0;
      end
      command_valid <= accept;
      return_valid <= response_valid;
      pin_ack <= return_valid;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    edge_write <= pin_write;
    edge_addr <= pin_addr;
    edge_wdata <= pin_wdata;
  end

  // stage halfway to the center, both directions
  always_ff @(posedge clk) begin
    if (accept) begin
      command_write <= edge_write;
      command_addr <= edge_addr;
      command_wdata <= edge_wdata;
    end
    if (response_valid) begin
      return_data <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_rdata <= 32'd0;
    end else if (return_valid) begin
      pin_rdata <= return_data;
    end
  end

endmodule
