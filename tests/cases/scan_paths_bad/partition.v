module partition (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1),
    .Y(net2));
 INVx1_ASAP7_75t_R input3 (.A(scan_in[1]),
    .Y(net3));
 BUFx4_ASAP7_75t_R rebuffer4 (.A(scan_en),
    .Y(net4));
 INVx2_ASAP7_75t_R rebuffer5 (.A(scan_en),
    .Y(net5));
 SDFHx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk),
    .QN(net6),
    .D(data_in[0]),
    .SE(net4),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(clk),
    .QN(net7),
    .D(net2),
    .SE(net4),
    .SI(net6));
 SDFHx1_ASAP7_75t_R \state[2]$_DFF_P_  (.CLK(clk),
    .QN(net8),
    .D(data_in[1]),
    .SE(net5),
    .SI(net3));
 BUFx2_ASAP7_75t_R output6 (.A(net6),
    .Y(data_out[0]));
 INVx1_ASAP7_75t_R output7 (.A(net8),
    .Y(data_out[1]));
 BUFx2_ASAP7_75t_R output8 (.A(net7),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output9 (.A(net8),
    .Y(scan_out[1]));
endmodule
