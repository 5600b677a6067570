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
  localparam int StagingBound = 4;
  localparam int TableBound = 8;
  localparam logic [11:0] CapIndex = 12'h034;
  localparam logic [11:0] TableFirst = 12'h100;
  localparam logic [11:0] TableLast = 12'h13C;

  localparam logic [3:0] KindWrite = 4'd1;
  localparam logic [3:0] KindRead = 4'd2;
  localparam logic [3:0] KindEnd = 4'd15;

  localparam logic [1:0] TimingExact = 2'd0;
  localparam logic [1:0] TimingBound = 2'd1;
  localparam logic [1:0] TimingBehind = 2'd2;
  localparam logic [1:0] TimingAbandoned = 2'd3;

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
  logic [191:0] operations [MaxOperations];
  int           response_seen [MaxOperations];

  string test_name = "";
  string cases = "tests/cases";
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
  int read_behind = -1;
  int read_handshake = 0;
  bit write_in_reset = 1'b0;
  bit read_in_reset = 1'b0;
  int next_operation = 0;
  int responses = 0;

  // reset cases met
  int core_resets = 0;
  int core_dropped_pairs = 0;
  int core_first_pairs = 0;
  int core_reset_requests = 0;
  int core_first_requests = 0;
  int reg_resets = 0;
  int reg_reset_requests = 0;
  int reg_abandoned = 0;
  int reg_first_requests = 0;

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
    for (int i = 0; i < MaxOperations; i++) begin
      operations[i] = 192'd0;
      response_seen[i] = -1;
    end

    path = {cases, "/", test_name};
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

    for (int i = 0; i < operation_count; i++)
      if (timing(i) == TimingBound && due_cycle(i) > response_bound(i)) begin
        $display("error: %s.axi line %0d allows its response until reg cycle %0d, past the bound in reg cycle %0d",
                 path, i, due_cycle(i), response_bound(i));
        vector_errors++;
      end

    // latency reference
    last_reset = -1;
    for (int k = 0; k < cycle_count; k++)
      if (stimulus[k][70] !== 1'b1) last_reset = k;

    for (int k = 0; k < cycle_count; k++) begin
      if (core_low(k) && (k == 0 || !core_low(k - 1))) core_resets++;
      if (k % 2 == 0 && reg_low(k / 2) && (k == 0 || !reg_low(k / 2 - 1))) reg_resets++;
    end
    for (int k = last_reset + 3; k < cycle_count && first_input < 0; k++)
      if (stimulus[k][68] === 1'b1) first_input = k;
  endtask

  // core_rst_n and reg_rst_n as presented; both are low before cycle 0
  function automatic bit core_low(input int cycle);
    if (cycle < 0) return 1'b1;
    if (cycle >= cycle_count) return 1'b0;
    return stimulus[cycle][70] !== 1'b1;
  endfunction

  function automatic bit reg_low(input int reg_cycle);
    if (reg_cycle < 0) return 1'b1;
    if (2 * reg_cycle >= cycle_count) return 1'b0;
    return stimulus[2 * reg_cycle][69] !== 1'b1;
  endfunction

  // A CAP_INDEX write is answered within 4 reg cycles of its READY cycle, or
  // of the core domain leaving a reset that starts from that cycle on, since
  // the reset repeats the buffer read. A PWL write has 8.
  function automatic int response_bound(input int index);
    logic [11:0] address;
    int          ready;
    int          bound;
    int          last;

    address = operations[index][91:80];
    ready = ready_cycle(index);
    if (address >= TableFirst && address <= TableLast) return ready + TableBound;
    if (address != CapIndex) return ready;
    bound = ready + StagingBound;
    for (int k = 2 * ready; k < 2 * bound; k++)
      if (core_low(k) && !core_low(k - 1)) begin
        last = k;
        while (core_low(last + 1)) last++;
        if ((last + 3) / 2 + StagingBound > bound) bound = (last + 3) / 2 + StagingBound;
        break;
      end
    return bound;
  endfunction

  // out_* stays 0 from cycle a+3 to b+30 of a core reset presented in cycles a to b
  function automatic bit core_flushed(input int cycle);
    for (int j = cycle - 30; j <= cycle - 3; j++)
      if (core_low(j)) return 1'b1;
    return 1'b0;
  endfunction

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

    // core reset: pairs presented in cycles a to b+2 are dropped, the one of b+3 is taken
    if (stimulus[cycle][68] === 1'b1 && (core_low(cycle) || core_low(cycle - 1) || core_low(cycle - 2)))
      core_dropped_pairs++;
    if (cycle >= FirstComparedCycle) begin
      if (core_flushed(cycle)) begin
        if (got !== 67'd0) begin
          output_mismatches++;
          report($sformatf("cycle %0d: outputs not 0 while a core reset flushes them, got valid %b train %b data %h",
                           cycle, got[66], got[65:64], got[63:0]));
        end
      end else if (core_low(cycle - 31) && stimulus[cycle - 28][68] === 1'b1) begin
        core_first_pairs++;
        if (out_valid !== 1'b1 || out_train !== stimulus[cycle - 28][67:66]) begin
          output_mismatches++;
          report($sformatf("cycle %0d: first pair after the core reset, presented in cycle %0d, not taken (valid %b train %b)",
                           cycle, cycle - 28, out_valid, out_train));
        end
      end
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

  function automatic int ready_cycle(input int index);
    return int'(operations[index][191:160]);
  endfunction

  function automatic int due_cycle(input int index);
    return int'(operations[index][159:128]);
  endfunction

  function automatic logic [1:0] timing(input int index);
    return operations[index][7:6];
  endfunction

  function automatic bit response_held(input int index);
    return operations[index][1];
  endfunction

  function automatic bit master_reset(input int index);
    return operations[index][2];
  endfunction

  // a response that the master leaves waiting is seen up to the first cycle
  // of the register reset that ends it
  function automatic int held_until(input int index);
    int reg_cycle;

    reg_cycle = ready_cycle(index) + 1;
    while (2 * reg_cycle < cycle_count && !reg_low(reg_cycle)) reg_cycle++;
    return reg_cycle;
  endfunction

  function automatic string describe(input int index);
    if (operations[index][95:92] == KindWrite)
      return $sformatf("write %0d to 0x%03h", index, operations[index][91:80]);
    return $sformatf("read %0d of 0x%03h", index, operations[index][91:80]);
  endfunction

  function automatic string response_note(input int index);
    if (timing(index) != TimingAbandoned)
      return $sformatf("response due in reg cycle %0d", due_cycle(index));
    if (response_held(index))
      return $sformatf("response held until the register reset of reg cycle %0d", held_until(index));
    return "abandoned by the register reset";
  endfunction

  // A read presented behind a staging write is served once that write has
  // its response, which can come in any cycle of its bound.
  function automatic int read_ready_cycle();
    int idle;

    if (timing(read_index) != TimingBehind) return ready_cycle(read_index);
    if (read_behind < 0) return read_start + 1;
    if (response_seen[read_behind] < 0) return -1;
    idle = response_seen[read_behind] + 1;
    return (read_start > idle ? read_start : idle) + 1;
  endfunction

  task automatic check_signal(input int n, input string name, input logic got, input logic want,
                              input bit busy, input int index, input string due);
    if (got === want) return;
    if (busy)
      axi_error(n, $sformatf("%s %b, expected %b (%s, %s)", name, got, want, describe(index), due));
    else
      axi_error(n, $sformatf("%s %b, expected %b with no transaction on its channel", name, got, want));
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
    int           requests;
    int           read_ready;
    logic         want_awready;
    logic         want_bvalid;
    logic         want_arready;
    logic         want_rvalid;
    bit           bvalid_open;

    awready = s_axi_awready;
    wready = s_axi_wready;
    bvalid = s_axi_bvalid;
    bresp = s_axi_bresp;
    arready = s_axi_arready;
    rvalid = s_axi_rvalid;
    rresp = s_axi_rresp;
    rdata = s_axi_rdata;

    // a transaction cut off by a register reset is dropped after it
    if (write_state != Free && timing(write_index) == TimingAbandoned && n >= due_cycle(write_index)) begin
      if (write_state == Response) reg_abandoned++;
      write_state = Free;
      responses++;
    end
    if (read_state != Free && timing(read_index) == TimingAbandoned && n >= due_cycle(read_index)) begin
      if (read_state == Response) reg_abandoned++;
      read_state = Free;
      responses++;
    end

    // issue in file order
    while (next_operation < operation_count) begin
      operation = operations[next_operation][127:0];
      issue = operation[127:96];
      if (2 * n < issue) break;
      if (operation[95:92] == KindWrite) begin
        if (write_state != Free) break;
        write_state = Address;
        write_index = next_operation;
        write_start = n;
        write_in_reset = 1'b0;
      end else begin
        if (read_state != Free) break;
        read_state = Address;
        read_index = next_operation;
        read_start = n;
        read_in_reset = 1'b0;
        read_behind = write_state != Free ? write_index : -1;
      end
      next_operation++;
    end

    operation = operations[write_index][127:0];
    s_axi_awvalid = write_state == Address;
    s_axi_wvalid = write_state == Address;
    s_axi_awaddr = write_state == Address ? operation[91:80] : 12'd0;
    s_axi_wdata = write_state == Address ? operation[79:48] : 32'd0;
    s_axi_wstrb = write_state == Address ? operation[47:44] : 4'd0;
    s_axi_bready = !(write_state != Free && response_held(write_index));

    // a master in reset drops its valids and leaves another address on the bus
    if (write_state != Free && master_reset(write_index) && reg_low(n)) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = operation[19:8];
      s_axi_wdata = operation[79:48];
      s_axi_wstrb = operation[47:44];
    end

    operation = operations[read_index][127:0];
    s_axi_arvalid = read_state == Address;
    s_axi_araddr = read_state == Address ? operation[91:80] : 12'd0;
    s_axi_rready = !(read_state != Free && response_held(read_index));

    // reg cycles before 4 are not judged, because a netlist holds its random
    // start state until the register reset has acted
    if (n < FirstCheckedRegCycle) return;

    if ($isunknown({awready, wready, bvalid, arready, rvalid}))
      axi_error(n, $sformatf("unknown handshake outputs awready %b wready %b bvalid %b arready %b rvalid %b",
                             awready, wready, bvalid, arready, rvalid));

    // resets: the port is in reset in cycles a+1 to b+2 of a register reset
    // presented in cycles a to b and sees requests again from b+3, and the
    // core domain holds a transfer off while core_rst_n in the second core
    // cycle or either stage of its reset is low
    requests = int'(write_state == Address) + int'(read_state == Address);
    if (reg_low(n - 1) || reg_low(n - 2)) begin
      if (write_state == Address && !write_in_reset) reg_reset_requests++;
      if (read_state == Address && !read_in_reset) reg_reset_requests++;
      write_in_reset = write_state == Address;
      read_in_reset = read_state == Address;
      if ({awready, wready, bvalid, arready, rvalid} !== 5'd0)
        axi_error(n, $sformatf("register port in reset, but awready %b wready %b bvalid %b arready %b rvalid %b",
                               awready, wready, bvalid, arready, rvalid));
    end else if (reg_low(n - 3)) begin
      reg_first_requests += requests;
      if ({awready, wready, bvalid, arready, rvalid} !== 5'd0)
        axi_error(n, $sformatf("first cycle after a register reset, but awready %b wready %b bvalid %b arready %b rvalid %b",
                               awready, wready, bvalid, arready, rvalid));
    end else if (core_low(2 * n + 1) || core_low(2 * n) || core_low(2 * n - 1)) begin
      if (write_state == Address && !write_in_reset) core_reset_requests++;
      if (read_state == Address && !read_in_reset) core_reset_requests++;
      write_in_reset = write_state == Address;
      read_in_reset = read_state == Address;
    end else if (core_low(2 * n - 2) || core_low(2 * n - 3)) begin
      core_first_requests += requests;
    end

    // exact cycles of every READY and VALID
    want_awready = write_state == Address && n == ready_cycle(write_index);
    want_bvalid = 1'b0;
    bvalid_open = 1'b0;
    if (write_state != Free)
      case (timing(write_index))
        TimingExact: want_bvalid = n == due_cycle(write_index);
        TimingBound: bvalid_open = write_state == Response && n > ready_cycle(write_index) &&
                                   n <= due_cycle(write_index);
        TimingAbandoned: want_bvalid = response_held(write_index) && write_state == Response &&
                                       n > ready_cycle(write_index) && n <= held_until(write_index);
        default: ;
      endcase
    read_ready = read_state == Address ? read_ready_cycle() : -1;
    want_arready = read_state == Address && n == read_ready;
    want_rvalid = 1'b0;
    if (read_state == Response && timing(read_index) == TimingBehind)
      want_rvalid = n == read_handshake + 1;
    else if (read_state != Free && timing(read_index) != TimingAbandoned)
      want_rvalid = n == due_cycle(read_index);
    else if (read_state == Response && response_held(read_index))
      want_rvalid = n > read_handshake && n <= held_until(read_index);

    check_signal(n, "AWREADY", awready, want_awready, write_state != Free, write_index,
                 $sformatf("READY due in reg cycle %0d", ready_cycle(write_index)));
    check_signal(n, "WREADY", wready, want_awready, write_state != Free, write_index,
                 $sformatf("READY due in reg cycle %0d", ready_cycle(write_index)));
    if (!bvalid_open)
      check_signal(n, "BVALID", bvalid, want_bvalid, write_state != Free, write_index,
                   response_note(write_index));
    else if (n == due_cycle(write_index) && bvalid !== 1'b1)
      axi_error(n, $sformatf("BVALID %b, expected 1 by this cycle (%s, READY in reg cycle %0d)",
                             bvalid, describe(write_index), ready_cycle(write_index)));
    check_signal(n, "ARREADY", arready, want_arready, read_state != Free, read_index,
                 $sformatf("READY due in reg cycle %0d", read_ready));
    check_signal(n, "RVALID", rvalid, want_rvalid, read_state != Free, read_index,
                 timing(read_index) == TimingAbandoned ? response_note(read_index) :
                 $sformatf("response due in reg cycle %0d", read_state == Response &&
                           timing(read_index) == TimingBehind ? read_handshake + 1 : due_cycle(read_index)));

    // write channel
    operation = operations[write_index][127:0];
    if (bvalid === 1'b1 && write_state == Response && response_seen[write_index] < 0) begin
      if (bresp !== operation[43:42])
        axi_error(n, $sformatf("%s: BRESP expected %0d got %0d", describe(write_index), operation[43:42], bresp));
      response_seen[write_index] = n;
      if (!response_held(write_index)) begin
        write_state = Free;
        responses++;
      end
    end
    if (write_state == Address && awready === 1'b1 && wready === 1'b1)
      write_state = Response;

    // read channel
    operation = operations[read_index][127:0];
    if (rvalid === 1'b1 && read_state == Response && response_seen[read_index] < 0) begin
      if (rresp !== operation[41:40])
        axi_error(n, $sformatf("%s: RRESP expected %0d got %0d", describe(read_index), operation[41:40], rresp));
      if (operation[0] && rdata !== operation[39:8])
        axi_error(n, $sformatf("%s: RDATA expected %h got %h", describe(read_index), operation[39:8], rdata));
      response_seen[read_index] = n;
      if (!response_held(read_index)) begin
        read_state = Free;
        responses++;
      end
    end
    if (read_state == Address && arready === 1'b1) begin
      read_state = Response;
      read_handshake = n;
    end

    // a lost response ends the run at once, since nothing after it can issue
    if (write_state != Free && n - write_start >= ResponseLimit) begin
      $display("mismatch: reg cycle %0d: %s has no response after %0d reg cycles",
               n, describe(write_index), ResponseLimit);
      $display("BENCH FAIL test=%s", test_name);
      $fatal(1, "AXI response timeout");
    end
    if (read_state != Free && n - read_start >= ResponseLimit) begin
      $display("mismatch: reg cycle %0d: %s has no response after %0d reg cycles",
               n, describe(read_index), ResponseLimit);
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

    $display("COUNT core_resets %0d", core_resets);
    $display("COUNT core_reset_dropped_pairs %0d", core_dropped_pairs);
    $display("COUNT core_reset_first_pairs %0d", core_first_pairs);
    $display("COUNT core_reset_requests %0d", core_reset_requests);
    $display("COUNT core_reset_first_requests %0d", core_first_requests);
    $display("COUNT reg_resets %0d", reg_resets);
    $display("COUNT reg_reset_requests %0d", reg_reset_requests);
    $display("COUNT reg_reset_abandoned %0d", reg_abandoned);
    $display("COUNT reg_reset_first_requests %0d", reg_first_requests);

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
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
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
