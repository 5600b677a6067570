module nlc_feeder (
  input  logic        core_clk,
  input  logic        branch_clk,
  input  logic        core_reset_n,
  input  logic        bypass,
  input  logic        in_valid,
  input  logic [1:0]  in_train,
  input  logic [63:0] in_data,
  output logic        pair_valid,
  output logic [1:0]  pair_train,
  output logic [63:0] pair_data,
  output logic        pair_live,
  output logic [2:0]  pair_slot,
  output logic        pair_started,
  output logic        need,
  output logic        smp_valid,
  output logic [63:0] smp_data
);

  logic        bypass_q;
  logic        delay1_live;
  logic [63:0] delay1_data;
  logic        delay2_live;
  logic [63:0] delay2_data;
  logic        broadcast1_live;
  logic [63:0] broadcast1_data;
  logic        broadcast2_live;
  logic [63:0] broadcast2_data;

  // core copy of CTRL.bypass
  always_ff @(posedge core_clk)
    bypass_q <= bypass;

  // input register
  // The reset state stands for the pair before the first one taken: a live
  // zero in slot 7, so the first pair taken has index 0.
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      pair_valid <= 1'b0;
      pair_train <= '0;
      pair_data <= '0;
      pair_live <= 1'b1;
      pair_slot <= 3'd7;
      pair_started <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      pair_train <= in_valid ? in_train : 2'b00;
      pair_data <= in_valid ? in_data : 64'd0;
      pair_live <= !bypass_q;
      pair_slot <= pair_slot + 3'd1;
      pair_started <= 1'b1;
    end

  assign need = pair_valid && pair_live;

  // tiles' branch, first delay stage held while bypassed
  always_ff @(posedge core_clk)
    if (!core_reset_n)
      delay1_live <= 1'b0;
    else
      delay1_live <= pair_live;

  always_ff @(posedge core_clk)
    if (pair_live)
      delay1_data <= pair_data;

  // second delay stage and broadcast
  always_ff @(posedge branch_clk)
    if (!core_reset_n) begin
      delay2_live <= 1'b0;
      broadcast1_live <= 1'b0;
      broadcast2_live <= 1'b0;
    end else begin
      delay2_live <= delay1_live;
      broadcast1_live <= delay2_live;
      broadcast2_live <= broadcast1_live;
    end

  always_ff @(posedge branch_clk) begin
    delay2_data <= delay1_data;
    broadcast1_data <= delay2_data;
    broadcast2_data <= broadcast1_data;
  end

  assign smp_valid = broadcast2_live;
  assign smp_data = broadcast2_data;

endmodule
