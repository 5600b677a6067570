// Bound into every nlc_rf by the project's own simulations only. The checks
// stand outside the RTL because a netlist simulated from a random start
// carries the tile as RTL, and there they would fire before the reset acts.
module nlc_rf_checks #(
  parameter int LANES = 8
) (
  input logic                   clk,
  input logic                   reset_n,
  input logic [2:0]             ring_pointer,
  input logic                   hidden_write,
  input logic [LANES-1:0][3:0]  read_address_q,
  input logic [LANES/2-1:0]     read_address_hidden_q
);

  // ring reads stay within the five pairs written last
  for (genvar lane = 0; lane < LANES; lane++) begin : window
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      $past(reset_n) |-> 3'($past(ring_pointer) - read_address_q[lane][3:1]) <= 3'd4);
  end

  // the hidden entry is read in the cycle after its write
  for (genvar index = 0; index < LANES/2; index++) begin : hidden_window
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      read_address_hidden_q[index] |-> $past(hidden_write));
  end

endmodule

bind nlc_rf nlc_rf_checks #(.LANES(LANES)) u_checks (.*);
