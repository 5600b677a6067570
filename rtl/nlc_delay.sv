module nlc_delay (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        pair_valid,
  input  logic [1:0]  pair_train,
  input  logic [63:0] pair_data,
  output logic        raw_valid,
  output logic [1:0]  raw_train,
  output logic [63:0] raw_data
);

  // A pair written in cycle c is read 23 cycles later and registered, which
  // puts it 26 cycles behind the input register.
  localparam int unsigned FLAG_STAGES = 26;
  localparam logic [5:0] READ_OFFSET = 6'd22;

  logic [63:0] write_data;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic [2:0]  flags [0:FLAG_STAGES-1];

  // write stage
  always_ff @(posedge core_clk)
    write_data <= pair_data;

  // pointers
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      write_address <= '0;
      read_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= write_address - READ_OFFSET;
    end

  nlc_regfile_64x64 u_ram (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge core_clk)
    raw_data <= read_data;

  // valid and training flags
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      for (int i = 0; i < FLAG_STAGES; i++)
        flags[i] <= '0;
    end else begin
      flags[0] <= {pair_valid, pair_train};
      for (int i = 1; i < FLAG_STAGES; i++)
        flags[i] <= flags[i-1];
    end

  assign raw_valid = flags[FLAG_STAGES-1][2];
  assign raw_train = flags[FLAG_STAGES-1][1:0];

endmodule
