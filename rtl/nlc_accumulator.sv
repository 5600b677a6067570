module nlc_accumulator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   correction_clk,
  input  logic                   reset_n,
  input  logic                   sum_start,
  input  logic [LANES-1:0][14:0] product_real,
  input  logic [LANES-1:0][14:0] product_imag,
  input  logic [3:0]             shift_out,
  output logic [1:0][19:0]       neuron_real,
  output logic [1:0][19:0]       neuron_imag,
  output logic [31:0]            correction
);

  localparam int NEURON_LANES = LANES / 2;

  // Lanes 4n to 4n+3 build neuron n, and lanes 4n and 4n+1 also the
  // correction of polarization n in phase 0.
  for (genvar neuron = 0; neuron < 2; neuron++) begin : neuron_sum
    localparam int BASE = NEURON_LANES * neuron;

    logic signed [19:0] real_q;
    logic signed [19:0] imag_q;
    logic signed [19:0] real_carry;
    logic signed [19:0] imag_carry;
    logic signed [14:0] real_head [2];
    logic signed [14:0] imag_head [2];
    logic signed [15:0] correction_real_q;
    logic signed [15:0] correction_imag_q;

    // phase 0 starts the sum without the second-layer lanes
    assign real_carry = sum_start ? '0 : real_q;
    assign imag_carry = sum_start ? '0 : imag_q;

    for (genvar lane = 0; lane < 2; lane++) begin : head
      assign real_head[lane] = sum_start ? '0 : product_real[BASE + lane];
      assign imag_head[lane] = sum_start ? '0 : product_imag[BASE + lane];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        real_q <= '0;
        imag_q <= '0;
      end else begin
        real_q <= real_carry
                + 20'(real_head[0])
                + 20'(real_head[1])
                + 20'($signed(product_real[BASE + 2]))
                + 20'($signed(product_real[BASE + 3]));
        imag_q <= imag_carry
                + 20'(imag_head[0])
                + 20'(imag_head[1])
                + 20'($signed(product_imag[BASE + 2]))
                + 20'($signed(product_imag[BASE + 3]));
      end
    end

    assign neuron_real[neuron] = real_q;
    assign neuron_imag[neuron] = imag_q;

    // correction sum
    // It takes the clock of its phase (sum_start), which runs only in the
    // cycle of the strobe and through the reset.
    always_ff @(posedge correction_clk) begin
      if (!reset_n) begin
        correction_real_q <= '0;
        correction_imag_q <= '0;
      end else begin
        correction_real_q <= 16'($signed(product_real[BASE])) + 16'($signed(product_real[BASE + 1]));
        correction_imag_q <= 16'($signed(product_imag[BASE])) + 16'($signed(product_imag[BASE + 1]));
      end
    end

    // correction rounding
    nlc_round #(
      .INPUT_WIDTH  (16),
      .SHIFT_WIDTH  (4),
      .OUTPUT_WIDTH (8)
    ) u_round_real (
      .value   (correction_real_q),
      .shift   (shift_out),
      .rounded (correction[16*neuron +: 8])
    );

    nlc_round #(
      .INPUT_WIDTH  (16),
      .SHIFT_WIDTH  (4),
      .OUTPUT_WIDTH (8)
    ) u_round_imag (
      .value   (correction_imag_q),
      .shift   (shift_out),
      .rounded (correction[16*neuron + 8 +: 8])
    );
  end

endmodule
