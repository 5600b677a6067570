module lancers_nlc (core_clk, reg_clk, in_valid, out_valid);
 input core_clk;
 input reg_clk;
 input in_valid;
 output out_valid;

 wire out_n;
 wire [7:0] corrections;

 nlc_tile u_tile_0 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[0]));
 nlc_tile u_tile_1 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[1]));
 nlc_tile u_tile_2 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[2]));
 nlc_tile u_tile_3 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[3]));
 nlc_tile u_tile_4 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[4]));
 nlc_tile u_tile_5 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[5]));
 nlc_tile u_tile_6 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[6]));
 nlc_tile u_tile_7 (.core_clk(core_clk), .smp_valid(in_valid), .cor_valid(corrections[7]));
 SDFHx1_ASAP7_75t_R status_q (.CLK(reg_clk),
    .QN(out_n),
    .D(in_valid),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R output_0 (.A(out_n),
    .Y(out_valid));
endmodule
