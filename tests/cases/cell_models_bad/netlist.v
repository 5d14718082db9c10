module nerja_egs (clk,
    scan_in,
    scan_out);
 input clk;
 input scan_in;
 output scan_out;

 wire net1;

 SDFHx1_ASAP7_75t_R \u_front.ready_q$_DFF_P_  (.CLK(clk),
    .QN(net1),
    .D(1'b0),
    .SE(1'b1),
    .SI(scan_in));
 BUFx2_ASAP7_75t_L output1 (.A(net1),
    .Y(scan_out));
 FILLER_ASAP7_75t_L FILLER_0_10 ();
endmodule
