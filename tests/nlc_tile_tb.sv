`timescale 1ns / 1ps

module nlc_tile_tb;

  localparam int Cases = 16;
  localparam int LiveCycles = 40;
  localparam int QuietCycles = 64;
  localparam int SettleCycles = 24;
  localparam int MinimumNonzero = 4;
  localparam int ReplayCycles = 128;
  localparam int MaxRecords = 64;
  localparam int WatchdogCycles = 20000;

  localparam logic [3:0] ShiftHidden = 4'd9;
  localparam logic [4:0] ShiftAct = 5'd19;
  localparam logic [3:0] ShiftOut = 4'd6;

  // one core reset per case: tile, slot at the first reset cycle, length,
  // and whether the slot jumps to 3 like the top's broadcast stage or holds
  localparam logic [2:0] TileId [Cases] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 5, 3, 6, 2, 7, 1, 4};
  localparam logic [2:0] ResetSlot [Cases] = '{0, 1, 2, 3, 4, 5, 6, 7, 2, 6, 2, 5, 7, 0, 3, 1};
  localparam int ResetLength [Cases] = '{1, 2, 3, 1, 5, 2, 1, 4, 1, 3, 8, 2, 1, 6, 1, 2};
  localparam bit SlotLikeTop [Cases] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [2:0]   tile_id = 3'd0;
  logic         smp_valid = 1'b0;
  logic [63:0]  smp_data = 64'd0;
  logic [2:0]   wgt_slot = 3'd0;
  logic [127:0] wgt_word = 128'd0;
  logic         cfg_switch = 1'b0;
  logic         cfg_pwl_we = 1'b0;
  logic [3:0]   cfg_pwl_addr = 4'd0;
  logic [23:0]  cfg_pwl_data = 24'd0;
  logic [3:0]   cfg_shift_hidden = ShiftHidden;
  logic [4:0]   cfg_shift_act = ShiftAct;
  logic [3:0]   cfg_shift_out = ShiftOut;
  wire          cor_valid;
  wire  [31:0]  cor_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = 2'd0;
  wire  [1:0]   scan_out;

  nlc_tile dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tile_id          (tile_id),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .wgt_slot         (wgt_slot),
    .wgt_word         (wgt_word),
    .cfg_switch       (cfg_switch),
    .cfg_pwl_we       (cfg_pwl_we),
    .cfg_pwl_addr     (cfg_pwl_addr),
    .cfg_pwl_data     (cfg_pwl_data),
    .cfg_shift_hidden (cfg_shift_hidden),
    .cfg_shift_act    (cfg_shift_act),
    .cfg_shift_out    (cfg_shift_out),
    .cor_valid        (cor_valid),
    .cor_data         (cor_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  real period_ns = 0.0;
  int  period_ps = 0;
  int  high_ps = 0;
  int  low_ps = 0;

  logic [31:0]  state = 32'h1f3a_95c7;
  logic [127:0] weights [8];
  int           cycle = 0;
  bit           slot_like_top = 1'b0;

  // the tile's input registers, as its interface rules describe them
  logic         reset_q = 1'b0;
  logic [2:0]   slot_q = 3'd0;

  // judged windows
  bit           quiet_after_reset = 1'b0;
  int           quiet_left = 0;
  int           nonzero = 0;
  bit           recording = 1'b0;
  bit           replaying = 1'b0;
  int           records = 0;
  int           replayed = 0;
  logic [31:0]  recorded [MaxRecords];

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "tile bench: %s", message);
  endtask

  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [63:0] random_pair();
    return {random_word(), random_word()};
  endfunction

  // every signed byte of a weight word is nonzero
  function automatic logic [127:0] random_weights();
    logic [127:0] word;

    for (int part = 0; part < 16; part++) begin
      word[8*part +: 8] = 8'(random_word());
      if (word[8*part +: 8] == 8'd0) word[8*part +: 8] = 8'h35;
    end
    return word;
  endfunction

  // outputs of the cycle after the edge just passed
  task automatic check_outputs();
    logic expected_valid;

    expected_valid = reset_q && slot_q[1:0] == 2'd2;
    if (cor_valid !== expected_valid)
      fail($sformatf("cor_valid %b, expected %b (slot %0d, reset_n %b at the edge)",
                     cor_valid, expected_valid, slot_q, reset_q));
    if (!reset_q && cor_data !== 32'd0)
      fail($sformatf("cor_data %h after a reset cycle", cor_data));
    if (quiet_left > 0 && cor_data !== 32'd0)
      fail($sformatf("cor_data %h %0d cycles after a core reset, with no live pair since",
                     cor_data, QuietCycles - quiet_left));

    if (cor_valid && cor_data != 32'd0) nonzero++;
    if (cor_valid && recording && records < MaxRecords) begin
      recorded[records] = cor_data;
      records++;
    end
    if (cor_valid && replaying && replayed < records) begin
      if (cor_data !== recorded[replayed])
        fail($sformatf("replayed correction %0d is %h, first run %h", replayed, cor_data, recorded[replayed]));
      replayed++;
    end

    if (quiet_left > 0) quiet_left--;
    if (!reset_q && quiet_after_reset) quiet_left = QuietCycles;
    reset_q = core_rst_n;
    slot_q = wgt_slot;
  endtask

  // one core cycle: check, then drive the inputs of the next cycle
  task automatic step(input logic reset_n, input logic live);
    @(negedge core_clk);
    check_outputs();
    cycle++;

    // the slot counts every cycle out of reset, and through it holds or takes
    // the top's reset value
    if (core_rst_n) wgt_slot = wgt_slot + 3'd1;
    else if (slot_like_top) wgt_slot = 3'd3;
    core_rst_n = reset_n;
    wgt_word = weights[wgt_slot];

    // pairs that are not live carry junk, which the ring must write as zero
    smp_valid = live;
    smp_data = random_pair();
  endtask

  task automatic core_reset(input int length);
    for (int k = 0; k < length; k++) step(1'b0, 1'b0);
  endtask

  task automatic configure();
    for (int entry = 0; entry < 16; entry++) begin
      cfg_pwl_we = 1'b1;
      cfg_pwl_addr = 4'(entry);
      cfg_pwl_data = 24'(random_word());
      step(1'b1, 1'b0);
    end
    cfg_pwl_we = 1'b0;
    cfg_pwl_addr = 4'd0;
    cfg_pwl_data = 24'd0;

    cfg_switch = 1'b1;
    step(1'b1, 1'b0);
    cfg_switch = 1'b0;
    for (int k = 0; k < SettleCycles; k++) step(1'b1, 1'b0);
  endtask

  // live pairs up to the case's slot, a core reset, then silence
  task automatic reset_case(input int index);
    tile_id = TileId[index];
    slot_like_top = SlotLikeTop[index];
    nonzero = 0;
    for (int k = 0; k < LiveCycles || wgt_slot + 3'd1 != ResetSlot[index]; k++) step(1'b1, 1'b1);

    if (nonzero < MinimumNonzero)
      fail($sformatf("case %0d: %0d nonzero corrections before the reset", index, nonzero));
    if (cor_data == 32'd0)
      fail($sformatf("case %0d: correction zero as the reset starts", index));

    quiet_after_reset = 1'b1;
    core_reset(ResetLength[index]);
    for (int k = 0; k < QuietCycles; k++) step(1'b1, 1'b0);
    quiet_after_reset = 1'b0;
    quiet_left = 0;
  endtask

  // The same pairs after a core reset give the same corrections, whatever
  // the idle configuration bus showed in between.
  task automatic replay_run(input logic [31:0] seed, input bit second);
    slot_like_top = 1'b1;
    core_reset(2);
    state = seed;
    recording = !second;
    replaying = second;
    for (int k = 0; k < ReplayCycles; k++) step(1'b1, 1'b1);
    for (int k = 0; k < SettleCycles; k++) step(1'b1, 1'b0);
    recording = 1'b0;
    replaying = 1'b0;
  endtask

  task automatic idle_bus();
    for (int k = 0; k < 32; k++) begin
      cfg_pwl_addr = 4'(k);
      cfg_pwl_data = 24'(random_word());
      step(1'b1, 1'b0);
    end
    cfg_pwl_addr = 4'd0;
    cfg_pwl_data = 24'd0;
    cfg_switch = 1'b1;
    step(1'b1, 1'b0);
    cfg_switch = 1'b0;
    for (int k = 0; k < SettleCycles; k++) step(1'b1, 1'b0);
  endtask

  initial begin
    logic [31:0] replay_seed;
    int          seed;

    if ($value$plusargs("seed=%d", seed)) state = state + 32'(seed) * 32'h9e37_79b9;
    if (state == 32'd0) fail("seed gives a zero generator state");
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      fail("no +period_ns given");
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;

    for (int slot = 0; slot < 8; slot++) weights[slot] = random_weights();
    wgt_word = weights[0];

    /* verilator lint_off ZERODLY */
    fork
      forever begin
        #(low_ps / 1000.0);
        core_clk = 1'b1;
        #(high_ps / 1000.0);
        core_clk = 1'b0;
      end
    join_none

    // watchdog
    fork
      begin
        #(WatchdogCycles * period_ps / 1000.0);
        fail("watchdog");
      end
    join_none
    /* verilator lint_on ZERODLY */

    // power-up reset, then the table and shifts
    core_reset(4);
    configure();

    for (int index = 0; index < Cases; index++) reset_case(index);

    tile_id = 3'd5;
    replay_seed = random_word();
    replay_run(replay_seed, 1'b0);
    idle_bus();
    replay_run(replay_seed, 1'b1);
    if (records < MaxRecords / 2 || replayed != records)
      fail($sformatf("replay compared %0d of %0d corrections", replayed, records));

    $display("tile bench: %0d core resets, %0d corrections replayed", Cases + 2, replayed);
    $display("BENCH PASS");
    $finish;
  end

endmodule
