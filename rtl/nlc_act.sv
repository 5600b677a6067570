module nlc_act (
  input  logic              hidden_clk,
  input  logic              square_clk,
  input  logic              lookup_clk,
  input  logic              gain_clk,
  input  logic              product_clk,
  input  logic              reset_n,
  input  logic [1:0][19:0]  neuron_real,
  input  logic [1:0][19:0]  neuron_imag,
  input  logic [3:0]        shift_hidden,
  input  logic [4:0]        shift_act,
  input  logic [15:0][23:0] table_entries,
  output logic [23:0]       hidden_data
);

  // Every stage register loads once per group and holds for four cycles,
  // so the product stage still finds the hidden value of its own group.
  // Each stage takes the clock of its phase, which runs only in the cycle of
  // its load strobe and through the reset.
  for (genvar neuron = 0; neuron < 2; neuron++) begin : neuron_path
    logic [5:0]         hidden_real;
    logic [5:0]         hidden_imag;
    logic signed [5:0]  hidden_real_q;
    logic signed [5:0]  hidden_imag_q;
    logic signed [11:0] square_real;
    logic signed [11:0] square_imag;
    logic [11:0]        power;
    logic [3:0]         segment_q;
    logic [7:0]         remainder_q;
    logic [23:0]        entry;
    logic signed [11:0] offset_q;
    logic signed [11:0] slope_q;
    logic signed [19:0] slope_part;
    logic signed [19:0] gain_q;
    logic signed [25:0] product_real_q;
    logic signed [25:0] product_imag_q;

    // hidden rounding
    nlc_round #(
      .INPUT_WIDTH  (20),
      .SHIFT_WIDTH  (4),
      .OUTPUT_WIDTH (6)
    ) u_round_hidden_real (
      .value   (neuron_real[neuron]),
      .shift   (shift_hidden),
      .rounded (hidden_real)
    );

    nlc_round #(
      .INPUT_WIDTH  (20),
      .SHIFT_WIDTH  (4),
      .OUTPUT_WIDTH (6)
    ) u_round_hidden_imag (
      .value   (neuron_imag[neuron]),
      .shift   (shift_hidden),
      .rounded (hidden_imag)
    );

    always_ff @(posedge hidden_clk) begin
      if (!reset_n) begin
        hidden_real_q <= '0;
        hidden_imag_q <= '0;
      end else begin
        hidden_real_q <= hidden_real;
        hidden_imag_q <= hidden_imag;
      end
    end

    // squared magnitude, segment and remainder
    assign square_real = hidden_real_q * hidden_real_q;
    assign square_imag = hidden_imag_q * hidden_imag_q;
    assign power = square_real + square_imag;

    always_ff @(posedge square_clk) begin
      if (!reset_n) begin
        segment_q <= '0;
        remainder_q <= '0;
      end else begin
        segment_q <= power[11] ? 4'd15 : power[10:7];
        remainder_q <= {power[11], power[6:0]};
      end
    end

    // table lookup
    assign entry = table_entries[segment_q];

    always_ff @(posedge lookup_clk) begin
      if (!reset_n) begin
        offset_q <= '0;
        slope_q <= '0;
      end else begin
        offset_q <= entry[11:0];
        slope_q <= entry[23:12];
      end
    end

    // gain
    assign slope_part = slope_q * $signed({1'b0, remainder_q});

    always_ff @(posedge gain_clk) begin
      if (!reset_n) begin
        gain_q <= '0;
      end else begin
        gain_q <= {offset_q[11], offset_q, 7'd0} + slope_part;
      end
    end

    // activated product
    always_ff @(posedge product_clk) begin
      if (!reset_n) begin
        product_real_q <= '0;
        product_imag_q <= '0;
      end else begin
        product_real_q <= hidden_real_q * gain_q;
        product_imag_q <= hidden_imag_q * gain_q;
      end
    end

    // activated rounding
    nlc_round #(
      .INPUT_WIDTH  (26),
      .SHIFT_WIDTH  (5),
      .OUTPUT_WIDTH (6)
    ) u_round_act_real (
      .value   (product_real_q),
      .shift   (shift_act),
      .rounded (hidden_data[12*neuron +: 6])
    );

    nlc_round #(
      .INPUT_WIDTH  (26),
      .SHIFT_WIDTH  (5),
      .OUTPUT_WIDTH (6)
    ) u_round_act_imag (
      .value   (product_imag_q),
      .shift   (shift_act),
      .rounded (hidden_data[12*neuron + 6 +: 6])
    );
  end

endmodule
