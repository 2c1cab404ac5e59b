module vdcm_enc (clk,
    flag);
 input clk;
 output flag;

 wire strap;
 wire event_next;

 TIELOx1_ASAP7_75t_R chroma_sixth_strap_lo (.L(strap));
 TIEHIx1_ASAP7_75t_R chroma_sixth_strap_hi ();
 AND2x2_ASAP7_75t_R chroma_sixth_row_select (.A(clk),
    .B(strap),
    .Y(flag));
 OR5x1_ASAP7_75t_R spare_clamp_0_0_OR5x1 (.A(spare_clamp_0_low),
    .B(spare_clamp_0_low),
    .C(spare_clamp_0_low),
    .D(spare_clamp_0_low),
    .E(spare_clamp_0_low));
 SDFHx1_ASAP7_75t_R \u_apb_regs.req$_DFF_P_  (.CLK(clk),
    .D(event_next),
    .QN(\u_apb_regs.req_q ),
    .SE(scan_en),
    .SI(scan_in));
endmodule
