// chain 1 is clocked through a gate whose test enable is tied low instead of
// to test_mode, so it holds still while chain 0 shifts
module scan_shift_case (core_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain0_d;
 wire chain1_a;
 wire chain1_b;
 wire gated_clk;
 wire data;

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(chain0_a));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk),
    .QN(chain0_b),
    .D(data),
    .SE(scan_en),
    .SI(chain0_a));
 SDFHx1_ASAP7_75t_SL flop1 (.CLK(core_clk),
    .QN(chain0_c),
    .D(data),
    .SE(scan_en),
    .SI(chain0_b));
 INVx2_ASAP7_75t_R repair0 (.A(chain0_c),
    .Y(chain0_d));
 BUFx2_ASAP7_75t_L output0 (.A(chain0_d),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie0 (.L(data));
 ICGx2_ASAP7_75t_R gate0 (.ENA(data),
    .GCLK(gated_clk),
    .SE(1'b0),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(gated_clk),
    .QN(chain1_a),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(gated_clk),
    .QN(chain1_b),
    .D(data),
    .SE(scan_en),
    .SI(chain1_a));
 BUFx2_ASAP7_75t_R output1 (.A(chain1_b),
    .Y(scan_out[1]));
endmodule
