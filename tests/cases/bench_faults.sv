// Stands in for lancers_nlc around the real design, which make bench-bad
// compiles as lancers_nlc_real. +fault=NAME breaks one output or reset.
module lancers_nlc (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_train,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_train,
  output logic [63:0] out_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  typedef enum int {
    None,
    LateAwready,
    LateArready,
    LateBvalid,
    LateRvalid,
    SlowStaging,
    LateStaging,
    ResetArready,
    AbandonedResponse,
    LateClear,
    EarlyArready,
    HeldDrops,
    CoreLateStart,
    CoreLateEnd
  } fault_t;

  localparam logic [11:0] CapIndex = 12'h034;

  fault_t fault = None;
  string  name;

  initial begin
    if (!$value$plusargs("fault=%s", name)) name = "none";
    case (name)
      "none":               fault = None;
      "late_awready":       fault = LateAwready;
      "late_arready":       fault = LateArready;
      "late_bvalid":        fault = LateBvalid;
      "late_rvalid":        fault = LateRvalid;
      "slow_staging":       fault = SlowStaging;
      "late_staging":       fault = LateStaging;
      "reset_arready":      fault = ResetArready;
      "abandoned_response": fault = AbandonedResponse;
      "late_clear":         fault = LateClear;
      "early_arready":      fault = EarlyArready;
      "held_drops":         fault = HeldDrops;
      "core_late_start":    fault = CoreLateStart;
      "core_late_end":      fault = CoreLateEnd;
      default: $fatal(1, "unknown fault %s", name);
    endcase
  end

  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic core_rst_n_late;

  lancers_nlc_real real_design (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n_late),
    .reg_rst_n     (reg_rst_n),
    .in_valid      (in_valid),
    .in_train      (in_train),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_train     (out_train),
    .out_data      (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one pulse moved later: the first one for the late faults, the first
  // response to a CAP_INDEX write, by 8 cycles, for slow_staging, and that
  // response into the fifth cycle after its READY cycle for late_staging
  logic       pulse;
  logic       hit;
  logic       moved;
  logic       fired = 1'b0;
  int         countdown = 0;
  logic [11:0] write_address = 12'd0;

  always_comb
    case (fault)
      LateAwready: pulse = awready;
      LateArready: pulse = arready;
      LateBvalid:  pulse = bvalid;
      LateRvalid:  pulse = rvalid;
      SlowStaging: pulse = bvalid && write_address == CapIndex;
      LateStaging: pulse = s_axi_awvalid && awready && s_axi_awaddr == CapIndex;
      default:     pulse = 1'b0;
    endcase

  assign hit = pulse && !fired;
  assign moved = countdown == 1;

  always @(posedge reg_clk) begin
    if (s_axi_awvalid && awready) write_address <= s_axi_awaddr;
    if (hit) begin
      fired <= 1'b1;
      case (fault)
        SlowStaging: countdown <= 8;
        LateStaging: countdown <= 5;
        default:     countdown <= 1;
      endcase
    end else if (countdown != 0) begin
      countdown <= countdown - 1;
    end
  end

  // the register reset one, two and three cycles later
  logic reg_rst_n_first = 1'b0;
  logic reg_rst_n_second = 1'b0;
  logic reg_rst_n_third = 1'b0;
  logic awready_before = 1'b0;
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;

  always @(posedge reg_clk) begin
    reg_rst_n_first <= reg_rst_n;
    reg_rst_n_second <= reg_rst_n_first;
    reg_rst_n_third <= reg_rst_n_second;
    awready_before <= awready;
    bvalid_before <= bvalid;
    rvalid_before <= rvalid;
  end

  always_comb begin
    s_axi_awready = awready;
    s_axi_wready = wready;
    s_axi_bvalid = bvalid;
    s_axi_arready = arready;
    s_axi_rvalid = rvalid;
    case (fault)
      LateAwready: begin
        s_axi_awready = (awready && !hit) || moved;
        s_axi_wready = (wready && !hit) || moved;
      end
      LateArready:       s_axi_arready = (arready && !hit) || moved;
      LateBvalid,
      SlowStaging:       s_axi_bvalid = (bvalid && !hit) || moved;
      LateRvalid:        s_axi_rvalid = (rvalid && !hit) || moved;
      LateStaging:       s_axi_bvalid = (bvalid && countdown == 0) || moved;
      ResetArready:      s_axi_arready = arready || (s_axi_arvalid && !reg_rst_n_second);
      AbandonedResponse: s_axi_bvalid = bvalid || (awready_before && !reg_rst_n_first);
      LateClear: begin
        s_axi_bvalid = bvalid || (bvalid_before && !reg_rst_n_first && reg_rst_n_second);
        s_axi_rvalid = rvalid || (rvalid_before && !reg_rst_n_first && reg_rst_n_second);
      end
      EarlyArready:      s_axi_arready = arready || (s_axi_arvalid && reg_rst_n_second && !reg_rst_n_third);
      HeldDrops: begin
        s_axi_bvalid = bvalid && !(bvalid_before && !s_axi_bready);
        s_axi_rvalid = rvalid && !(rvalid_before && !s_axi_rready);
      end
      default: ;
    endcase
  end

  // core reset one cycle late at its start or at its end
  logic core_rst_n_before = 1'b0;

  always @(posedge core_clk) core_rst_n_before <= core_rst_n;

  always_comb
    case (fault)
      CoreLateStart: core_rst_n_late = core_rst_n || core_rst_n_before;
      CoreLateEnd:   core_rst_n_late = core_rst_n && core_rst_n_before;
      default:       core_rst_n_late = core_rst_n;
    endcase

endmodule
