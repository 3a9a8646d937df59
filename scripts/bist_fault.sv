// Memory BIST started by register write or by mbist_start, with or without a stuck cell in one SRAM model
// (scripts/bist_fault.sh)
`timescale 1ns / 1ps

module bist_fault;

  localparam realtime CLK_HALF = 4.3475;
  localparam int BIST_CYCLES = 20000;
  localparam int AXIL_CYCLES = 100;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4257_0100;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h018;
  localparam logic [31:0] CTRL_MBIST_START = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_FAIL = 32'h4;
  localparam int PIN_CYCLES = 4;

  // MBIST_FAIL bit order
  // Icarus Verilog takes no array parameter, so the names are a variable.
  string memories[13] = '{"u_lb0", "u_lb1", "u_rb0", "u_rb1", "u_rb2", "u_rb3", "u_rb4", "u_rb5", "u_rb6", "u_lt0",
                          "u_lt1", "u_rf_lo", "u_rf_hi"};

  // clocks, rising together
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  always begin
    #CLK_HALF;
    clk = 1'b1;
    s_axil_aclk = ~s_axil_aclk;
    #CLK_HALF;
    clk = 1'b0;
  end

  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        pix_tready;
  logic [63:0] dfx_tdata;
  logic        dfx_tvalid;
  logic        dfx_tlast;
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  bowline_wgc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .pix_tdata      (16'h0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .pix_tlast      (1'b0),
    .pix_tuser      (1'b0),
    .dfx_tdata      (dfx_tdata),
    .dfx_tvalid     (dfx_tvalid),
    .dfx_tlast      (dfx_tlast),
    .dfx_tready     (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  int errors = 0;

  // Inputs change and outputs are sampled on the falling edge, half a cycle away from the edges that sample them.
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge s_axil_aclk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(negedge s_axil_aclk);
      waited++;
    end while ((s_axil_awready & s_axil_wready) !== 1'b1 && waited < AXIL_CYCLES);
    if ((s_axil_awready & s_axil_wready) !== 1'b1) begin
      $display("BIST FAULT: write to 0x%03h not accepted", address);
      errors++;
    end
    @(negedge s_axil_aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = '0;
    @(negedge s_axil_aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(negedge s_axil_aclk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXIL_CYCLES);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < AXIL_CYCLES) begin
      @(negedge s_axil_aclk);
      waited++;
    end
    if (s_axil_rvalid !== 1'b1) begin
      $display("BIST FAULT: no read data for 0x%03h", address);
      errors++;
      return;
    end
    data = s_axil_rdata;
    @(negedge s_axil_aclk);
  endtask

  initial begin
    string stuck_memory;
    string start_by;
    logic [31:0] expected_fail;
    logic [31:0] expected_status;
    logic [31:0] status;
    logic [31:0] fail_bits;
    int waited;

    expected_fail = '0;
    if ($value$plusargs("stuck_memory=%s", stuck_memory)) begin
      foreach (memories[index]) begin
        if (memories[index] == stuck_memory) begin
          expected_fail[index] = 1'b1;
        end
      end
      if (expected_fail == '0) begin
        $display("BIST FAULT: %s is not a memory of MBIST_FAIL", stuck_memory);
        $finish;
      end
      $display("BIST FAULT: %s has a stuck cell", stuck_memory);
    end else begin
      $display("BIST FAULT: every memory is fault-free");
    end
    if (!$value$plusargs("start=%s", start_by)) begin
      start_by = "register";
    end
    if (start_by != "register" && start_by != "pin") begin
      $display("BIST FAULT: +start=%s is neither register nor pin", start_by);
      $finish;
    end
    expected_status = STATUS_DONE | (expected_fail != '0 ? STATUS_FAIL : '0);

    // Both resets
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    axil_read(ADDR_ID, status);
    if (status !== ID_VALUE) begin
      $display("BIST FAULT: ID reads 0x%08h", status);
      errors++;
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $display("BIST FAULT: mbist_done %b and mbist_fail %b before the request", mbist_done, mbist_fail);
      errors++;
    end

    // Request
    if (start_by == "pin") begin
      @(negedge clk);
      mbist_start = 1'b1;
      repeat (PIN_CYCLES) @(negedge clk);
      mbist_start = 1'b0;
      $display("BIST FAULT: requested by a pulse of %0d cycles on mbist_start", PIN_CYCLES);
    end else begin
      axil_write(ADDR_CTRL, CTRL_MBIST_START);
      $display("BIST FAULT: requested by a write of CTRL");
    end
    axil_read(ADDR_STATUS, status);
    $display("BIST FAULT: STATUS 0x%08h after the request", status);
    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_FAIL)) !== STATUS_BUSY) begin
      $display("BIST FAULT: STATUS does not show a run in progress");
      errors++;
    end

    waited = 0;
    while (mbist_done !== 1'b1 && waited < BIST_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1) begin
      $display("BIST FAULT: mbist_done did not rise within %0d cycles", BIST_CYCLES);
      errors++;
    end
    $display("BIST FAULT: mbist_done after %0d cycles, mbist_fail %b", waited, mbist_fail);

    // Result
    axil_read(ADDR_STATUS, status);
    axil_read(ADDR_MBIST_FAIL, fail_bits);
    $display("BIST FAULT: STATUS 0x%08h (done %b, fail %b), MBIST_FAIL 0x%04h, expected 0x%04h", status,
             status[1], status[2], fail_bits[12:0], expected_fail[12:0]);
    foreach (memories[index]) begin
      if (fail_bits[index] === 1'b1) begin
        $display("BIST FAULT: MBIST_FAIL names %s", memories[index]);
      end
    end
    if (mbist_fail !== (expected_fail != '0)) begin
      $display("BIST FAULT: mbist_fail is %b", mbist_fail);
      errors++;
    end
    if (mbist_done !== 1'b1) begin
      $display("BIST FAULT: mbist_done is %b after the run", mbist_done);
      errors++;
    end
    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_FAIL)) !== expected_status) begin
      $display("BIST FAULT: STATUS busy, done and fail bits are wrong");
      errors++;
    end
    if (fail_bits !== expected_fail) begin
      $display("BIST FAULT: MBIST_FAIL is wrong");
      errors++;
    end
    if (errors) begin
      $display("BIST FAULT CASE FAIL");
    end else begin
      $display("BIST FAULT CASE PASS");
    end
    $finish;
  end

endmodule
