module hpm_copy_lowest #(
  parameter int GROUPS     = 8,
  parameter int GROUP_SIZE = 8
) (
  input  logic [GROUPS*GROUP_SIZE-1:0]         bits,
  output logic                                 any,
  output logic [$clog2(GROUPS*GROUP_SIZE)-1:0] index
);

  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);

  logic [GROUPS-1:0]      group_any;
  logic [GROUP_BITS-1:0]  group_index;
  logic [GROUP_SIZE-1:0]  members;
  logic [MEMBER_BITS-1:0] member_index;

  // group summaries
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign any = |group_any;

  // lowest group with a set bit
  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = g[GROUP_BITS-1:0];
      end
    end
  end

  assign members = bits[group_index*GROUP_SIZE +: GROUP_SIZE];

  // lowest bit inside it
  always_comb begin
    member_index = '0;
    for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
      if (members[m]) begin
        member_index = m[MEMBER_BITS-1:0];
      end
    end
  end

  assign index = {group_index, member_index};

endmodule
