module nlc_delay (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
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
  localparam int unsigned READ_STAGE = 23;

  logic [63:0] write_data;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic [2:0]  flags [0:FLAG_STAGES-1];
  logic        write_valid;
  logic        read_valid;
  logic [4:0]  valid_count;
  logic        clock_enable;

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

  // memory clock
  // Only valid pairs are written and read: the write of a pair comes with its
  // flag in the first stage, its read with the flag in stage 23, one cycle
  // before the read data is registered beside stage 25. The macro's clock
  // runs from the cycle a valid pair is taken until its read: the count
  // starts at 24 with each valid pair, so the clock opens a cycle before the
  // write and stays open through the read.
  assign write_valid = flags[0][2];
  assign read_valid = flags[READ_STAGE][2];

  always_ff @(posedge core_clk)
    if (!core_reset_n)
      valid_count <= '0;
    else if (pair_valid)
      valid_count <= 5'(READ_STAGE + 1);
    else if (valid_count != '0)
      valid_count <= valid_count - 5'd1;

  assign clock_enable = pair_valid || valid_count != '0;

  nlc_regfile_64x64 u_ram (
    .clk           (core_clk),
    .clock_enable  (clock_enable),
    .test_enable   (test_mode),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_valid),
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
