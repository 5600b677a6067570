// a tile whose only path is a plain register to register, with no hold buffer
module nlc_tile (core_clk, scan_en, smp_valid, cor_valid);
 input core_clk;
 input scan_en;
 input smp_valid;
 output cor_valid;

 wire first_n;
 wire second_n;

 SDFHx1_ASAP7_75t_R \smp_valid_q  (.CLK(core_clk),
    .QN(first_n),
    .D(smp_valid),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \cor_valid_q  (.CLK(core_clk),
    .QN(second_n),
    .D(first_n),
    .SE(scan_en),
    .SI(first_n));
 INVx1_ASAP7_75t_R output_0 (.A(second_n),
    .Y(cor_valid));
endmodule
