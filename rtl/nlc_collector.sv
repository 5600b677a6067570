module nlc_collector (
  input  logic         core_clk,
  input  logic         collector_clk,
  input  logic         core_reset_n,
  input  logic         pair_valid,
  input  logic         pair_live,
  input  logic [255:0] cor_data,
  input  logic         raw_valid,
  input  logic [1:0]   raw_train,
  input  logic [63:0]  raw_data,
  output logic         collector_needed,
  output logic         out_valid_next,
  output logic         out_valid,
  output logic [1:0]   out_train,
  output logic [63:0]  out_data
);

  logic [1:0]   phase;
  logic         live_seen;
  logic [6:0]   live_history;
  logic         valid_seen;
  logic [4:0]   valid_history;
  logic [4:0]   live_delay;
  logic [255:0] strip;
  logic [255:0] hold;
  logic         group_live_q;
  logic [63:0]  correction;
  logic [63:0]  sum;
  logic [63:0]  data_next;

  // pair within the group
  always_ff @(posedge core_clk)
    if (!core_reset_n)
      phase <= 2'd1;
    else
      phase <= phase + 2'd1;

  // group live flags
  // Pairs from before a core reset count as live, so the history resets to
  // ones. A group with no valid pair needs no correction and is not marked.
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      live_seen <= 1'b1;
      live_history <= '1;
      valid_seen <= 1'b0;
      valid_history <= '0;
    end else begin
      live_seen <= pair_live;
      live_history <= {live_history[5:0], live_seen};
      valid_seen <= pair_valid;
      valid_history <= {valid_history[3:0], valid_seen};
    end

  always_ff @(posedge core_clk)
    if (!core_reset_n)
      live_delay <= '0;
    else if (phase == 2'd0)
      live_delay <= {live_delay[3:0], live_seen && &live_history && |valid_history[4:1]};

  assign collector_needed = live_delay[4] || group_live_q;

  // strip and hold registers
  always_ff @(posedge collector_clk)
    strip <= cor_data;

  // hold turns by one pair per cycle
  always_ff @(posedge collector_clk)
    if (phase == 2'd3)
      hold <= strip;
    else
      hold <= {hold[63:0], hold[255:64]};

  always_ff @(posedge core_clk)
    if (!core_reset_n)
      group_live_q <= 1'b0;
    else if (phase == 2'd3)
      group_live_q <= live_delay[4];

  // saturating add
  function automatic logic [7:0] add_saturated(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = {a[7], a} + {b[7], b};
    if (total[8] != total[7])
      return {total[8], {7{!total[8]}}};
    return total[7:0];
  endfunction

  assign correction = hold[63:0];

  always_comb
    for (int i = 0; i < 8; i++)
      sum[8*i +: 8] = add_saturated(raw_data[8*i +: 8], correction[8*i +: 8]);

  // training samples and groups that were not live pass unchanged
  always_comb begin
    data_next = 64'd0;
    for (int s = 0; s < 2; s++)
      if (raw_valid)
        data_next[32*s +: 32] = group_live_q && !raw_train[s] ? sum[32*s +: 32] : raw_data[32*s +: 32];
  end

  assign out_valid_next = raw_valid;

  // output register
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      out_valid <= 1'b0;
      out_train <= '0;
      out_data <= '0;
    end else begin
      out_valid <= raw_valid;
      out_train <= raw_train;
      out_data <= data_next;
    end

endmodule
