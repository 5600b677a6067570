module nlc_round #(
  parameter int INPUT_WIDTH  = 20,
  parameter int SHIFT_WIDTH  = 4,
  parameter int OUTPUT_WIDTH = 6
) (
  input  logic [INPUT_WIDTH-1:0]  value,
  input  logic [SHIFT_WIDTH-1:0]  shift,
  output logic [OUTPUT_WIDTH-1:0] rounded
);

  localparam int WIDTH = INPUT_WIDTH + 2;
  localparam logic signed [WIDTH-1:0] MAXIMUM = WIDTH'(2 ** (OUTPUT_WIDTH - 1) - 1);
  localparam logic signed [WIDTH-1:0] MINIMUM = -WIDTH'(2 ** (OUTPUT_WIDTH - 1));

  logic                    negative;
  logic signed [WIDTH-1:0] guarded;
  logic signed [WIDTH-1:0] shifted;
  logic signed [WIDTH-1:0] floor_value;
  logic [INPUT_WIDTH-1:0]  below_half;
  logic                    half;
  logic                    sticky;
  logic                    increment;
  logic                    above;
  logic                    beneath;

  assign negative = value[INPUT_WIDTH-1];

  // floor with the half bit kept below it
  assign guarded = {negative, value, 1'b0};
  assign shifted = guarded >>> shift;
  assign floor_value = shifted >>> 1;
  assign half = shifted[0];

  // bits under the half bit
  always_comb begin
    for (int bit_index = 0; bit_index < INPUT_WIDTH; bit_index++) begin
      below_half[bit_index] = bit_index + 1 < int'(shift);
    end
  end

  assign sticky = |(value & below_half);

  // ties away from zero
  assign increment = half & (sticky | ~negative);

  // Saturation is decided on the floor, in parallel with the short increment,
  // since a floor at the upper limit or outside the range saturates whatever
  // the increment.
  assign above = floor_value >= MAXIMUM;
  assign beneath = floor_value < MINIMUM;

  always_comb begin
    if (above) begin
      rounded = MAXIMUM[OUTPUT_WIDTH-1:0];
    end else if (beneath) begin
      rounded = MINIMUM[OUTPUT_WIDTH-1:0];
    end else begin
      rounded = floor_value[OUTPUT_WIDTH-1:0] + OUTPUT_WIDTH'(increment);
    end
  end

endmodule
