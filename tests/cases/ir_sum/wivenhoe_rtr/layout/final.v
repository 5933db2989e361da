module wivenhoe_rtr (clk, west2_valid, east2_valid, sensor_valid);
 input clk;
 input west2_valid;
 output east2_valid;
 output sensor_valid;

 rtr_slice u_slice2 (.clk(clk), .west_valid(west2_valid), .east_valid(east2_valid));
 DFFHQNx1_ASAP7_75t_R \u_sensor_seq.valid_q$_DFF_P_  (.CLK(clk), .D(east2_valid), .QN(sensor_valid));
 thermal_sensor u_sensor (.clk(clk));
endmodule
