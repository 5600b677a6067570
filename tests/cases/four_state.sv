// a tile whose phase counter has no reset, so cor_valid stays unknown
module nlc_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   tile_id,
  input  logic         smp_valid,
  input  logic [63:0]  smp_data,
  input  logic [2:0]   wgt_slot,
  input  logic [127:0] wgt_word,
  input  logic         cfg_switch,
  input  logic         cfg_pwl_we,
  input  logic [3:0]   cfg_pwl_addr,
  input  logic [23:0]  cfg_pwl_data,
  input  logic [3:0]   cfg_shift_hidden,
  input  logic [4:0]   cfg_shift_act,
  input  logic [3:0]   cfg_shift_out,
  output logic         cor_valid,
  output logic [31:0]  cor_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic [1:0] phase_q;
  logic [1:0] reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= {reset_q[0], core_rst_n};
    phase_q <= phase_q + 2'd1;
    cor_valid <= reset_q[1] && smp_valid && phase_q == 2'd3;
    cor_data <= smp_data[31:0];
  end

  assign scan_out = 2'b00;

endmodule
