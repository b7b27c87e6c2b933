module hpm_slice (a);
 input a;
 INVx1_ASAP7_75t_R inverter0 (.A(a), .Y());
 INVx1_ASAP7_75t_SL inverter1 (.A(a), .Y());
 INVx1_ASAP7_75t_R inverter2 (.A(a), .Y());
 INVx1_ASAP7_75t_SL inverter3 (.A(a), .Y());
 INVx1_ASAP7_75t_R inverter4 (.A(a), .Y());
 INVx1_ASAP7_75t_SL inverter5 (.A(a), .Y());
 INVx1_ASAP7_75t_R inverter6 (.A(a), .Y());
 INVx1_ASAP7_75t_SL inverter7 (.A(a), .Y());
 INVx1_ASAP7_75t_R inverter8 (.A(a), .Y());
 INVx1_ASAP7_75t_SL inverter9 (.A(a), .Y());
 INVx1_ASAP7_75t_R inverter10 (.A(a), .Y());
 INVx1_ASAP7_75t_SL inverter11 (.A(a), .Y());
endmodule
