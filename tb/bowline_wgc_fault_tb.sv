// Memory BIST testbench of bowline_wgc with one SRAM cell held stuck
module bowline_wgc_fault_tb;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h018;
  localparam logic [31:0] CTRL_MBIST_START = 32'h1;

  // MBIST_FAIL bit order
  localparam int MEMORIES = 13;
  localparam string MEMORY_NAMES [MEMORIES] = '{"lb0", "lb1", "rb0", "rb1", "rb2", "rb3", "rb4", "rb5", "rb6", "lt0",
                                                "lt1", "rf_lo", "rf_hi"};

  // One access per cycle, March C- of ten operations a word over 512 words and two backgrounds
  localparam int BIST_ACCESSES = 10 * 512 * 2;
  localparam int BIST_OVERHEAD = 256;

  // Clocks
  real period_ns = 8.695;
  realtime high_time = 4.347;
  realtime low_time = 4.348;
  realtime axil_rise = -1.0;
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      if (s_axil_aclk) begin
        axil_rise = $realtime;
      end
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  wire         pix_tready;
  wire  [63:0] dfx_tdata;
  wire         dfx_tvalid;
  wire         dfx_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [7:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  // Inputs at the pins
  // As in the main testbench, inputs are moved to the pins at the falling edge of clk, because Verilator commits a
  // bench process's writes before the design's flops take the same rising edge.
  logic        pin_rst_n = 1'b0;
  logic        pin_s_axil_aresetn = 1'b0;
  logic [11:0] pin_s_axil_awaddr = '0;
  logic        pin_s_axil_awvalid = 1'b0;
  logic [31:0] pin_s_axil_wdata = '0;
  logic        pin_s_axil_wvalid = 1'b0;
  logic [11:0] pin_s_axil_araddr = '0;
  logic        pin_s_axil_arvalid = 1'b0;

  always @(negedge clk) begin
    pin_rst_n <= rst_n;
    pin_s_axil_aresetn <= s_axil_aresetn;
    pin_s_axil_awaddr <= s_axil_awaddr;
    pin_s_axil_awvalid <= s_axil_awvalid;
    pin_s_axil_wdata <= s_axil_wdata;
    pin_s_axil_wvalid <= s_axil_wvalid;
    pin_s_axil_araddr <= s_axil_araddr;
    pin_s_axil_arvalid <= s_axil_arvalid;
  end

  bowline_wgc dut (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (pin_s_axil_aresetn),
    .pix_tdata      (16'h0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .pix_tlast      (1'b0),
    .pix_tuser      (1'b0),
    .dfx_tdata      (dfx_tdata),
    .dfx_tvalid     (dfx_tvalid),
    .dfx_tready     (1'b1),
    .dfx_tlast      (dfx_tlast),
    .s_axil_awaddr  (pin_s_axil_awaddr),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (pin_s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (pin_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (pin_s_axil_araddr),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  bowline_wgc_port_checks port_checks (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (pin_s_axil_aresetn),
    .pix_tdata      (16'h0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .pix_tlast      (1'b0),
    .pix_tuser      (1'b0),
    .dfx_tdata      (dfx_tdata),
    .dfx_tvalid     (dfx_tvalid),
    .dfx_tready     (1'b1),
    .dfx_tlast      (dfx_tlast),
    .s_axil_awaddr  (pin_s_axil_awaddr),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (pin_s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (pin_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (pin_s_axil_araddr),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // Error accounting
  string memory_name = "none";
  int errors = 0;

  function automatic void error_note(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("fault run %s: %0d cycles", memory_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in fault run %s", errors, memory_name);
      $error("%0d errors", errors);
      $finish;
    end
  endtask

  // Watchdog
  localparam longint WATCHDOG_CYCLES = 20000;

  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      error_note($sformatf("watchdog: fault run %s still running after %0d cycles", memory_name, cycle));
      finish_run();
    end
  end

  // Register master
  localparam int AXIL_TIMEOUT = 64;

  task automatic axil_align();
    if (!(s_axil_aclk && $realtime == axil_rise)) begin
      @(posedge s_axil_aclk);
    end
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;

    axil_align();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < AXIL_TIMEOUT) begin
      @(posedge s_axil_aclk);
      waited++;
      if (s_axil_awready) begin
        address_taken = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wready) begin
        data_taken = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end
    if (!(address_taken && data_taken)) begin
      error_note($sformatf("write to 0x%03h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!s_axil_bvalid && waited < AXIL_TIMEOUT);
    if (!s_axil_bvalid) begin
      error_note($sformatf("no write response for 0x%03h", address));
    end else if (s_axil_bresp != 2'b00) begin
      error_note($sformatf("write to 0x%03h answered with bresp %0d", address, s_axil_bresp));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    int waited;

    axil_align();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!s_axil_arready && waited < AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    if (!s_axil_arready) begin
      error_note($sformatf("%s: read of 0x%03h not accepted", what, address));
      return;
    end
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!s_axil_rvalid && waited < AXIL_TIMEOUT);
    if (!s_axil_rvalid) begin
      error_note($sformatf("%s: no read data for 0x%03h", what, address));
    end else if (s_axil_rresp != 2'b00) begin
      error_note($sformatf("%s: read of 0x%03h answered with rresp %0d", what, address, s_axil_rresp));
    end else if ((s_axil_rdata & mask) != (expected & mask)) begin
      error_note($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address,
                           s_axil_rdata, expected, mask));
    end else begin
      $display("cycle %0d: %s reads 0x%08h", cycle, what, s_axil_rdata & mask);
    end
  endtask

  // Stuck cells placed by bowline_wgc_stuck_cell
  int stuck_cells = 0;

  // Fault run
  logic [MEMORIES-1:0] expected_fails;
  longint request_cycle;
  int waited;

  initial begin
    void'($value$plusargs("memory=%s", memory_name));
    expected_fails = '0;
    foreach (MEMORY_NAMES[i]) begin
      if (memory_name == MEMORY_NAMES[i]) begin
        expected_fails[i] = 1'b1;
      end
    end
    if (memory_name != "none" && expected_fails == '0) begin
      error_note($sformatf("unknown memory %s", memory_name));
      finish_run();
    end

    // Both resets
    repeat (16) @(posedge clk);
    axil_align();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    if (stuck_cells != (memory_name == "none" ? 0 : 1)) begin
      error_note($sformatf("%0d stuck cells placed for memory %s", stuck_cells, memory_name));
    end
    if (mbist_done || mbist_fail) begin
      error_note("mbist_done or mbist_fail high before any BIST run");
    end

    // BIST by register
    request_cycle = cycle;
    axil_write(ADDR_CTRL, CTRL_MBIST_START);
    expect_register(ADDR_STATUS, 32'h1, "STATUS while BIST runs", 32'h7);
    waited = 0;
    while (!mbist_done && waited < BIST_ACCESSES + 2 * BIST_OVERHEAD) begin
      @(posedge clk);
      waited++;
    end
    if (!mbist_done) begin
      error_note("mbist_done did not rise");
      finish_run();
    end
    $display("cycle %0d: BIST ends %0d cycles after its request", cycle, cycle - request_cycle);
    if (cycle - request_cycle < BIST_ACCESSES || cycle - request_cycle > BIST_ACCESSES + BIST_OVERHEAD) begin
      error_note($sformatf("BIST took %0d cycles, outside %0d to %0d", cycle - request_cycle, BIST_ACCESSES,
                           BIST_ACCESSES + BIST_OVERHEAD));
    end

    // Result
    if (mbist_fail != (expected_fails != '0)) begin
      error_note($sformatf("mbist_fail is %0d with a stuck cell in memory %s", mbist_fail, memory_name));
    end
    expect_register(ADDR_STATUS, {29'h0, expected_fails != '0, 1'b1, 1'b0}, "STATUS after BIST", 32'h7);
    expect_register(ADDR_MBIST_FAIL, {19'h0, expected_fails}, "MBIST_FAIL");
    finish_run();
  end

endmodule

// Stuck cell in the kit's single-port SRAM model
// The RTL has no fault-injection port, so we force one bit of the model's storage array as a test-only hook. The
// instance is picked by its path name, because the mutant builds flatten the design and name the macros u_rb4.u_sram
// and so on.
module bowline_wgc_stuck_cell;

  // An odd bit stuck at 1 is chosen because a collar whose odd data lane is stuck at 1 writes and expects 1 there
  // and would pass it.
  localparam int STUCK_WORD = 5;
  localparam int STUCK_BIT = 1;
  localparam logic STUCK_VALUE = 1'b1;

  function automatic bit names_memory(string path, string memory);
    string wanted;
    int last;
    wanted = {"u_", memory};
    last = path.len() - wanted.len();
    for (int at = 0; at <= last; at++) begin
      if (path.substr(at, at + wanted.len() - 1) == wanted) begin
        if (at + wanted.len() == path.len()) begin
          return 1'b1;
        end
        if (!(path[at + wanted.len()] inside {["0" : "9"], ["a" : "z"]})) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  string memory;
  string path;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("memory=%s", memory) && memory != "none" && names_memory(path, memory)) begin
      force i_SRAM_1P_behavioral_bm_bist.memory[STUCK_WORD][STUCK_BIT] = STUCK_VALUE;
      bowline_wgc_fault_tb.stuck_cells++;
      $display("bit %0d of word %0d held at %0d in %s", STUCK_BIT, STUCK_WORD, STUCK_VALUE, path);
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist bowline_wgc_stuck_cell u_stuck_cell ();
