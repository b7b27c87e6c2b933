module hpm_top (
  input  logic       clk,
  input  logic [1:0] n_rec0_data,
  output logic       n_rd_req_valid,
  output logic       s_wr_valid,
  output logic       s_cmt_req,
  input  logic       w_reg_req
);
endmodule
