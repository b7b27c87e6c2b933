module hpm_slice_hash #(
  parameter int ROW = 0
) (
  input  logic [39:0] page,
  input  logic [39:0] seed,
  output logic [10:0] index
);

  // index bit j of row r is the parity of the key under MASK[r][j]
  localparam logic [39:0] MASK [5][11] = '{
    '{40'h545aa0d9bd, 40'h38af440078, 40'ha6ed74a827, 40'hf588437bbe, 40'h08d6121d2c, 40'h5c43c45fc3,
      40'h4209b29253, 40'h947da87969, 40'hb875291cc9, 40'h28a8581447, 40'hb88f420900},
    '{40'h5cac23c31c, 40'hf990494dfa, 40'h549500a0c5, 40'he1428393e4, 40'h2b06866c2c, 40'hf6a3d79696,
      40'h5551acbc6d, 40'hec581851a2, 40'h9db2dbaaf1, 40'hd60e38b052, 40'hbb49c6a410},
    '{40'h48f5222765, 40'hf786cef40e, 40'h39d8cbfe1c, 40'h68570dbdf3, 40'h65c48e0c66, 40'hdaaa292a63,
      40'h2b702cefe4, 40'h2359e07aaf, 40'hdd30b6e727, 40'h4181576bfa, 40'had48fb126b},
    '{40'h126c5fb51a, 40'h77366e51e2, 40'h6ce29c7d30, 40'hc4ca38e3cb, 40'h7203838012, 40'h73d575291b,
      40'hd4cc962558, 40'haeb3c2415f, 40'h4e835cead3, 40'hb98637ca77, 40'h364626e504},
    '{40'h15eb378415, 40'h39a6f41edb, 40'hada61d6b75, 40'hdd1ad230ed, 40'h23ce6db673, 40'ha02b26faaa,
      40'h9ffdff2dc1, 40'he41b728336, 40'hab9b2629f4, 40'h54c465f22a, 40'h6c2a936e09}
  };

  logic [39:0] key;

  assign key = page ^ seed;

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      index[j] = ^(key & MASK[ROW][j]);
    end
  end

endmodule
