module nerja_egs (clk,
    map_req_valid,
    map_req_ready);
 input clk;
 input map_req_valid;
 output map_req_ready;

 wire net1;

 BUFx2_ASAP7_75t_SL input1 (map_req_valid, net1);
 BUFx4_ASAP7_75t_L output1 (.A(net1),
    .Y(map_req_ready));
endmodule
