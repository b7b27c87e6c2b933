module hpm_copy (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_flop0_q));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain0_flop0_q),
    .QN(chain0_flop1_q));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain0_flop1_q),
    .QN(chain0_flop2_q));
 assign scan_out[0] = chain0_flop2_q;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_flop0_q));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain1_flop0_q),
    .QN(chain1_flop1_q));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain1_flop1_q),
    .QN(chain1_flop2_q));
 assign scan_out[1] = chain1_flop2_q;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_flop0_q));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain2_flop0_q),
    .QN(chain2_flop1_q));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain2_flop1_q),
    .QN(chain2_flop2_q));
 assign scan_out[2] = chain2_flop2_q;
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_flop0_q));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(1'b0),
    .SI(chain3_flop0_q),
    .QN(chain3_flop1_q));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain3_flop1_q),
    .QN(chain3_flop2_q));
 assign scan_out[3] = chain3_flop2_q;
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_flop0_q));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain4_flop0_q),
    .QN(chain4_flop1_q));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain4_flop1_q),
    .QN(chain4_flop2_q));
 assign scan_out[4] = chain4_flop2_q;
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_flop0_q));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain5_flop0_q),
    .QN(chain5_flop1_q));
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain5_flop1_q),
    .QN(chain5_flop2_q));
 INVx1_ASAP7_75t_L chain5_inverter (.A(chain5_flop2_q),
    .Y(chain5_out));
 assign scan_out[5] = chain5_out;
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_flop0_q));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain6_flop0_q),
    .QN(chain6_flop1_q));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain6_flop1_q),
    .QN(chain6_flop2_q));
 assign scan_out[6] = chain6_flop2_q;
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_flop0_q));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain7_flop0_q),
    .QN(chain7_flop1_q));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain7_flop1_q),
    .QN(chain7_flop2_q));
 assign scan_out[7] = chain7_flop2_q;
endmodule
