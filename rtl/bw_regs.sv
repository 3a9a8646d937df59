// bw_regs is the AXI4-Lite slave on s_axil_aclk. A write is taken once awvalid and wvalid are both seen, by raising
// awready and wready together for one cycle, and a read whenever no read response is waiting. Every ready and response
// comes from a register, because the port budgets leave no time for a path from an input to an output. Counters and
// BIST status are read directly from their clk-domain registers and read 0 while that domain is in reset.
module bw_regs (
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // settings
  output logic [9:0]  gap_sq,
  output logic [9:0]  width_sq,
  output logic [15:0] label_start,
  output logic        mbist_invert,
  output logic        mbist_start_toggle,
  output logic        clear_toggle,

  // clk-domain state
  input  logic [31:0] lines,
  input  logic [31:0] overflow_lines,
  input  logic [31:0] overrun_lines,
  input  logic [31:0] alias_overflow_lines,
  input  logic [31:0] discarded_records,
  input  logic [31:0] frame_errors,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_failed,
  input  logic [bw_pkg::MEMORIES-1:0] mbist_fail_bits,
  input  logic        frame_active,
  input  logic        clk_in_reset
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] GAP_SQ_WORD = 10'h003;
  localparam logic [9:0] WIDTH_SQ_WORD = 10'h004;
  localparam logic [9:0] LABEL_START_WORD = 10'h005;
  localparam logic [9:0] MBIST_FAIL_WORD = 10'h006;
  localparam logic [9:0] LINES_WORD = 10'h008;
  localparam logic [9:0] OVERFLOW_LINES_WORD = 10'h009;
  localparam logic [9:0] OVERRUN_LINES_WORD = 10'h00A;
  localparam logic [9:0] ALIAS_OVERFLOW_LINES_WORD = 10'h00B;
  localparam logic [9:0] DISCARDED_RECORDS_WORD = 10'h00C;
  localparam logic [9:0] FRAME_ERRORS_WORD = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h4257_0100;
  localparam logic [9:0] LIMIT_CAP = 10'd961;

  logic        write_ready;
  logic        write_accept;
  logic        response_next;
  logic        start_write;
  logic        clear_write;
  logic        start_waiting;
  logic        clear_waiting;
  logic [9:0]  write_word;
  logic [9:0]  limit_value;
  logic        read_accept;
  logic        read_valid_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  // write channel
  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign response_next = write_accept | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~response_next;
      s_axil_bvalid <= response_next;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  // register writes
  assign write_word = s_axil_awaddr[11:2];
  assign limit_value = s_axil_wdata[9:0] > LIMIT_CAP ? LIMIT_CAP : s_axil_wdata[9:0];

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      gap_sq <= 10'd0;
      width_sq <= 10'd0;
      label_start <= 16'd0;
      mbist_invert <= 1'b0;
    end else if (write_accept) begin
      if (write_word == CTRL_WORD) begin
        mbist_invert <= s_axil_wdata[1];
      end
      if (write_word == GAP_SQ_WORD) begin
        gap_sq <= limit_value;
      end
      if (write_word == WIDTH_SQ_WORD) begin
        width_sq <= limit_value;
      end
      if (write_word == LABEL_START_WORD) begin
        label_start <= s_axil_wdata[15:0];
      end
    end
  end

  // requests toward the clk domain
  assign start_write = write_accept & (write_word == CTRL_WORD) & s_axil_wdata[0];
  assign clear_write = write_accept & (write_word == CTRL_WORD) & s_axil_wdata[2];

  // A request written while the clk domain is in reset would vanish in the cleared toggle, so we hold it and pass it on
  // at the first edge after that reset.
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn || !clk_in_reset) begin
      start_waiting <= 1'b0;
      clear_waiting <= 1'b0;
    end else begin
      start_waiting <= start_waiting | start_write;
      clear_waiting <= clear_waiting | clear_write;
    end
  end

  // The toggles are cleared with the clk domain and never by s_axil_aresetn, so that a register reset alone cannot
  // look like a write of MBIST_START or CLEAR to the clk side.
  always_ff @(posedge s_axil_aclk) begin
    if (clk_in_reset) begin
      mbist_start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      mbist_start_toggle <= mbist_start_toggle ^ (start_write | start_waiting);
      clear_toggle <= clear_toggle ^ (clear_write | clear_waiting);
    end
  end

  // read channel
  assign read_accept = s_axil_arready & s_axil_arvalid;
  assign read_valid_next = read_accept | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= ~read_valid_next;
      s_axil_rvalid <= read_valid_next;
    end
  end

  assign s_axil_rresp = 2'b00;

  // read data
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID_WORD: read_value = ID_VALUE;
      CTRL_WORD: read_value[1] = mbist_invert;
      STATUS_WORD: read_value[3:0] = {frame_active, mbist_failed, mbist_done, mbist_busy};
      GAP_SQ_WORD: read_value[9:0] = gap_sq;
      WIDTH_SQ_WORD: read_value[9:0] = width_sq;
      LABEL_START_WORD: read_value[15:0] = label_start;
      MBIST_FAIL_WORD: read_value[bw_pkg::MEMORIES-1:0] = mbist_fail_bits;
      LINES_WORD: read_value = lines;
      OVERFLOW_LINES_WORD: read_value = overflow_lines;
      OVERRUN_LINES_WORD: read_value = overrun_lines;
      ALIAS_OVERFLOW_LINES_WORD: read_value = alias_overflow_lines;
      DISCARDED_RECORDS_WORD: read_value = discarded_records;
      FRAME_ERRORS_WORD: read_value = frame_errors;
      default: read_value = 32'd0;
    endcase
    if (clk_in_reset && (read_word == STATUS_WORD || read_word >= MBIST_FAIL_WORD)) begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
