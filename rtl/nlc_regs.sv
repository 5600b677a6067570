module nlc_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_reset_n,
  input  logic         reg_in_reset,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         core_rst_n,
  input  logic         core_in_reset,
  input  logic         switch_busy,
  input  logic         active_bank,
  input  logic [5:0]   active_set,
  input  logic         capture_active,
  input  logic         capture_done,
  input  logic         capture_waiting,
  input  logic         pwl_done,
  input  logic         stage_done,
  input  logic [31:0]  stage_word,

  output logic         bypass,
  output logic         requested_bank,
  output logic [5:0]   requested_set,
  output logic         request_toggle,
  output logic [3:0]   shift_hidden,
  output logic [4:0]   shift_act,
  output logic [3:0]   shift_out,
  output logic         bank_write,
  output logic [7:0]   bank_write_address,
  output logic [127:0] bank_write_data,
  output logic         pwl_pending,
  output logic [3:0]   pwl_address,
  output logic [23:0]  pwl_data,
  output logic         capture_start,
  output logic         capture_train,
  output logic [7:0]   capture_index,
  output logic [1:0]   stage_select,
  output logic         stage_pending
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFIER = 32'h4E4C_4302;

  typedef enum logic [4:0] {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_SWITCH,
    REG_SHIFT,
    REG_WADDR,
    REG_WDATA0,
    REG_WDATA1,
    REG_WDATA2,
    REG_WDATA3,
    REG_CAP_CTRL,
    REG_CAP_INDEX,
    REG_CAP_DATA0,
    REG_CAP_DATA1,
    REG_CAP_DATA2,
    REG_CAP_DATA3,
    REG_PWL,
    REG_NONE
  } register_t;

  function automatic register_t decode(input logic [11:0] address);
    if (address[11:6] == 6'b000100 && address[1:0] == 2'b00)
      return REG_PWL;
    case (address)
      12'h000: return REG_ID;
      12'h004: return REG_CTRL;
      12'h008: return REG_STATUS;
      12'h00C: return REG_SWITCH;
      12'h010: return REG_SHIFT;
      12'h014: return REG_WADDR;
      12'h020: return REG_WDATA0;
      12'h024: return REG_WDATA1;
      12'h028: return REG_WDATA2;
      12'h02C: return REG_WDATA3;
      12'h030: return REG_CAP_CTRL;
      12'h034: return REG_CAP_INDEX;
      12'h040: return REG_CAP_DATA0;
      12'h044: return REG_CAP_DATA1;
      12'h048: return REG_CAP_DATA2;
      12'h04C: return REG_CAP_DATA3;
      default: return REG_NONE;
    endcase
  endfunction

  register_t   write_register;
  register_t   read_register;
  logic        read_start;
  logic        write_request;
  logic        write_held;
  logic        core_held;
  logic        port_reset;
  logic        write_handshake;
  logic        idle;
  logic        write_waiting;
  logic        write_error;
  logic        write_ok;
  logic        read_error;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [31:0] word_0;
  logic [31:0] word_1;
  logic [31:0] word_2;
  logic [31:0] word_3;

  assign write_register = decode(s_axi_awaddr);

  // hold-offs while a switch runs or the core domain is in reset
  // A core_rst_n presented in the judging cycle puts the core domain in reset
  // by the handshake edge, so the port itself joins the two reset stages.
  assign core_held = core_in_reset || !core_rst_n;

  always_comb
    case (write_register)
      REG_WDATA3,
      REG_PWL:       write_held = switch_busy || core_held;
      REG_SHIFT,
      REG_SWITCH:    write_held = switch_busy;
      REG_CAP_CTRL,
      REG_CAP_INDEX: write_held = core_held;
      default:       write_held = 1'b0;
    endcase

  // transaction sequence
  assign idle = !(s_axi_awready || write_waiting || s_axi_bvalid || s_axi_arready || s_axi_rvalid);
  assign write_request = s_axi_awvalid && s_axi_wvalid && !write_held;
  assign read_start = idle && !write_request && s_axi_arvalid;

  always_comb
    case (write_register)
      REG_CTRL,
      REG_SWITCH,
      REG_SHIFT,
      REG_WADDR,
      REG_WDATA0,
      REG_WDATA1,
      REG_WDATA2,
      REG_WDATA3,
      REG_CAP_CTRL,
      REG_PWL:       write_error = s_axi_wstrb != 4'hF;
      REG_CAP_INDEX: write_error = s_axi_wstrb != 4'hF || capture_active;
      default:       write_error = 1'b1;
    endcase

  // The registers take a register reset two edges after the port, so a
  // handshake edge that samples reg_rst_n low writes nothing.
  assign write_handshake = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign write_ok = write_handshake && reg_rst_n && !write_error;

  // The handshake signals clear at the first edge that samples reg_rst_n low,
  // so they are low from the cycle after it until the registers leave reset.
  assign port_reset = !reg_rst_n || reg_in_reset;

  always_ff @(posedge reg_clk)
    if (port_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      write_waiting <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= idle && write_request;
      s_axi_wready <= idle && write_request;
      s_axi_arready <= read_start;

      if (write_handshake) begin
        s_axi_bresp <= write_error ? SLVERR : OKAY;
        if (write_ok && (write_register == REG_PWL || write_register == REG_CAP_INDEX))
          write_waiting <= 1'b1;
        else
          s_axi_bvalid <= 1'b1;
      end else if (write_waiting && (pwl_pending ? pwl_done : stage_done)) begin
        write_waiting <= 1'b0;
        s_axi_bvalid <= 1'b1;
      end else begin
        s_axi_bvalid <= s_axi_bvalid && !s_axi_bready;
      end

      s_axi_rvalid <= s_axi_arready || (s_axi_rvalid && !s_axi_rready);
    end

  // read decode
  // The register and the capture word are decoded at the edge that raises
  // ARREADY. The master holds ARADDR until the handshake, so the decode is
  // the address's for the whole ARREADY cycle, and the read multiplexer
  // works from registers: the capture word is selected in u_capture from
  // stage_select, and only that word comes to the AXI registers.
  always_ff @(posedge reg_clk)
    if (!reg_reset_n) begin
      read_register <= REG_NONE;
      stage_select <= '0;
    end else if (read_start) begin
      read_register <= decode(s_axi_araddr);
      stage_select <= s_axi_araddr[3:2];
    end

  // read data, taken in the ARREADY cycle
  assign status = {18'd0, active_set, 2'd0, capture_waiting, active_bank, core_in_reset, capture_done, capture_active, switch_busy};

  always_comb begin
    read_error = 1'b0;
    case (read_register)
      REG_ID:        read_value = IDENTIFIER;
      REG_CTRL:      read_value = {31'd0, bypass};
      REG_STATUS:    read_value = status;
      REG_SWITCH:    read_value = {23'd0, requested_bank, 2'd0, requested_set};
      REG_SHIFT:     read_value = {12'd0, shift_out, 3'd0, shift_act, 4'd0, shift_hidden};
      REG_WADDR:     read_value = {24'd0, bank_write_address};
      REG_WDATA0:    read_value = word_0;
      REG_WDATA1:    read_value = word_1;
      REG_WDATA2:    read_value = word_2;
      REG_WDATA3:    read_value = word_3;
      REG_CAP_INDEX: read_value = {24'd0, capture_index};
      REG_CAP_DATA0,
      REG_CAP_DATA1,
      REG_CAP_DATA2,
      REG_CAP_DATA3: read_value = stage_word;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge reg_clk)
    if (!reg_reset_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (s_axi_arready) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end

  // control registers
  always_ff @(posedge reg_clk)
    if (!reg_reset_n) begin
      bypass <= 1'b1;
      requested_bank <= 1'b0;
      requested_set <= '0;
      request_toggle <= 1'b0;
      shift_hidden <= 4'hC;
      shift_act <= 5'h0D;
      shift_out <= 4'h6;
      capture_index <= '0;
    end else if (write_ok) begin
      case (write_register)
        REG_CTRL:
          bypass <= s_axi_wdata[0];
        REG_SWITCH: begin
          requested_bank <= s_axi_wdata[8];
          requested_set <= s_axi_wdata[5:0];
          request_toggle <= !request_toggle;
        end
        REG_SHIFT: begin
          shift_hidden <= s_axi_wdata[3:0];
          shift_act <= s_axi_wdata[12:8];
          shift_out <= s_axi_wdata[19:16];
        end
        REG_CAP_INDEX:
          capture_index <= s_axi_wdata[7:0];
        default: ;
      endcase
    end

  // bank word staging
  // The word is written in the reg_clk cycle after the handshake, and WADDR
  // advances at its end.
  always_ff @(posedge reg_clk)
    if (!reg_reset_n) begin
      bank_write_address <= '0;
      word_0 <= '0;
      word_1 <= '0;
      word_2 <= '0;
      word_3 <= '0;
      bank_write <= 1'b0;
    end else begin
      bank_write <= write_ok && write_register == REG_WDATA3;
      if (bank_write)
        bank_write_address <= bank_write_address + 8'd1;
      if (write_ok)
        case (write_register)
          REG_WADDR:  bank_write_address <= s_axi_wdata[7:0];
          REG_WDATA0: word_0 <= s_axi_wdata;
          REG_WDATA1: word_1 <= s_axi_wdata;
          REG_WDATA2: word_2 <= s_axi_wdata;
          REG_WDATA3: word_3 <= s_axi_wdata;
          default: ;
        endcase
    end

  assign bank_write_data = {word_3, word_2, word_1, word_0};

  // requests to the core domain
  always_ff @(posedge reg_clk)
    if (!reg_reset_n) begin
      pwl_pending <= 1'b0;
      stage_pending <= 1'b0;
      capture_start <= 1'b0;
      capture_train <= 1'b0;
    end else begin
      capture_start <= write_ok && write_register == REG_CAP_CTRL && s_axi_wdata[0];
      capture_train <= write_ok && write_register == REG_CAP_CTRL && s_axi_wdata[0] && s_axi_wdata[1];
      if (write_ok && write_register == REG_PWL)
        pwl_pending <= 1'b1;
      else if (pwl_done)
        pwl_pending <= 1'b0;
      if (write_ok && write_register == REG_CAP_INDEX)
        stage_pending <= 1'b1;
      else if (stage_done)
        stage_pending <= 1'b0;
    end

  always_ff @(posedge reg_clk)
    if (write_ok && write_register == REG_PWL) begin
      pwl_address <= s_axi_awaddr[5:2];
      pwl_data <= {s_axi_wdata[27:16], s_axi_wdata[11:0]};
    end

endmodule
