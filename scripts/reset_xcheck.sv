// Four-state reset check: no control output of bowline_wgc is unknown in any clk cycle after reset
`timescale 1ns / 100fs

module reset_xcheck;

  localparam realtime CLK_HALF = 4.3475;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int BIST_CYCLES = 40000;
  localparam int REPORTED = 10;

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

  // design inputs, all known from time zero
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [15:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        dfx_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        mbist_start = 1'b0;

  // design outputs
  logic        pix_tready;
  logic [63:0] dfx_tdata;
  logic        dfx_tvalid;
  logic        dfx_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  bowline_wgc dut (.*);

  // control outputs under check
  localparam int CONTROLS = 11;

  function automatic string control_name(int index);
    case (index)
      0: return "pix_tready";
      1: return "dfx_tvalid";
      2: return "dfx_tlast";
      3: return "s_axil_awready";
      4: return "s_axil_wready";
      5: return "s_axil_bvalid";
      6: return "s_axil_arready";
      7: return "s_axil_rvalid";
      8: return "mbist_done";
      9: return "mbist_fail";
      default: return "scan_out";
    endcase
  endfunction

  // This Icarus gives $isunknown of 1 on some concatenations of known bits, so each output is tested on its own with
  // a reduction XOR, which is X whenever any bit is X or Z.
  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = (^pix_tready) === 1'bx;
    unknown[1] = (^dfx_tvalid) === 1'bx;
    unknown[2] = (^dfx_tlast) === 1'bx;
    unknown[3] = (^s_axil_awready) === 1'bx;
    unknown[4] = (^s_axil_wready) === 1'bx;
    unknown[5] = (^s_axil_bvalid) === 1'bx;
    unknown[6] = (^s_axil_arready) === 1'bx;
    unknown[7] = (^s_axil_rvalid) === 1'bx;
    unknown[8] = (^mbist_done) === 1'bx;
    unknown[9] = (^mbist_fail) === 1'bx;
    unknown[10] = (^scan_out) === 1'bx;
    return unknown;
  endfunction

  // Check in the middle of every clk cycle
  logic checking = 1'b0;
  int   cycle = 0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   unknown_count [CONTROLS];
  int   first_unknown [CONTROLS];
  int   reported = 0;
  string phase = "reset";
  int   bist_start_cycle = 0;
  int   bist_cycles = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    logic [CONTROLS-1:0] unknown;
    cycle++;
    if (checking) begin
      checked_cycles++;
      unknown = unknown_controls();
      if (unknown != '0) begin
        unknown_cycles++;
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          unknown_count[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          if (reported < REPORTED) begin
            reported++;
            $display("X at cycle %0d (%s): %s", cycle, phase, control_name(index));
          end
        end
      end
    end
  end

  // Traffic seen, so that a quiet run is not taken for a clean one
  int records = 0;
  int line_records = 0;
  int register_responses = 0;

  always @(posedge clk) begin
    if (checking && dfx_tvalid === 1'b1 && dfx_tready === 1'b1) begin
      records++;
      if (dfx_tlast === 1'b1) begin
        line_records++;
      end
    end
  end

  always @(posedge s_axil_aclk) begin
    if (checking && ((s_axil_bvalid === 1'b1) || (s_axil_rvalid === 1'b1))) begin
      register_responses++;
    end
  end

  // dfx_tready low one cycle in four
  always @(negedge clk) begin
    dfx_tready <= (cycle % 4) != 3;
  end

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits for a falling edge of clk in a low phase of s_axil_aclk, so that the next rising edge of clk is also one of
  // s_axil_aclk.
  task automatic axil_align();
    @(negedge clk);
    while (s_axil_aclk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // AXI4-Lite write and read
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    axil_align();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge s_axil_aclk);
      if (s_axil_awready === 1'b1) begin
        break;
      end
    end
    axil_align();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    clk_cycles(8);
  endtask

  task automatic axil_read(logic [11:0] address);
    axil_align();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge s_axil_aclk);
      if (s_axil_arready === 1'b1) begin
        break;
      end
    end
    axil_align();
    s_axil_arvalid = 1'b0;
    clk_cycles(8);
  endtask

  // Pixel lines
  // Each line holds runs of a few widths and gaps that move with the line number, so width and gap records come out
  // once the limits are set.
  function automatic logic [15:0] pixels(int line, int beat);
    logic [15:0] word;
    word = '0;
    if (beat % 8 == line % 8) begin
      word = 16'h0F0F << (line % 3);
    end else if (beat % 8 == 4) begin
      word = 16'hFFFF;
    end else if (beat >= 512 && beat < 520) begin
      word = 16'hAAAA;
    end
    return word;
  endfunction

  task automatic send_line(int line, logic frame_start);
    int beat;
    int stalls;
    beat = 0;
    stalls = 0;
    while (beat < 1024 && stalls < 4000) begin
      pix_tvalid = 1'b1;
      pix_tdata = pixels(line, beat);
      pix_tlast = beat == 1023;
      pix_tuser = frame_start && beat == 0;
      @(posedge clk);
      if (pix_tready === 1'b1) begin
        beat++;
      end else begin
        stalls++;
      end
      @(negedge clk);
    end
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    pix_tdata = '0;
    clk_cycles(126);
  endtask

  // Register read-back of every mapped word
  task automatic read_registers();
    for (int word = 0; word < 14; word++) begin
      axil_read(12'(4 * word));
    end
  endtask

  initial begin
    // both resets together
    clk_cycles(8);
    axil_align();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checking = 1'b1;
    phase = "idle";
    clk_cycles(64);

    // limits, then a short frame with records and back-pressure
    phase = "registers";
    axil_write(12'h00C, 32'd100);
    axil_write(12'h010, 32'd64);
    read_registers();
    phase = "frame";
    for (int line = 0; line < 4; line++) begin
      send_line(line, line == 0);
    end
    clk_cycles(800);
    read_registers();

    // memory BIST from the pin
    phase = "bist";
    bist_start_cycle = cycle;
    mbist_start = 1'b1;
    clk_cycles(2);
    mbist_start = 1'b0;
    for (int wait_cycles = 0; wait_cycles < BIST_CYCLES && mbist_done !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b1) begin
      $display("RESET XCHECK FAIL: memory BIST did not finish within %0d cycles", BIST_CYCLES);
      $finish;
    end
    bist_cycles = cycle - bist_start_cycle;
    read_registers();

    // each reset alone, in mid-line
    phase = "rst_n alone";
    fork
      send_line(4, 1'b1);
      begin
        clk_cycles(300);
        rst_n = 1'b0;
        clk_cycles(6);
        rst_n = 1'b1;
      end
    join
    phase = "s_axil_aresetn alone";
    fork
      send_line(5, 1'b1);
      begin
        clk_cycles(300);
        axil_align();
        s_axil_aresetn = 1'b0;
        clk_cycles(6);
        axil_align();
        s_axil_aresetn = 1'b1;
        axil_write(12'h00C, 32'd100);
      end
    join
    send_line(6, 1'b0);
    clk_cycles(800);
    read_registers();

    finish_check();
  end

  task automatic finish_check();
    $display("Traffic: %0d records (%0d line records), %0d register responses, BIST done after %0d cycles", records,
             line_records, register_responses, bist_cycles);
    if (line_records == 0 || register_responses == 0) begin
      $display("RESET XCHECK FAIL: the run made no line record or no register response");
      $finish;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("%-15s unknown in %0d cycles, first at cycle %0d", control_name(index), unknown_count[index],
                 first_unknown[index]);
      end
    end
    if (unknown_cycles == 0) begin
      $display("RESET XCHECK PASS: %0d control outputs known in all %0d clk cycles after reset", CONTROLS,
               checked_cycles);
    end else begin
      $display("RESET XCHECK FAIL: control outputs unknown in %0d of %0d clk cycles after reset", unknown_cycles,
               checked_cycles);
    end
    $finish;
  endtask

  initial begin
    #(2 * CLK_HALF * WATCHDOG_CYCLES);
    $display("RESET XCHECK FAIL: watchdog after %0d cycles in phase %s", WATCHDOG_CYCLES, phase);
    $finish;
  end

endmodule
