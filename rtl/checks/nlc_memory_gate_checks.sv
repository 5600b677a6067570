// Bound into every memory wrapper by the project's own RTL simulations: no
// macro is accessed at a clock edge that its gate holds back. The gate samples
// its enable before the edge, as these properties do. They stand outside the
// RTL, as the register file's checks do, because a netlist simulated from a
// random start carries no reset for them.

module nlc_sram_gate_checks (
  input logic clk,
  input logic clock_enable,
  input logic chip_enable
);

  access_clocked: assert property (@(posedge clk) chip_enable |-> clock_enable)
    else $error("memory gate: %m accessed with its clock gated");

endmodule

module nlc_regfile_gate_checks (
  input logic clk,
  input logic clock_enable,
  input logic write_enable,
  input logic read_enable
);

  access_clocked: assert property (@(posedge clk) (write_enable || read_enable) |-> clock_enable)
    else $error("memory gate: %m accessed with its clock gated");

endmodule

bind nlc_sram_256x128 nlc_sram_gate_checks u_gate_checks (.*);
bind nlc_regfile_64x64 nlc_regfile_gate_checks u_gate_checks (.*);
