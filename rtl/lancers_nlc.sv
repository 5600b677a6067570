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

  logic         core_reset_n;
  logic         core_in_reset;
  logic         reg_reset_n;
  logic         reg_in_reset;
  logic         reg_edge;
  logic         need;
  logic         need_recent;
  logic         branch_enable;
  logic [7:0]   tile_clk;
  logic         branch_clk;
  logic         collector_clk;
  logic         collector_needed;
  logic         capture_clk;
  logic         stage_clk;

  logic         bypass;
  logic         requested_bank;
  logic [5:0]   requested_set;
  logic         request_toggle;
  logic [3:0]   shift_hidden;
  logic [4:0]   shift_act;
  logic [3:0]   shift_out;
  logic         bank_write;
  logic [7:0]   bank_write_address;
  logic [127:0] bank_write_data;
  logic         pwl_pending;
  logic [3:0]   pwl_address;
  logic [23:0]  pwl_data;
  logic         pwl_done;
  logic         capture_start;
  logic         capture_train;
  logic [7:0]   capture_index;
  logic         stage_pending;

  logic         switch_busy;
  logic         active_bank;
  logic [5:0]   active_set;
  logic         capture_active;
  logic         capture_done;
  logic         capture_waiting;
  logic         capture_running;
  logic         stage_read;
  logic         stage_done;
  // kept apart, so that synthesis does not fold the capture word's select
  // into the AXI read multiplexer and the staging bits stay east
  (* keep *) logic [31:0] stage_word;
  logic [1:0]   stage_select;

  logic         pair_valid;
  logic [1:0]   pair_train;
  logic [63:0]  pair_data;
  logic         pair_live;
  logic [2:0]   pair_slot;
  logic         pair_started;
  logic         raw_valid;
  logic [1:0]   raw_train;
  logic [63:0]  raw_data;
  logic         out_valid_next;

  logic         smp_valid;
  logic [63:0]  smp_data;
  logic [2:0]   wgt_slot;
  logic [127:0] wgt_word;
  logic         cfg_switch;
  logic         cfg_pwl_we;
  logic [3:0]   cfg_pwl_addr;
  logic [23:0]  cfg_pwl_data;
  logic [3:0]   cfg_shift_hidden;
  logic [4:0]   cfg_shift_act;
  logic [3:0]   cfg_shift_out;
  logic [7:0]   cor_valid;
  logic [255:0] cor_data;

  nlc_clkrst u_clkrst (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .need             (need),
    .pwl_pending      (pwl_pending),
    .switch_busy      (switch_busy),
    .collector_needed (collector_needed),
    .capture_running  (capture_running),
    .stage_read       (stage_read),
    .core_reset_n     (core_reset_n),
    .core_in_reset    (core_in_reset),
    .reg_reset_n      (reg_reset_n),
    .reg_in_reset     (reg_in_reset),
    .reg_edge         (reg_edge),
    .need_recent      (need_recent),
    .branch_enable    (branch_enable),
    .tile_clk         (tile_clk),
    .branch_clk       (branch_clk),
    .collector_clk    (collector_clk),
    .capture_clk      (capture_clk),
    .stage_clk        (stage_clk)
  );

  nlc_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_reset_n        (reg_reset_n),
    .reg_in_reset       (reg_in_reset),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_rst_n         (core_rst_n),
    .core_in_reset      (core_in_reset),
    .switch_busy        (switch_busy),
    .active_bank        (active_bank),
    .active_set         (active_set),
    .capture_active     (capture_active),
    .capture_done       (capture_done),
    .capture_waiting    (capture_waiting),
    .pwl_done           (pwl_done),
    .stage_done         (stage_done),
    .stage_word         (stage_word),
    .bypass             (bypass),
    .requested_bank     (requested_bank),
    .requested_set      (requested_set),
    .request_toggle     (request_toggle),
    .shift_hidden       (shift_hidden),
    .shift_act          (shift_act),
    .shift_out          (shift_out),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .pwl_pending        (pwl_pending),
    .pwl_address        (pwl_address),
    .pwl_data           (pwl_data),
    .capture_start      (capture_start),
    .capture_train      (capture_train),
    .capture_index      (capture_index),
    .stage_select       (stage_select),
    .stage_pending      (stage_pending)
  );

  nlc_feeder u_feeder (
    .core_clk     (core_clk),
    .branch_clk   (branch_clk),
    .core_reset_n (core_reset_n),
    .bypass       (bypass),
    .in_valid     (in_valid),
    .in_train     (in_train),
    .in_data      (in_data),
    .pair_valid   (pair_valid),
    .pair_train   (pair_train),
    .pair_data    (pair_data),
    .pair_live    (pair_live),
    .pair_slot    (pair_slot),
    .pair_started (pair_started),
    .need         (need),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data)
  );

  nlc_wseq u_wseq (
    .core_clk           (core_clk),
    .branch_clk         (branch_clk),
    .core_reset_n       (core_reset_n),
    .reg_reset_n        (reg_reset_n),
    .reg_in_reset       (reg_in_reset),
    .test_mode          (test_mode),
    .need_recent        (need_recent),
    .branch_enable      (branch_enable),
    .pair_slot          (pair_slot),
    .pair_started       (pair_started),
    .requested_bank     (requested_bank),
    .requested_set      (requested_set),
    .request_toggle     (request_toggle),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .pwl_pending        (pwl_pending),
    .pwl_address        (pwl_address),
    .pwl_data           (pwl_data),
    .shift_hidden       (shift_hidden),
    .shift_act          (shift_act),
    .shift_out          (shift_out),
    .switch_busy        (switch_busy),
    .active_bank        (active_bank),
    .active_set         (active_set),
    .pwl_done           (pwl_done),
    .wgt_slot           (wgt_slot),
    .wgt_word           (wgt_word),
    .cfg_switch         (cfg_switch),
    .cfg_pwl_we         (cfg_pwl_we),
    .cfg_pwl_addr       (cfg_pwl_addr),
    .cfg_pwl_data       (cfg_pwl_data),
    .cfg_shift_hidden   (cfg_shift_hidden),
    .cfg_shift_act      (cfg_shift_act),
    .cfg_shift_out      (cfg_shift_out)
  );

  // tiles
  nlc_tile u_tile_0 (
    .core_clk         (tile_clk[0]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd0),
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
    .cor_valid        (cor_valid[0]),
    .cor_data         (cor_data[31:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  nlc_tile u_tile_1 (
    .core_clk         (tile_clk[1]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd1),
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
    .cor_valid        (cor_valid[1]),
    .cor_data         (cor_data[63:32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  nlc_tile u_tile_2 (
    .core_clk         (tile_clk[2]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd2),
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
    .cor_valid        (cor_valid[2]),
    .cor_data         (cor_data[95:64]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  nlc_tile u_tile_3 (
    .core_clk         (tile_clk[3]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd3),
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
    .cor_valid        (cor_valid[3]),
    .cor_data         (cor_data[127:96]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  nlc_tile u_tile_4 (
    .core_clk         (tile_clk[4]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd4),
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
    .cor_valid        (cor_valid[4]),
    .cor_data         (cor_data[159:128]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  nlc_tile u_tile_5 (
    .core_clk         (tile_clk[5]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd5),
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
    .cor_valid        (cor_valid[5]),
    .cor_data         (cor_data[191:160]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  nlc_tile u_tile_6 (
    .core_clk         (tile_clk[6]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd6),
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
    .cor_valid        (cor_valid[6]),
    .cor_data         (cor_data[223:192]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  nlc_tile u_tile_7 (
    .core_clk         (tile_clk[7]),
    .core_rst_n       (core_reset_n),
    .tile_id          (3'd7),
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
    .cor_valid        (cor_valid[7]),
    .cor_data         (cor_data[255:224]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[19:16] = 4'd0;

  nlc_collector u_collector (
    .core_clk         (core_clk),
    .collector_clk    (collector_clk),
    .core_reset_n     (core_reset_n),
    .pair_valid       (pair_valid),
    .pair_live        (pair_live),
    .cor_data         (cor_data),
    .raw_valid        (raw_valid),
    .raw_train        (raw_train),
    .raw_data         (raw_data),
    .collector_needed (collector_needed),
    .out_valid_next   (out_valid_next),
    .out_valid        (out_valid),
    .out_train        (out_train),
    .out_data         (out_data)
  );

  nlc_delay u_delay (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .pair_valid   (pair_valid),
    .pair_train   (pair_train),
    .pair_data    (pair_data),
    .raw_valid    (raw_valid),
    .raw_train    (raw_train),
    .raw_data     (raw_data)
  );

  nlc_capture u_capture (
    .core_clk        (core_clk),
    .capture_clk     (capture_clk),
    .stage_clk       (stage_clk),
    .core_reset_n    (core_reset_n),
    .reg_reset_n     (reg_reset_n),
    .test_mode       (test_mode),
    .reg_edge        (reg_edge),
    .capture_start   (capture_start),
    .capture_train   (capture_train),
    .stage_pending   (stage_pending),
    .capture_index   (capture_index),
    .stage_select    (stage_select),
    .out_valid_next  (out_valid_next),
    .raw_train       (raw_train),
    .out_data        (out_data),
    .raw_data        (raw_data),
    .capture_active  (capture_active),
    .capture_done    (capture_done),
    .capture_waiting (capture_waiting),
    .capture_running (capture_running),
    .stage_read      (stage_read),
    .stage_done      (stage_done),
    .stage_word      (stage_word)
  );

endmodule
