module hpm_slice_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_clear,
  input  logic        first_valid,
  input  logic [10:0] first_index,
  input  logic [2:0]  first_increment,
  input  logic        second_valid,
  input  logic [10:0] second_index,
  input  logic [2:0]  second_increment,
  input  logic [15:0] threshold,
  output logic [7:0]  sweep_done,
  output logic        first_reached,
  output logic        second_reached
);

  logic        clear_q;
  logic        first_valid_q;
  logic [10:0] first_index_q;
  logic [2:0]  first_increment_q;
  logic        second_valid_q;
  logic [10:0] second_index_q;
  logic [2:0]  second_increment_q;
  logic [7:0]  first_hit;
  logic [7:0]  second_hit;
  logic [63:0] result [8];
  logic [7:0]  first_bank_s5;
  logic [7:0]  first_bank_s6;
  logic [1:0]  first_counter_s5;
  logic [1:0]  first_counter_s6;
  logic [7:0]  second_bank_s5;
  logic [7:0]  second_bank_s6;
  logic [1:0]  second_counter_s5;
  logic [1:0]  second_counter_s6;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [15:0] first_count;
  logic [15:0] second_count;

  // groups registered beside the row's banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      clear_q <= epoch_clear;
      first_valid_q <= first_valid;
      second_valid_q <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_index_q <= first_index;
    first_increment_q <= first_increment;
    second_index_q <= second_index;
    second_increment_q <= second_increment;
  end

  // bank decode; the issue rule keeps the two groups in different banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        lane_valid;
    logic [5:0]  lane_word;
    logic [1:0]  lane_counter;
    logic [2:0]  lane_increment;

    assign first_hit[b] = first_valid_q & (first_index_q[10:8] == 3'(b));
    assign second_hit[b] = second_valid_q & (second_index_q[10:8] == 3'(b));
    assign lane_valid = first_hit[b] | second_hit[b];
    assign lane_word = first_hit[b] ? first_index_q[7:2] : second_index_q[7:2];
    assign lane_counter = first_hit[b] ? first_index_q[1:0] : second_index_q[1:0];
    assign lane_increment = first_hit[b] ? first_increment_q : second_increment_q;

    hpm_slice_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .epoch_clear    (clear_q),
      .lane_valid     (lane_valid),
      .lane_word      (lane_word),
      .lane_counter   (lane_counter),
      .lane_increment (lane_increment),
      .sweep_done     (sweep_done[b]),
      .result         (result[b])
    );
  end

  // bank and counter of each group, kept until its word is written
  always_ff @(posedge clk) begin
    first_bank_s5 <= first_hit;
    first_bank_s6 <= first_bank_s5;
    first_counter_s5 <= first_index_q[1:0];
    first_counter_s6 <= first_counter_s5;
    second_bank_s5 <= second_hit;
    second_bank_s6 <= second_bank_s5;
    second_counter_s5 <= second_index_q[1:0];
    second_counter_s6 <= second_counter_s5;
  end

  // new counter values against the threshold
  always_comb begin
    first_word = 64'd0;
    second_word = 64'd0;
    for (int b = 0; b < 8; b++) begin
      first_word = first_word | (first_bank_s6[b] ? result[b] : 64'd0);
      second_word = second_word | (second_bank_s6[b] ? result[b] : 64'd0);
    end
  end

  assign first_count = first_word[16*first_counter_s6 +: 16];
  assign second_count = second_word[16*second_counter_s6 +: 16];

  always_ff @(posedge clk) begin
    first_reached <= first_count >= threshold;
    second_reached <= second_count >= threshold;
  end

endmodule
