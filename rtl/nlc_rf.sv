module nlc_rf #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   hidden_clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   pair_live,
  input  logic [2:0]             ring_pointer,
  input  logic [63:0]            pair,
  input  logic                   hidden_write,
  input  logic [23:0]            hidden_data,
  input  logic [LANES-1:0][3:0]  read_address,
  input  logic [LANES/2-1:0]     read_hidden,
  output logic [LANES-1:0][11:0] read_data
);

  logic [7:0][5:0]   component;
  logic [15:0][23:0] ring_q;
  logic [23:0]       hidden_q;
  logic [LANES-1:0][3:0] read_address_q;
  logic [LANES/2-1:0]    read_address_hidden_q;

  // sample operands
  for (genvar index = 0; index < 8; index++) begin : sample
    nlc_round #(
      .INPUT_WIDTH  (8),
      .SHIFT_WIDTH  (2),
      .OUTPUT_WIDTH (6)
    ) u_round (
      .value   (pair[8*index +: 8]),
      .shift   (2'd2),
      .rounded (component[index])
    );
  end

  // ring and hidden entry
  // A pair that is not live is written as zero, so a ring left over from
  // bypass never reaches a live window after the tile clock stopped. The two
  // entries of each pointer value take a clock of their own, which runs in
  // the cycle that writes them and through the reset. The hidden entry takes
  // the clock of its write phase (hidden_write) from the control.
  for (genvar pointer = 0; pointer < 8; pointer++) begin : ring
    logic             entry_clk;
    logic [1:0][23:0] entry_q;

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_pointer == 3'(pointer) || !reset_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry_q <= '0;
      end else begin
        entry_q[0] <= pair_live ? component[3:0] : '0;
        entry_q[1] <= pair_live ? component[7:4] : '0;
      end
    end

    assign ring_q[2*pointer +: 2] = entry_q;
  end

  always_ff @(posedge hidden_clk) begin
    if (!reset_n) begin
      hidden_q <= '0;
    end else begin
      hidden_q <= hidden_data;
    end
  end

  // read address registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_address_q <= '0;
      read_address_hidden_q <= '0;
    end else begin
      read_address_q <= read_address;
      read_address_hidden_q <= read_hidden;
    end
  end

  // read ports
  // Even lanes take the X half of a sample or a_0, odd lanes the Y half or a_1.
  for (genvar lane = 0; lane < LANES; lane++) begin : port
    localparam int HALF = lane % 2;

    logic [11:0] ring_half;

    assign ring_half = ring_q[read_address_q[lane]][12*HALF +: 12];

    if (lane % 4 < 2) begin : second_layer
      assign read_data[lane] = read_address_hidden_q[2*(lane/4) + HALF] ? hidden_q[12*HALF +: 12] : ring_half;
    end else begin : first_layer
      assign read_data[lane] = ring_half;
    end
  end

endmodule
