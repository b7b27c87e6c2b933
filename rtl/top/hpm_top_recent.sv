module hpm_top_recent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit_request,
  input  logic [39:0] commit_page,
  input  logic [39:0] intake_page,
  output logic        intake_hit,
  input  logic [39:0] launch_page,
  output logic        launch_hit
);

  localparam int ENTRIES = 16;

  logic                request_seen;
  logic                commit_start;
  logic [ENTRIES-1:0]  entry_valid;
  logic [39:0]         entry_page [ENTRIES];

  // a page joins the list when the commit request rises
  assign commit_start = commit_request & ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      entry_valid <= '0;
    end else begin
      request_seen <= commit_request;
      if (commit_start) begin
        entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      entry_page[0] <= commit_page;
      for (int i = 1; i < ENTRIES; i++) begin
        entry_page[i] <= entry_page[i-1];
      end
    end
  end

  always_comb begin
    intake_hit = 1'b0;
    launch_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      intake_hit = intake_hit | (entry_valid[i] & (entry_page[i] == intake_page));
      launch_hit = launch_hit | (entry_valid[i] & (entry_page[i] == launch_page));
    end
  end

endmodule
