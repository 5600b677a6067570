`timescale 1ns / 1ps

module nlc_tb;

  localparam int MaxCycles = 200000;
  localparam int MaxOperations = 4096;
  localparam int WatchdogMargin = 1000;
  localparam int ResponseLimit = 256;
  localparam int FirstComparedCycle = 4;
  localparam int FirstCheckedRegCycle = 4;
  localparam int ReportLimit = 10;
  localparam int WindowOffset = 64;
  localparam int WindowLength = 1000;

  localparam logic [3:0] KindWrite = 4'd1;
  localparam logic [3:0] KindRead = 4'd2;
  localparam logic [3:0] KindEnd = 4'd15;

  typedef enum logic [1:0] {
    Free,
    Address,
    Response
  } channel_state_t;

  // ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_train = 2'b00;
  logic [63:0] in_data = 64'd0;
  wire         out_valid;
  wire  [1:0]  out_train;
  wire  [63:0] out_data;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = 12'd0;
  wire         s_axi_awready;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_bready = 1'b1;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire  [19:0] scan_out;

  // scan_out is not compared, because the RTL ties it to 0 and a netlist
  // carries the stitched chains on it
  lancers_nlc dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .in_valid      (in_valid),
    .in_train      (in_train),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_train     (out_train),
    .out_data      (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // vectors
  logic [71:0]  stimulus [MaxCycles];
  logic [71:0]  expected [MaxCycles];
  logic [127:0] operations [MaxOperations];

  string test_name = "";
  real   period_ns = 0.941;
  int    period_ps = 941;
  int    high_ps = 470;
  int    low_ps = 471;
  int    cycle_count = 0;
  int    operation_count = 0;

  // results
  int output_mismatches = 0;
  int axi_errors = 0;
  int vector_errors = 0;
  int reported = 0;
  int first_input = -1;
  int first_output = -1;
  int window_valid = 0;

  // axi master
  channel_state_t write_state = Free;
  channel_state_t read_state = Free;
  int write_index = 0;
  int read_index = 0;
  int write_start = 0;
  int read_start = 0;
  int next_operation = 0;
  int responses = 0;

  task automatic report(input string message);
    reported++;
    if (reported <= ReportLimit) $display("mismatch: %s", message);
    else if (reported == ReportLimit + 1) $display("mismatch: further mismatches not shown");
  endtask

  function automatic real edge_ns(input int cycle);
    return (real'(low_ps) + real'(cycle) * real'(period_ps)) / 1000.0;
  endfunction

  task automatic load_vectors();
    string path;
    int last_reset;

    for (int k = 0; k < MaxCycles; k++) begin
      stimulus[k] = 72'd0;
      expected[k] = 72'd0;
    end
    for (int i = 0; i < MaxOperations; i++) operations[i] = 128'd0;

    path = {"tests/cases/", test_name};
    $readmemh({path, ".stim"}, stimulus);
    $readmemh({path, ".exp"}, expected);
    $readmemh({path, ".axi"}, operations);

    // a missing file leaves its array at zero, so it has no end line
    cycle_count = -1;
    for (int k = 0; k < MaxCycles && cycle_count < 0; k++)
      if (stimulus[k][71] === 1'b1) cycle_count = k;
    operation_count = -1;
    for (int i = 0; i < MaxOperations && operation_count < 0; i++)
      if (operations[i][95:92] === KindEnd) operation_count = i;

    if (cycle_count < 0) begin
      $display("error: %s.stim is missing or has no end line", path);
      vector_errors++;
      cycle_count = 0;
    end else if (expected[cycle_count][71] !== 1'b1) begin
      $display("error: %s.exp does not end at line %0d like the stimulus", path, cycle_count);
      vector_errors++;
    end
    if (operation_count < 0) begin
      $display("error: %s.axi is missing or has no end line", path);
      vector_errors++;
      operation_count = 0;
    end
    for (int i = 0; i < operation_count; i++)
      if (operations[i][95:92] !== KindWrite && operations[i][95:92] !== KindRead) begin
        $display("error: %s.axi line %0d has kind %0d", path, i, operations[i][95:92]);
        vector_errors++;
      end

    // latency reference
    last_reset = -1;
    for (int k = 0; k < cycle_count; k++)
      if (stimulus[k][70] !== 1'b1) last_reset = k;
    for (int k = last_reset + 3; k < cycle_count && first_input < 0; k++)
      if (stimulus[k][68] === 1'b1) first_input = k;
  endtask

  task automatic drive_cycle(input int cycle);
    core_rst_n = stimulus[cycle][70];
    if (cycle % 2 == 0) reg_rst_n = stimulus[cycle][69];
    in_valid = stimulus[cycle][68];
    in_train = stimulus[cycle][67:66];
    in_data = stimulus[cycle][63:0];
  endtask

  task automatic check_outputs(input int cycle);
    logic [66:0] want;
    logic [66:0] got;
    string       fields;

    want = expected[cycle][66:0];
    got = {out_valid, out_train, out_data};

    // outputs before cycle 4 are not compared, because a netlist holds its
    // random start state until the core reset has acted
    if (cycle >= FirstComparedCycle && got !== want) begin
      fields = "";
      if (got[66] !== want[66]) fields = {fields, " out_valid"};
      if (got[65:64] !== want[65:64]) fields = {fields, " out_train"};
      if (got[63:0] !== want[63:0]) fields = {fields, " out_data"};
      output_mismatches++;
      report($sformatf("cycle %0d:%s expected valid %b train %b data %h, got valid %b train %b data %h",
                       cycle, fields, want[66], want[65:64], want[63:0],
                       got[66], got[65:64], got[63:0]));
    end

    // figures
    if (first_output < 0 && first_input >= 0 && cycle >= first_input && out_valid === 1'b1)
      first_output = cycle;
    if (first_output >= 0 && cycle >= first_output + WindowOffset &&
        cycle < first_output + WindowOffset + WindowLength && out_valid === 1'b1)
      window_valid++;
  endtask

  task automatic axi_error(input int reg_cycle, input string message);
    axi_errors++;
    report($sformatf("reg cycle %0d (cycle %0d): %s", reg_cycle, 2 * reg_cycle, message));
  endtask

  // runs on the first falling core_clk edge of reg cycle n, where the outputs
  // are those of reg cycle n and the inputs driven hold until its end
  task automatic step_axi(input int n);
    logic         awready;
    logic         wready;
    logic         bvalid;
    logic [1:0]   bresp;
    logic         arready;
    logic         rvalid;
    logic [1:0]   rresp;
    logic [31:0]  rdata;
    logic [127:0] operation;
    int unsigned  issue;

    awready = s_axi_awready;
    wready = s_axi_wready;
    bvalid = s_axi_bvalid;
    bresp = s_axi_bresp;
    arready = s_axi_arready;
    rvalid = s_axi_rvalid;
    rresp = s_axi_rresp;
    rdata = s_axi_rdata;

    // issue in file order
    while (next_operation < operation_count) begin
      operation = operations[next_operation];
      issue = operation[127:96];
      if (2 * n < issue) break;
      if (operation[95:92] == KindWrite) begin
        if (write_state != Free) break;
        write_state = Address;
        write_index = next_operation;
        write_start = n;
      end else begin
        if (read_state != Free) break;
        read_state = Address;
        read_index = next_operation;
        read_start = n;
      end
      next_operation++;
    end

    operation = operations[write_index];
    s_axi_awvalid = write_state == Address;
    s_axi_wvalid = write_state == Address;
    s_axi_awaddr = write_state == Address ? operation[91:80] : 12'd0;
    s_axi_wdata = write_state == Address ? operation[79:48] : 32'd0;
    s_axi_wstrb = write_state == Address ? operation[47:44] : 4'd0;
    operation = operations[read_index];
    s_axi_arvalid = read_state == Address;
    s_axi_araddr = read_state == Address ? operation[91:80] : 12'd0;

    // reg cycles before 4 are not judged, because a netlist holds its random
    // start state until the register reset has acted
    if (n < FirstCheckedRegCycle) return;

    if ($isunknown({awready, wready, bvalid, arready, rvalid}))
      axi_error(n, $sformatf("unknown handshake outputs awready %b wready %b bvalid %b arready %b rvalid %b",
                             awready, wready, bvalid, arready, rvalid));

    // write channel
    operation = operations[write_index];
    if (bvalid === 1'b1) begin
      if (write_state != Response) begin
        axi_error(n, "BVALID with no write waiting for its response");
      end else begin
        if (bresp !== operation[43:42])
          axi_error(n, $sformatf("write %0d to 0x%03h: BRESP expected %0d got %0d",
                                 write_index, operation[91:80], operation[43:42], bresp));
        write_state = Free;
        responses++;
      end
    end
    if (write_state == Address) begin
      if (awready === 1'b1 && wready === 1'b1)
        write_state = Response;
      else if (awready === 1'b1 || wready === 1'b1)
        axi_error(n, $sformatf("write %0d to 0x%03h: AWREADY %b and WREADY %b differ",
                               write_index, operation[91:80], awready, wready));
    end

    // read channel
    operation = operations[read_index];
    if (rvalid === 1'b1) begin
      if (read_state != Response) begin
        axi_error(n, "RVALID with no read waiting for its response");
      end else begin
        if (rresp !== operation[41:40])
          axi_error(n, $sformatf("read %0d of 0x%03h: RRESP expected %0d got %0d",
                                 read_index, operation[91:80], operation[41:40], rresp));
        if (operation[0] && rdata !== operation[39:8])
          axi_error(n, $sformatf("read %0d of 0x%03h: RDATA expected %h got %h",
                                 read_index, operation[91:80], operation[39:8], rdata));
        read_state = Free;
        responses++;
      end
    end
    if (read_state == Address && arready === 1'b1)
      read_state = Response;

    // a lost response ends the run at once, since nothing after it can issue
    if (write_state != Free && n - write_start >= ResponseLimit) begin
      $display("mismatch: reg cycle %0d: write %0d to 0x%03h has no response after %0d reg cycles",
               n, write_index, operations[write_index][91:80], ResponseLimit);
      $display("BENCH FAIL test=%s", test_name);
      $fatal(1, "AXI response timeout");
    end
    if (read_state != Free && n - read_start >= ResponseLimit) begin
      $display("mismatch: reg cycle %0d: read %0d of 0x%03h has no response after %0d reg cycles",
               n, read_index, operations[read_index][91:80], ResponseLimit);
      $display("BENCH FAIL test=%s", test_name);
      $fatal(1, "AXI response timeout");
    end
  endtask

  task automatic finish_run();
    int window_start;

    if (next_operation < operation_count || write_state != Free || read_state != Free) begin
      axi_errors++;
      report($sformatf("%0d of %0d AXI operations completed by the end of the stimulus",
                       responses, operation_count));
    end

    if (first_input >= 0) begin
      if (first_output >= 0) begin
        $display("FIGURE latency_cycles %0d", first_output - first_input);
      end else begin
        output_mismatches++;
        report($sformatf("no out_valid after the valid pair of cycle %0d, latency unknown",
                         first_input));
      end
    end

    if (test_name == "workload") begin
      window_start = first_output + WindowOffset;
      if (first_output >= 0 && window_start + WindowLength <= cycle_count) begin
        $display("FIGURE symbols_per_kcycle %0d", 2 * window_valid);
        $display("FIGURE window_start_ns %0.3f", edge_ns(window_start));
        $display("FIGURE window_end_ns %0.3f", edge_ns(window_start + WindowLength));
      end else begin
        vector_errors++;
        $display("error: the stimulus ends before the throughput window");
      end
    end

    if (output_mismatches + axi_errors + vector_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s: %0d output mismatches, %0d AXI errors, %0d vector errors",
               test_name, output_mismatches, axi_errors, vector_errors);
      $fatal(1, "testbench found mismatches");
    end
  endtask

  initial begin
    int limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;

    if (test_name == "") begin
      $display("BENCH FAIL: no +test=NAME given");
      $fatal(1, "no test");
    end
    load_vectors();
    if (vector_errors > 0) begin
      $display("BENCH FAIL test=%s: unreadable vectors", test_name);
      $fatal(1, "unreadable vectors");
    end
    drive_cycle(0);

    // the delays below follow +period_ns and are never zero
    /* verilator lint_off ZERODLY */

    // reg_clk rises with every even core_clk edge, in the same time step
    fork
      forever begin
        #(low_ps / 1000.0);
        core_clk = 1'b1;
        reg_clk = ~reg_clk;
        #(high_ps / 1000.0);
        core_clk = 1'b0;
      end
    join_none

    // watchdog
    limit = cycle_count + WatchdogMargin;
    if (limit > MaxCycles) limit = MaxCycles;
    fork
      begin
        #(edge_ns(limit));
        $display("BENCH FAIL test=%s: watchdog at cycle %0d", test_name, limit);
        $fatal(1, "watchdog");
      end
    join_none
    /* verilator lint_on ZERODLY */

    // inputs change and outputs are sampled on the falling core_clk edge
    for (int k = 0; k < cycle_count; k++) begin
      @(negedge core_clk);
      check_outputs(k);
      if (k % 2 == 0) step_axi(k / 2);
      drive_cycle(k);
    end

    finish_run();
  end

endmodule
