module nlc_capture (
  input  logic         core_clk,
  input  logic         capture_clk,
  input  logic         stage_clk,
  input  logic         core_reset_n,
  input  logic         reg_reset_n,
  input  logic         test_mode,
  input  logic         reg_edge,
  input  logic         capture_start,
  input  logic         capture_train,
  input  logic         stage_pending,
  input  logic [7:0]   capture_index,
  input  logic [1:0]   stage_select,
  input  logic         out_valid_next,
  input  logic [1:0]   raw_train,
  input  logic [63:0]  out_data,
  input  logic [63:0]  raw_data,
  output logic         capture_active,
  output logic         capture_done,
  output logic         capture_waiting,
  output logic         capture_running,
  output logic         stage_read,
  output logic         stage_done,
  output logic [31:0]  stage_word
);

  logic         start;
  logic         store;
  logic [8:0]   entry;
  logic         write;
  logic [7:0]   address;
  logic         read_done;
  logic [63:0]  input_pair;
  logic [127:0] read_data;
  logic [127:0] stage_data;
  logic         clock_enable;

  // start pulse
  // A capture started on a training pair waits, storing nothing, until a
  // valid pair with a training flag on either sample comes; that pair is
  // entry 0.
  assign start = capture_start && reg_edge;
  assign store = capture_active && !start && !entry[8] && out_valid_next &&
                 (!capture_waiting || raw_train != 2'b00);
  assign capture_running = start || capture_active;

  // capture state
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      capture_active <= 1'b0;
      capture_done <= 1'b0;
      capture_waiting <= 1'b0;
      entry <= '0;
    end else if (start) begin
      capture_active <= 1'b1;
      capture_done <= 1'b0;
      capture_waiting <= capture_train;
      entry <= '0;
    end else begin
      if (store) begin
        entry <= entry + 9'd1;
        capture_waiting <= 1'b0;
      end
      if (write && address == 8'd255) begin
        capture_active <= 1'b0;
        capture_done <= 1'b1;
      end
    end

  // buffer port
  // A staging read repeats while its request is pending, which is harmless
  // because every repeat reads the same entry.
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      write <= 1'b0;
      stage_read <= 1'b0;
      read_done <= 1'b0;
      stage_done <= 1'b0;
    end else begin
      write <= store;
      stage_read <= stage_pending;
      read_done <= stage_read;
      stage_done <= read_done && stage_pending;
    end

  always_ff @(posedge core_clk)
    address <= stage_pending ? capture_index : entry[7:0];

  always_ff @(posedge capture_clk)
    input_pair <= raw_data;

  // buffer clock
  // It runs through a capture, from the cycle after its start (two before
  // its first write) to its last write, while a staging read is requested,
  // and in the cycles of each access.
  assign clock_enable = capture_active || write || stage_pending || stage_read;

  nlc_sram_256x128 u_ram (
    .clk          (core_clk),
    .clock_enable (clock_enable),
    .test_enable  (test_mode),
    .chip_enable  (write || stage_read),
    .write_enable (write),
    .address      (address),
    .write_data   ({out_data, input_pair}),
    .read_data    (read_data)
  );

  // staging registers CAP_DATA0 to CAP_DATA3
  always_ff @(posedge stage_clk)
    if (!reg_reset_n)
      stage_data <= '0;
    else
      stage_data <= read_data;

  // the word of a CAP_DATA read, selected beside the staging registers so
  // that only 32 bits go to the AXI registers
  always_comb
    case (stage_select)
      2'd0: stage_word = stage_data[31:0];
      2'd1: stage_word = stage_data[63:32];
      2'd2: stage_word = stage_data[95:64];
      default: stage_word = stage_data[127:96];
    endcase

endmodule
