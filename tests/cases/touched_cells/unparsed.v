module vdcm_enc (clk);
 input clk;
 AND2x2_ASAP7_75t_R broken (.A(clk), .B(clk)
endmodule
