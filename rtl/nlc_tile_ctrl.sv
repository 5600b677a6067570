module nlc_tile_ctrl #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic [2:0]             slot,
  input  logic [2:0]             tile_id,
  input  logic                   smp_valid,
  input  logic                   switch_request,
  input  logic                   pwl_write,
  input  logic [3:0]             pwl_address,
  input  logic [23:0]            pwl_data,
  input  logic [3:0]             shadow_shift_hidden,
  input  logic [4:0]             shadow_shift_act,
  input  logic [3:0]             shadow_shift_out,
  output logic                   pair_live,
  output logic [2:0]             ring_pointer,
  output logic [LANES-1:0][3:0]  read_address,
  output logic [LANES/2-1:0]     read_hidden,
  output logic                   sum_start,
  output logic                   hidden_write,
  output logic                   output_load,
  output logic [3:0]             shift_hidden,
  output logic [4:0]             shift_act,
  output logic [3:0]             shift_out,
  output logic [15:0][23:0]      table_entries,
  output logic [3:0]             phase_clk
);

  logic [2:0]  read_slot;
  logic [3:0]  symbol_slot;
  logic [3:0]  odd_tap_address;
  logic [3:0]  even_tap_address;
  logic [13:1] marker_q;
  logic        table_clk;
  logic        shift_clk;
  logic [15:0][23:0] shadow_entries;
  logic [15:0][23:0] active_q;
  logic [3:0]  shift_hidden_q;
  logic [4:0]  shift_act_q;
  logic [3:0]  shift_out_q;

  // ring write pointer
  assign pair_live = smp_valid;
  assign ring_pointer = slot;

  // read addresses
  // The address registers load two slots before the word of their phase
  // arrives, so the slot less two holds the group parity and the phase.
  assign read_slot = slot - 3'd2;
  assign symbol_slot = {read_slot[2], tile_id};
  assign odd_tap_address = symbol_slot + {1'b0, read_slot[1:0], 1'b0} - 4'd3;
  assign even_tap_address = symbol_slot + {1'b0, read_slot[1:0], 1'b0} - 4'd4;

  for (genvar lane = 0; lane < LANES; lane++) begin : address
    if (lane % 4 < 2) begin : second_layer
      assign read_address[lane] = even_tap_address;
      assign read_hidden[2*(lane/4) + lane%2] = read_slot[1:0] == 2'd0;
    end else begin : first_layer
      assign read_address[lane] = odd_tap_address;
    end
  end

  // stage strobes
  // The stages that load once in four cycles take the phase clocks below.
  assign sum_start = slot[1:0] == 2'd1;
  assign hidden_write = slot[1:0] == 2'd2;
  assign output_load = slot[1:0] == 2'd2;

  // phase clocks
  // The stages that load once in four cycles take the clock of their phase,
  // which runs in the cycle of their strobe and through the reset, so that
  // they hold without feedback multiplexers. Phase k runs where slot[1:0] is
  // k; the enable comes from the slot and reset registers of the tile.
  for (genvar phase = 0; phase < 4; phase++) begin : phase_gate
    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot[1:0] == 2'(phase) || !reset_n),
      .test_enable (test_mode),
      .gated_clk   (phase_clk[phase])
    );
  end

  // switch marker, bit k set k cycles after the switch word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_q <= '0;
    end else begin
      marker_q <= {marker_q[12:1], switch_request};
    end
  end

  // shadow table
  for (genvar entry = 0; entry < 16; entry++) begin : shadow
    logic        entry_clk;
    logic [23:0] entry_q;

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pwl_write && pwl_address == 4'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pwl_data;
    end

    assign shadow_entries[entry] = entry_q;
  end

  // active table, loaded before the first lookup of the new group
  nlc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (marker_q[6]),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    active_q <= shadow_entries;
  end

  // active shifts, each loaded before its rounding point
  nlc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (marker_q[4] | marker_q[9] | marker_q[13]),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (marker_q[4]) begin
      shift_hidden_q <= shadow_shift_hidden;
    end
    if (marker_q[9]) begin
      shift_act_q <= shadow_shift_act;
    end
    if (marker_q[13]) begin
      shift_out_q <= shadow_shift_out;
    end
  end

  assign shift_hidden = shift_hidden_q;
  assign shift_act = shift_act_q;
  assign shift_out = shift_out_q;
  assign table_entries = active_q;

endmodule
