module rtr_slice (clk, west_valid, east_valid);
 input clk;
 input west_valid;
 output east_valid;

 DFFHQNx1_ASAP7_75t_R \west_valid_q$_DFF_P_  (.CLK(clk), .D(west_valid), .QN(east_valid));
 INVx1_ASAP7_75t_SL _00001_ (.A(west_valid), .Y());
endmodule
