module nlc_tile #(
  parameter int LANES = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [2:0]            tile_id,
  input  logic                  smp_valid,
  input  logic [63:0]           smp_data,
  input  logic [2:0]            wgt_slot,
  input  logic [16*LANES-1:0]   wgt_word,
  input  logic                  cfg_switch,
  input  logic                  cfg_pwl_we,
  input  logic [3:0]            cfg_pwl_addr,
  input  logic [23:0]           cfg_pwl_data,
  input  logic [3:0]            cfg_shift_hidden,
  input  logic [4:0]            cfg_shift_act,
  input  logic [3:0]            cfg_shift_out,
  output logic                  cor_valid,
  output logic [31:0]           cor_data,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  logic                   reset_n_q;
  logic [2:0]             tile_id_q;
  logic                   smp_valid_q;
  logic [63:0]            smp_data_q;
  logic [2:0]             slot_q;
  logic [16*LANES-1:0]    weight_q;
  logic                   switch_q;
  logic                   pwl_write_q;
  logic [3:0]             pwl_address_q;
  logic [23:0]            pwl_data_q;
  logic [3:0]             shift_hidden_q;
  logic [4:0]             shift_act_q;
  logic [3:0]             shift_out_q;

  logic                   pair_live;
  logic [2:0]             ring_pointer;
  logic [LANES-1:0][3:0]  read_address;
  logic [LANES/2-1:0]     read_hidden;
  logic [LANES-1:0][11:0] read_data;
  logic                   sum_start;
  logic                   hidden_write;
  logic                   output_load;
  logic [3:0]             phase_clk;
  logic [3:0]             shift_hidden;
  logic [4:0]             shift_act;
  logic [3:0]             shift_out;
  logic [15:0][23:0]      table_entries;
  logic [LANES-1:0][14:0] product_real;
  logic [LANES-1:0][14:0] product_imag;
  logic [1:0][19:0]       neuron_real;
  logic [1:0][19:0]       neuron_imag;
  logic [23:0]            hidden_data;
  logic [31:0]            correction;
  logic                   cor_valid_q;
  logic [31:0]            cor_data_q;

  // input registers
  // test_mode stays unregistered because it must hold the clock gates open
  // while the chains shift.
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
    tile_id_q <= tile_id;
    smp_valid_q <= smp_valid;
    smp_data_q <= smp_data;
    slot_q <= wgt_slot;
    weight_q <= wgt_word;
    switch_q <= cfg_switch;
    pwl_write_q <= cfg_pwl_we;
    pwl_address_q <= cfg_pwl_addr;
    pwl_data_q <= cfg_pwl_data;
    shift_hidden_q <= cfg_shift_hidden;
    shift_act_q <= cfg_shift_act;
    shift_out_q <= cfg_shift_out;
  end

  nlc_tile_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                 (core_clk),
    .reset_n             (reset_n_q),
    .test_mode           (test_mode),
    .slot                (slot_q),
    .tile_id             (tile_id_q),
    .smp_valid           (smp_valid_q),
    .switch_request      (switch_q),
    .pwl_write           (pwl_write_q),
    .pwl_address         (pwl_address_q),
    .pwl_data            (pwl_data_q),
    .shadow_shift_hidden (shift_hidden_q),
    .shadow_shift_act    (shift_act_q),
    .shadow_shift_out    (shift_out_q),
    .pair_live          (pair_live),
    .ring_pointer        (ring_pointer),
    .read_address        (read_address),
    .read_hidden         (read_hidden),
    .sum_start           (sum_start),
    .hidden_write        (hidden_write),
    .output_load         (output_load),
    .shift_hidden        (shift_hidden),
    .shift_act           (shift_act),
    .shift_out           (shift_out),
    .table_entries       (table_entries),
    .phase_clk           (phase_clk)
  );

  nlc_rf #(
    .LANES (LANES)
  ) u_rf (
    .clk          (core_clk),
    .hidden_clk   (phase_clk[2]),
    .reset_n      (reset_n_q),
    .test_mode    (test_mode),
    .pair_live   (pair_live),
    .ring_pointer (ring_pointer),
    .pair         (smp_data_q),
    .hidden_write (hidden_write),
    .hidden_data  (hidden_data),
    .read_address (read_address),
    .read_hidden  (read_hidden),
    .read_data    (read_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    nlc_lane u_lane (
      .clk          (core_clk),
      .reset_n      (reset_n_q),
      .read_data    (read_data[lane]),
      .weight       (weight_q[16*lane +: 16]),
      .product_real (product_real[lane]),
      .product_imag (product_imag[lane])
    );
  end

  nlc_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk            (core_clk),
    .correction_clk (phase_clk[1]),
    .reset_n      (reset_n_q),
    .sum_start    (sum_start),
    .product_real (product_real),
    .product_imag (product_imag),
    .shift_out    (shift_out),
    .neuron_real  (neuron_real),
    .neuron_imag  (neuron_imag),
    .correction   (correction)
  );

  // the stages of the activation, each on the clock of its phase
  nlc_act u_act (
    .hidden_clk    (phase_clk[1]),
    .square_clk    (phase_clk[2]),
    .lookup_clk    (phase_clk[3]),
    .gain_clk      (phase_clk[0]),
    .product_clk   (phase_clk[1]),
    .reset_n       (reset_n_q),
    .neuron_real   (neuron_real),
    .neuron_imag   (neuron_imag),
    .shift_hidden  (shift_hidden),
    .shift_act     (shift_act),
    .table_entries (table_entries),
    .hidden_data   (hidden_data)
  );

  // output registers
  // The correction loads on the clock of its phase (output_load), which runs
  // only in the cycle of the strobe and through the reset.
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      cor_valid_q <= 1'b0;
    end else begin
      cor_valid_q <= output_load;
    end
  end

  always_ff @(posedge phase_clk[2]) begin
    if (!reset_n_q) begin
      cor_data_q <= '0;
    end else begin
      cor_data_q <= correction;
    end
  end

  assign cor_valid = cor_valid_q;
  assign cor_data = cor_data_q;

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
