`timescale 1ps / 1ps

module tile_trace;

  localparam logic [251:0] EndMarker = 252'd1 << 251;

  nlc_tb bench ();

  string  stim_path = "";
  int     stim_file = 0;
  longint period_ps = 0;
  longint low_ps = 0;

  // cycle k is written once edge k+1 has passed, or at the end of the run
  int           cycle = 0;
  int           written = 0;
  logic [251:0] pending = '0;
  bit           tile_rose [int];

  // summary
  int  tile_edges = 0;
  int  reset_cycles = 0;
  int  resets = 0;
  int  live_pairs = 0;
  int  held_pairs = 0;
  int  stray_edges = 0;
  int  test_cycles = 0;
  bit  reset_before = 1'b0;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $display("tile trace error: no +stim=FILE given");
      $fatal(1, "no output file");
    end
    stim_file = $fopen(stim_path, "w");
    if (stim_file == 0) begin
      $display("tile trace error: cannot write %s", stim_path);
      $fatal(1, "output file");
    end

    // the bench sets its clock at time 0, and edge 0 comes no earlier than 1 ps
    #1;
    period_ps = longint'(bench.period_ps);
    low_ps = longint'(bench.low_ps);
  end

  task automatic write_cycle(input int k);
    logic [251:0] word;

    word = pending;
    word[248] = tile_rose.exists(k);
    $fdisplay(stim_file, "%h", word);
    written++;

    if (word[248]) tile_edges++;
    if (!word[247]) reset_cycles++;
    if (!word[247] && !reset_before) resets++;
    reset_before = !word[247];
    if (word[246] && word[248]) live_pairs++;
    if (word[246] && !word[248]) held_pairs++;
  endtask

  // inputs as they stand at the top's edge k, before any register takes them
  always @(posedge bench.core_clk) begin
    if (cycle > 0) write_cycle(cycle - 1);

    pending = '0;
    pending[247] = bench.dut.u_tile_0.core_rst_n;
    pending[246] = bench.dut.u_tile_0.smp_valid;
    pending[245] = bench.dut.u_tile_0.cfg_switch;
    pending[244] = bench.dut.u_tile_0.cfg_pwl_we;
    pending[242:240] = bench.dut.u_tile_0.tile_id;
    pending[238:236] = bench.dut.u_tile_0.wgt_slot;
    pending[235:232] = bench.dut.u_tile_0.cfg_shift_out;
    pending[228:224] = bench.dut.u_tile_0.cfg_shift_act;
    pending[223:220] = bench.dut.u_tile_0.cfg_shift_hidden;
    pending[219:216] = bench.dut.u_tile_0.cfg_pwl_addr;
    pending[215:192] = bench.dut.u_tile_0.cfg_pwl_data;
    pending[191:64] = bench.dut.u_tile_0.wgt_word;
    pending[63:0] = bench.dut.u_tile_0.smp_data;
    if ({bench.dut.u_tile_0.scan_en, bench.dut.u_tile_0.test_mode, bench.dut.u_tile_0.scan_in} !== '0)
      test_cycles++;
    cycle++;
  end

  // A rise of the tile's clock away from the top's edges has no place in the
  // stream, so it is counted and fails the recording.
  always @(posedge bench.dut.u_tile_0.core_clk) begin
    longint offset;

    offset = longint'($time) - low_ps;
    if (period_ps == 0 || offset < 0 || offset % period_ps != 0 || tile_rose.exists(int'(offset / period_ps)))
      stray_edges++;
    else
      tile_rose[int'(offset / period_ps)] = 1'b1;
  end

  final begin
    longint end_ps;
    longint whole;
    longint part;
    int     errors;

    end_ps = longint'($time);
    errors = 0;
    if (period_ps == 0) begin
      $display("tile trace error: the top's clock never rose");
      errors++;
    end else begin
      whole = end_ps / period_ps;
      part = end_ps % period_ps;
      $display("tile trace: the top's run ends at %0.3f ns, %0d cycles of %0d ps and %0d ps",
               end_ps / 1000.0, whole, period_ps, part);

      // the last cycle is written only if the run lasts to its end
      if (cycle > 0 && longint'(cycle) * period_ps <= end_ps) write_cycle(cycle - 1);

      if (part != 0) begin
        $display("tile trace error: the run ends %0d ps into cycle %0d (%0s its edge at %0d ps), which the stream cannot hold",
                 part, whole, part > low_ps ? "after" : "at or before", low_ps);
        errors++;
      end
      if (longint'(written) * period_ps != end_ps) begin
        $display("tile trace error: the %0d cycles written last %0.3f ns, the run %0.3f ns",
                 written, written * period_ps / 1000.0, end_ps / 1000.0);
        errors++;
      end
    end
    if (stray_edges > 0) begin
      $display("tile trace error: the tile's clock rose %0d times away from the top's edges or twice at one", stray_edges);
      errors++;
    end
    if (test_cycles > 0) begin
      $display("tile trace error: scan_en, test_mode or scan_in not 0 in %0d cycles", test_cycles);
      errors++;
    end

    if (stim_file != 0) begin
      $fdisplay(stim_file, "%h", EndMarker);
      $fclose(stim_file);
    end

    if (held_pairs > 0)
      $display("tile trace: smp_valid held high through %0d cycles without a tile clock edge", held_pairs);
    if (errors == 0)
      $display("tile trace: %0d cycles, %0d tile clock edges, %0d core resets over %0d cycles, %0d live pairs taken, written to %0s",
               written, tile_edges, resets, reset_cycles, live_pairs, stim_path);
    else
      $display("tile trace error: %0d errors, %0s is not usable", errors, stim_path);
  end

endmodule
