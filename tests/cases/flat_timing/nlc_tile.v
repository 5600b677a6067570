// a tile whose clock buffer and read-address net carry far too much load
module nlc_tile (core_clk, smp_valid, cor_valid);
 input core_clk;
 input smp_valid;
 output cor_valid;

 wire clk_tree;
 wire address;
 wire operand_d;
 wire operand_n;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clk_tree));
 SDFHx1_ASAP7_75t_R \u_rf.read_address_q[0]  (.CLK(clk_tree),
    .QN(address),
    .D(smp_valid),
    .SE(1'b0),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R read_mux_0 (.A(address),
    .Y(operand_d));
 SDFHx1_ASAP7_75t_R \lanes[0].u_lane.operand_q[0]  (.CLK(clk_tree),
    .QN(operand_n),
    .D(operand_d),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R output_0 (.A(operand_n),
    .Y(cor_valid));
endmodule
