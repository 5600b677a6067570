`timescale 1ns / 1ps

module nlc_tile_tb;

  localparam int MaxCycles = 16384;
  localparam int ShownMismatches = 8;
  localparam int WindowFirst = 768;
  localparam int WindowCycles = 1000;

  // vectors
  logic [251:0] stimulus [MaxCycles + 1];
  logic [39:0]  expected [MaxCycles + 1];

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [2:0]   tile_id = 3'd0;
  logic         smp_valid = 1'b0;
  logic [63:0]  smp_data = 64'd0;
  logic [2:0]   wgt_slot = 3'd0;
  logic [127:0] wgt_word = 128'd0;
  logic         cfg_switch = 1'b0;
  logic         cfg_pwl_we = 1'b0;
  logic [3:0]   cfg_pwl_addr = 4'd0;
  logic [23:0]  cfg_pwl_data = 24'd0;
  logic [3:0]   cfg_shift_hidden = 4'd0;
  logic [4:0]   cfg_shift_act = 5'd0;
  logic [3:0]   cfg_shift_out = 4'd0;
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

  string test = "";
  string vectors = "tests/cases/tile";
  string expected_path = "";
  real   period_ns = 0.0;
  int    period_ps = 0;
  int    high_ps = 0;
  int    low_ps = 0;
  int    cycles = 0;
  int    judged = 0;
  int    corrections = 0;
  int    mismatches = 0;
  int    window_valid = 0;
  bit    workload = 1'b0;

  // Both files must end at the same line with a bare end marker, and no
  // reserved bit may be set, so a stale or cut file fails here.
  function automatic string check_vectors();
    cycles = -1;
    for (int k = 0; k <= MaxCycles; k++) begin
      if (stimulus[k][251]) begin
        cycles = k;
        break;
      end
    end
    if (cycles < 0) return $sformatf("no end marker in %s/%s.stim", vectors, test);
    if (cycles == 0) return "no cycles in the stimulus";
    if (stimulus[cycles] != {1'b1, 251'd0}) return "stimulus end marker line holds other bits";
    if (expected[cycles] != {1'b1, 39'd0}) return "expected outputs do not end with the stimulus";
    for (int k = 0; k < cycles; k++) begin
      if (stimulus[k][250:249] != 2'd0 || stimulus[k][243] || stimulus[k][239] || stimulus[k][231:229] != 3'd0)
        return $sformatf("stimulus line %0d has reserved bits set", k + 1);
      if (expected[k][39:34] != 6'd0)
        return $sformatf("expected line %0d has reserved bits set", k + 1);
    end
    if (workload && cycles < WindowFirst + WindowCycles)
      return $sformatf("workload run of %0d cycles ends before its window", cycles);
    return "";
  endfunction

  task automatic apply(input logic [251:0] line);
    core_rst_n = line[247];
    smp_valid = line[246];
    cfg_switch = line[245];
    cfg_pwl_we = line[244];
    tile_id = line[242:240];
    wgt_slot = line[238:236];
    cfg_shift_out = line[235:232];
    cfg_shift_act = line[228:224];
    cfg_shift_hidden = line[223:220];
    cfg_pwl_addr = line[219:216];
    cfg_pwl_data = line[215:192];
    wgt_word = line[191:64];
    smp_data = line[63:0];
  endtask

  task automatic compare(input int k);
    logic        want_valid;
    logic [31:0] want_data;

    if (workload && k >= WindowFirst && k < WindowFirst + WindowCycles && cor_valid === 1'b1)
      window_valid++;
    if (!expected[k][33]) return;

    judged++;
    want_valid = expected[k][32];
    want_data = expected[k][31:0];
    if (want_valid) corrections++;
    if (cor_valid !== want_valid) begin
      mismatches++;
      if (mismatches <= ShownMismatches)
        $display("mismatch cycle %0d: cor_valid %b, expected %b", k, cor_valid, want_valid);
    end
    if (cor_data !== want_data) begin
      mismatches++;
      if (mismatches <= ShownMismatches)
        $display("mismatch cycle %0d: cor_data %h, expected %h", k, cor_data, want_data);
    end
  endtask

  initial begin
    string problem;

    for (int k = 0; k <= MaxCycles; k++) begin
      stimulus[k] = '0;
      expected[k] = '0;
    end

    problem = "";
    if (!$value$plusargs("test=%s", test)) problem = "no +test given";
    void'($value$plusargs("vectors=%s", vectors));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) problem = "no +period_ns given";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = {vectors, "/", test, ".exp"};
    workload = test == "workload";
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;

    if (problem == "") begin
      $readmemh({vectors, "/", test, ".stim"}, stimulus);
      $readmemh(expected_path, expected);
      problem = check_vectors();
    end
    if (problem != "") begin
      $display("BENCH FAIL %s: %s", test, problem);
      $finish;
    end else begin
      // watchdog
      /* verilator lint_off ZERODLY */
      fork
        begin
          #(real'(cycles + 16) * period_ps / 1000.0);
          $display("BENCH FAIL %s: watchdog at %0t", test, $time);
          $finish;
        end
      join_none

      // cycle k: inputs at k*P, edge k at k*P + low, outputs compared at (k+1)*P
      for (int k = 0; k < cycles; k++) begin
        apply(stimulus[k]);
        #(low_ps / 1000.0);
        if (stimulus[k][248]) core_clk = 1'b1;
        #(high_ps / 1000.0);
        core_clk = 1'b0;
        compare(k);
      end
      /* verilator lint_on ZERODLY */

      if (workload) $display("FIGURE symbols_per_kcycle %0d", window_valid);
      $display("tile bench %s: %0d cycles, %0d judged, %0d corrections, %0d mismatches",
               test, cycles, judged, corrections, mismatches);
      if (mismatches != 0)
        $display("BENCH FAIL %s: %0d mismatches in %0d judged cycles", test, mismatches, judged);
      else if (corrections == 0)
        $display("BENCH FAIL %s: no judged correction", test);
      else
        $display("BENCH PASS");
      $finish;
    end
  end

endmodule
