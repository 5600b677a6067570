module nlc_wseq (
  input  logic         core_clk,
  input  logic         branch_clk,
  input  logic         core_reset_n,
  input  logic         reg_reset_n,
  input  logic         reg_in_reset,
  input  logic         test_mode,
  input  logic         need_recent,
  input  logic         branch_enable,
  input  logic [2:0]   pair_slot,
  input  logic         pair_started,
  input  logic         requested_bank,
  input  logic [5:0]   requested_set,
  input  logic         request_toggle,
  input  logic         bank_write,
  input  logic [7:0]   bank_write_address,
  input  logic [127:0] bank_write_data,
  input  logic         pwl_pending,
  input  logic [3:0]   pwl_address,
  input  logic [23:0]  pwl_data,
  input  logic [3:0]   shift_hidden,
  input  logic [4:0]   shift_act,
  input  logic [3:0]   shift_out,
  output logic         switch_busy,
  output logic         active_bank,
  output logic [5:0]   active_set,
  output logic         pwl_done,
  output logic [2:0]   wgt_slot,
  output logic [127:0] wgt_word,
  output logic         cfg_switch,
  output logic         cfg_pwl_we,
  output logic [3:0]   cfg_pwl_addr,
  output logic [23:0]  cfg_pwl_data,
  output logic [3:0]   cfg_shift_hidden,
  output logic [4:0]   cfg_shift_act,
  output logic [3:0]   cfg_shift_out
);

  logic         active_toggle;
  logic         in_progress;
  logic         redo;
  logic [4:0]   switch_count;
  logic         request_differs;
  logic         decision;
  logic         switch_now;

  logic         read_enable;
  logic [7:0]   read_address;
  logic         address_switch;
  logic         macro_bank;
  logic [2:0]   macro_slot;
  logic         macro_switch;
  logic         read_soon;
  logic         bank_0_clock_enable;
  logic         bank_1_clock_enable;
  logic [127:0] bank_0_data;
  logic [127:0] bank_1_data;

  logic [127:0] word;
  logic [2:0]   word_slot;
  logic         word_switch;
  logic [63:0]  second_layer [0:2];
  logic [127:0] broadcast1_word;
  logic [2:0]   broadcast1_slot;
  logic         broadcast1_switch;
  logic [127:0] broadcast2_word;
  logic [2:0]   broadcast2_slot;
  logic         broadcast2_switch;

  logic [2:0]   pwl_count;
  logic         config1_pwl_we;
  logic [3:0]   config1_pwl_address;
  logic [23:0]  config1_pwl_data;
  logic [3:0]   config1_shift_hidden;
  logic [4:0]   config1_shift_act;
  logic [3:0]   config1_shift_out;
  logic         config2_pwl_we;
  logic [3:0]   config2_pwl_address;
  logic [23:0]  config2_pwl_data;
  logic [3:0]   config2_shift_hidden;
  logic [4:0]   config2_shift_act;
  logic [3:0]   config2_shift_out;

  // switch decision
  // The request counts are left out while the register domain is in reset,
  // because the two copies are cleared on different clocks.
  assign request_differs = {requested_bank, requested_set} != {active_bank, active_set}
                        || (reg_reset_n && request_toggle != active_toggle);
  assign switch_busy = in_progress || request_differs;
  assign decision = core_reset_n && pair_started && pair_slot[1:0] == 2'd3;
  assign switch_now = decision && (request_differs || redo);

  // active bank and set
  // These belong to the register domain and survive either reset alone. They
  // are cleared only when both domains are in reset, which gives a defined
  // state at power-up.
  always_ff @(posedge core_clk)
    if (!core_reset_n && !reg_reset_n) begin
      active_bank <= 1'b0;
      active_set <= '0;
    end else if (switch_now) begin
      active_bank <= requested_bank;
      active_set <= requested_set;
    end

  always_ff @(posedge core_clk)
    if (!reg_reset_n)
      active_toggle <= 1'b0;
    else if (switch_now)
      active_toggle <= request_toggle;

  // switch in progress
  // A register reset ends a switch as its pipeline starts, so that the
  // switch to bank 0 and set 0 that follows can begin while it lasts. A core
  // reset during a switch sets redo, so group 0 after the reset is marked
  // again and the tiles copy once more.
  always_ff @(posedge core_clk)
    if ((!core_reset_n && !reg_reset_n) || (reg_in_reset && reg_reset_n)) begin
      in_progress <= 1'b0;
      redo <= 1'b0;
      switch_count <= '0;
    end else if (switch_now) begin
      in_progress <= 1'b1;
      redo <= 1'b0;
      switch_count <= '0;
    end else if (!core_reset_n) begin
      if (in_progress)
        redo <= 1'b1;
    end else if (in_progress && !redo) begin
      switch_count <= switch_count + 5'd1;
      if (switch_count == 5'd23)
        in_progress <= 1'b0;
    end

  // read enable and address
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      read_enable <= 1'b0;
      address_switch <= 1'b0;
    end else begin
      read_enable <= need_recent;
      address_switch <= switch_now;
    end

  always_ff @(posedge core_clk)
    read_address <= {switch_now ? requested_set : active_set, pair_slot[1:0] + 2'd1};

  // bank clocks
  // A bank's clock runs while reads are needed and it is the active bank, or
  // a switch is pending or in progress, and while any bank word is written.
  // need_recent leads read_enable by a cycle, so the clock opens a cycle
  // before the first read after bypass; switch_busy rises with the request,
  // before the bank switch, and holds for the switch's 24 cycles.
  assign read_soon = need_recent || read_enable;
  assign bank_0_clock_enable = (read_soon && (!active_bank || switch_busy)) || bank_write;
  assign bank_1_clock_enable = (read_soon && (active_bank || switch_busy)) || bank_write;

  // weight banks
  // The active bank is read, the other one is written from the staging
  // registers. Both ports take register-domain signals, so a word accepted
  // just before a core reset still reaches the bank.
  nlc_sram_256x128 u_bank_0 (
    .clk          (core_clk),
    .clock_enable (bank_0_clock_enable),
    .test_enable  (test_mode),
    .chip_enable  (active_bank ? bank_write : read_enable),
    .write_enable (active_bank && bank_write),
    .address      (active_bank ? bank_write_address : read_address),
    .write_data   (bank_write_data),
    .read_data    (bank_0_data)
  );

  nlc_sram_256x128 u_bank_1 (
    .clk          (core_clk),
    .clock_enable (bank_1_clock_enable),
    .test_enable  (test_mode),
    .chip_enable  (active_bank ? read_enable : bank_write),
    .write_enable (!active_bank && bank_write),
    .address      (active_bank ? read_address : bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_1_data)
  );

  // macro stage
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      macro_bank <= 1'b0;
      macro_slot <= 3'd6;
      macro_switch <= 1'b0;
    end else begin
      macro_bank <= active_bank;
      macro_slot <= pair_slot;
      macro_switch <= address_switch;
    end

  // output register of the banks
  always_ff @(posedge branch_clk)
    if (!core_reset_n) begin
      word_slot <= 3'd5;
      word_switch <= 1'b0;
    end else begin
      word_slot <= macro_slot;
      word_switch <= macro_switch;
    end

  always_ff @(posedge branch_clk)
    word <= macro_bank ? bank_1_data : bank_0_data;

  // second-layer halves, three groups late
  always_ff @(posedge branch_clk)
    if (!core_reset_n) begin
      second_layer[0] <= '0;
      second_layer[1] <= '0;
      second_layer[2] <= '0;
    end else if (word_slot[1:0] == 2'd0) begin
      second_layer[0] <= {word[95:64], word[31:0]};
      second_layer[1] <= second_layer[0];
      second_layer[2] <= second_layer[1];
    end

  // broadcast stages
  always_ff @(posedge branch_clk)
    if (!core_reset_n) begin
      broadcast1_slot <= 3'd4;
      broadcast1_switch <= 1'b0;
      broadcast2_slot <= 3'd3;
      broadcast2_switch <= 1'b0;
    end else begin
      broadcast1_slot <= word_slot;
      broadcast1_switch <= word_switch;
      broadcast2_slot <= broadcast1_slot;
      broadcast2_switch <= broadcast1_switch;
    end

  always_ff @(posedge branch_clk) begin
    if (word_slot[1:0] == 2'd0)
      broadcast1_word <= {word[127:96], second_layer[2][63:32], word[63:32], second_layer[2][31:0]};
    else
      broadcast1_word <= word;
    broadcast2_word <= broadcast1_word;
  end

  assign wgt_slot = broadcast2_slot;
  assign wgt_word = broadcast2_word;
  assign cfg_switch = broadcast2_switch;

  // pwl transfer
  // The entry is sent while the request is pending. It is answered after five
  // gated edges, by which the tiles hold it.
  always_ff @(posedge core_clk)
    if (!core_reset_n || !pwl_pending)
      pwl_count <= '0;
    else if (branch_enable && !pwl_done)
      pwl_count <= pwl_count + 3'd1;

  assign pwl_done = pwl_count == 3'd5;

  // configuration broadcast
  always_ff @(posedge branch_clk)
    if (!core_reset_n) begin
      config1_pwl_we <= 1'b0;
      config2_pwl_we <= 1'b0;
    end else begin
      config1_pwl_we <= pwl_pending;
      config2_pwl_we <= config1_pwl_we;
    end

  always_ff @(posedge branch_clk) begin
    config1_pwl_address <= pwl_address;
    config1_pwl_data <= pwl_data;
    config1_shift_hidden <= shift_hidden;
    config1_shift_act <= shift_act;
    config1_shift_out <= shift_out;
    config2_pwl_address <= config1_pwl_address;
    config2_pwl_data <= config1_pwl_data;
    config2_shift_hidden <= config1_shift_hidden;
    config2_shift_act <= config1_shift_act;
    config2_shift_out <= config1_shift_out;
  end

  assign cfg_pwl_we = config2_pwl_we;
  assign cfg_pwl_addr = config2_pwl_address;
  assign cfg_pwl_data = config2_pwl_data;
  assign cfg_shift_hidden = config2_shift_hidden;
  assign cfg_shift_act = config2_shift_act;
  assign cfg_shift_out = config2_shift_out;

endmodule
