module nerja_egs (clk,
    map_req_valid,
    map_req_ready);
 input clk;
 input map_req_valid;
 output map_req_ready;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;

 BUFx2_ASAP7_75t_SL input1 (.A(map_req_valid),
    .Y(net1));
 INVx1_ASAP7_75t_SL _100_ (.A(net1),
    .Y(net2));
 NAND2x1_ASAP7_75t_SL _101_ (.A(net1),
    .B(net2),
    .Y(net3));
 AO21x1_ASAP7_75t_L _102_ (.A1(net2),
    .A2(net3),
    .B(net1),
    .Y(net4));
 OR2x2_ASAP7_75t_L _103_ (.A(net3),
    .B(net4),
    .Y(net5));
 AND2x2_ASAP7_75t_L _104_ (.A(net4),
    .B(net5),
    .Y(net6));
 XOR2x2_ASAP7_75t_L _105_ (.A(net5),
    .B(net6),
    .Y(net7));
 SDFHx1_ASAP7_75t_L \u_front.ready_q$_DFF_P_  (.CLK(clk),
    .QN(net8),
    .D(net7),
    .SE(1'b0),
    .SI(1'b0));
 INVx2_ASAP7_75t_L _106_ (.A(net8),
    .Y(net9));
 BUFx4_ASAP7_75t_L output1 (.A(net9),
    .Y(map_req_ready));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_SL FILLER_0_10 ();
 FILLER_ASAP7_75t_SL FILLER_0_12 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_14 ();
 fakeram_256x64 \u_bank.u_sram.u_macro  (.clk(clk));
endmodule
