module nlc_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [11:0] read_data,
  input  logic [15:0] weight,
  output logic [14:0] product_real,
  output logic [14:0] product_imag
);

  logic [11:0] operand_q;
  logic [14:0] product_real_q;
  logic [14:0] product_imag_q;

  logic signed [5:0]  operand_real;
  logic signed [5:0]  operand_imag;
  logic signed [7:0]  weight_real;
  logic signed [7:0]  weight_imag;
  logic signed [13:0] real_real;
  logic signed [13:0] imag_imag;
  logic signed [13:0] real_imag;
  logic signed [13:0] imag_real;
  logic signed [14:0] real_next;
  logic signed [14:0] imag_next;

  // operand register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_q <= '0;
    end else begin
      operand_q <= read_data;
    end
  end

  // complex multiply
  assign operand_real = operand_q[5:0];
  assign operand_imag = operand_q[11:6];
  assign weight_real = weight[7:0];
  assign weight_imag = weight[15:8];

  assign real_real = weight_real * operand_real;
  assign imag_imag = weight_imag * operand_imag;
  assign real_imag = weight_real * operand_imag;
  assign imag_real = weight_imag * operand_real;

  assign real_next = 15'(real_real) - 15'(imag_imag);
  assign imag_next = 15'(real_imag) + 15'(imag_real);

  // product register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_real_q <= '0;
      product_imag_q <= '0;
    end else begin
      product_real_q <= real_next;
      product_imag_q <= imag_next;
    end
  end

  assign product_real = product_real_q;
  assign product_imag = product_imag_q;

endmodule
