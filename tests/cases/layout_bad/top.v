module hpm_top (a);
 input a;
 INVx1_ASAP7_75t_R inverter0 (.A(a), .Y());
 INVx1_ASAP7_75t_R inverter1 (.A(a), .Y());
 hpm_slice u_slice0 ;
 hpm_slice u_slice1 ;
endmodule
