module nlc_clkrst (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       need,
  input  logic       pwl_pending,
  input  logic       switch_busy,
  input  logic       collector_needed,
  input  logic       capture_running,
  input  logic       stage_read,
  output logic       core_reset_n,
  output logic       core_in_reset,
  output logic       reg_reset_n,
  output logic       reg_in_reset,
  output logic       reg_edge,
  output logic       need_recent,
  output logic       branch_enable,
  output logic [7:0] tile_clk,
  output logic       branch_clk,
  output logic       collector_clk,
  output logic       capture_clk,
  output logic       stage_clk
);

  logic       core_reset_n_first;
  logic       core_reset_n_int;
  logic       reg_reset_n_first;
  logic       reg_reset_n_int;
  logic       reg_toggle;
  logic       reg_toggle_seen;
  logic [5:0] need_count;
  logic       tiles_needed;
  logic [7:0] tile_enable_q;
  logic       branch_enable_q;
  logic       collector_enable_q;
  logic       capture_enable_q;
  logic       stage_enable_q;

  // reset pipelines
  always_ff @(posedge core_clk) begin
    core_reset_n_first <= core_rst_n;
    core_reset_n_int <= core_reset_n_first;
  end

  always_ff @(posedge reg_clk) begin
    reg_reset_n_first <= reg_rst_n;
    reg_reset_n_int <= reg_reset_n_first;
  end

  assign core_reset_n = core_reset_n_int;
  assign core_in_reset = !core_reset_n_first || !core_reset_n_int;
  assign reg_reset_n = reg_reset_n_int;
  assign reg_in_reset = !reg_reset_n_first || !reg_reset_n_int;

  // reg_clk phase as seen from core_clk
  // reg_edge is high in the first core_clk cycle of every reg_clk cycle.
  always_ff @(posedge reg_clk)
    if (!reg_reset_n_int)
      reg_toggle <= 1'b0;
    else
      reg_toggle <= !reg_toggle;

  always_ff @(posedge core_clk)
    if (!reg_reset_n_int)
      reg_toggle_seen <= 1'b0;
    else
      reg_toggle_seen <= reg_toggle;

  assign reg_edge = reg_toggle != reg_toggle_seen;

  // need in this cycle or one of the 32 before
  always_ff @(posedge core_clk)
    if (!core_reset_n_int)
      need_count <= '0;
    else if (need)
      need_count <= 6'd32;
    else if (need_count != '0)
      need_count <= need_count - 6'd1;

  assign need_recent = need || need_count != '0;

  // gate enables
  assign tiles_needed = core_in_reset || pwl_pending || switch_busy || need_recent;

  always_ff @(posedge core_clk) begin
    tile_enable_q <= {8{tiles_needed}};
    branch_enable_q <= tiles_needed;
    collector_enable_q <= collector_needed;
    capture_enable_q <= capture_running;
    stage_enable_q <= stage_read;
  end

  assign branch_enable = branch_enable_q;

  // tile clocks
  nlc_clock_gate u_gate_tile_0 (
    .clk         (core_clk),
    .enable      (tile_enable_q[0]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[0])
  );

  nlc_clock_gate u_gate_tile_1 (
    .clk         (core_clk),
    .enable      (tile_enable_q[1]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[1])
  );

  nlc_clock_gate u_gate_tile_2 (
    .clk         (core_clk),
    .enable      (tile_enable_q[2]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[2])
  );

  nlc_clock_gate u_gate_tile_3 (
    .clk         (core_clk),
    .enable      (tile_enable_q[3]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[3])
  );

  nlc_clock_gate u_gate_tile_4 (
    .clk         (core_clk),
    .enable      (tile_enable_q[4]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[4])
  );

  nlc_clock_gate u_gate_tile_5 (
    .clk         (core_clk),
    .enable      (tile_enable_q[5]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[5])
  );

  nlc_clock_gate u_gate_tile_6 (
    .clk         (core_clk),
    .enable      (tile_enable_q[6]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[6])
  );

  nlc_clock_gate u_gate_tile_7 (
    .clk         (core_clk),
    .enable      (tile_enable_q[7]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[7])
  );

  // top units
  nlc_clock_gate u_gate_branch (
    .clk         (core_clk),
    .enable      (branch_enable_q),
    .test_enable (test_mode),
    .gated_clk   (branch_clk)
  );

  nlc_clock_gate u_gate_collector (
    .clk         (core_clk),
    .enable      (collector_enable_q),
    .test_enable (test_mode),
    .gated_clk   (collector_clk)
  );

  nlc_clock_gate u_gate_capture (
    .clk         (core_clk),
    .enable      (capture_enable_q),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // The staging registers take the register reset in exactly the cycles in
  // which it is asserted, so the reset stage feeds the gate directly.
  nlc_clock_gate u_gate_stage (
    .clk         (core_clk),
    .enable      (stage_enable_q || !reg_reset_n_int),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

endmodule
