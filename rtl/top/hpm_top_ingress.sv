module hpm_top_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] link_data,
  output logic [95:0] record_data,
  output logic [1:0]  write_valid,
  output logic [79:0] write_page,
  output logic [11:0] write_line
);

  logic [1:0]  record_valid;
  logic [46:0] record_a;
  logic [46:0] record_b;

  // edge register at the link pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 2'd0;
    end else begin
      record_valid <= {link_data[95], link_data[47]};
    end
  end

  always_ff @(posedge clk) begin
    record_a <= link_data[46:0];
    record_b <= link_data[94:48];
  end

  assign record_data = {record_valid[1], record_b, record_valid[0], record_a};

  // second stage in the north strip, write records only, towards the copy engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'd0;
    end else begin
      write_valid <= {record_valid[1] & record_b[46], record_valid[0] & record_a[46]};
    end
  end

  always_ff @(posedge clk) begin
    write_page <= {record_b[39:0], record_a[39:0]};
    write_line <= {record_b[45:40], record_a[45:40]};
  end

endmodule
