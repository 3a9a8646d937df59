// Scan shift through every chain of the stitched bowline_wgc netlist
`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 160;
  localparam int SPARE_CYCLES = 64;
  localparam int MAX_CYCLES = 8192;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Shift mode with every functional input held
  bowline_wgc dut (
    .clk(clock),
    .rst_n(1'b1),
    .s_axil_aclk(clock),
    .s_axil_aresetn(1'b1),
    .pix_tdata(16'd0),
    .pix_tvalid(1'b0),
    .pix_tready(),
    .pix_tlast(1'b0),
    .pix_tuser(1'b0),
    .dfx_tdata(),
    .dfx_tvalid(),
    .dfx_tlast(),
    .dfx_tready(1'b0),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

  // Pattern of a chain
  // An alternating block, a single one among zeros and a pseudo-random tail, each placed differently per chain.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] chain_pattern(int chain);
    logic [PATTERN_BITS-1:0] bits;
    logic [15:0] lfsr;
    bits = '0;
    for (int i = 0; i < 32; i++) begin
      bits[i] = 1'((i + chain) % 2);
    end
    bits[32 + 31 - chain] = 1'b1;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int i = 96; i < PATTERN_BITS; i++) begin
      bits[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  int   expected_length [CHAINS];
  logic observed [CHAINS][MAX_CYCLES];
  int   cycles;
  int   failures;

  initial begin
    failures = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = chain_pattern(chain);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (expected_length[chain] + PATTERN_BITS + SPARE_CYCLES > cycles) begin
        cycles = expected_length[chain] + PATTERN_BITS + SPARE_CYCLES;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains longer than the %0d cycles this bench records", MAX_CYCLES);
      $finish;
    end

    // Shift at 25 MHz
    // Both clocks rise together. The output is read and the next input bit set while the clocks are low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      #20 clock = 1'b1;
      #20 clock = 1'b0;
    end

    // Delay at which each chain gives its pattern back
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      int inverted;
      seen = -1;
      inverted = -1;
      for (int delay = 0; delay + PATTERN_BITS <= cycles && seen < 0; delay++) begin
        logic same;
        logic opposite;
        same = 1'b1;
        opposite = 1'b1;
        for (int i = 0; i < PATTERN_BITS; i++) begin
          same &= observed[chain][delay + i] == pattern[chain][i];
          opposite &= observed[chain][delay + i] != pattern[chain][i];
        end
        if (same) begin
          seen = delay;
        end else if (opposite && inverted < 0) begin
          inverted = delay;
        end
      end
      if (seen == expected_length[chain]) begin
        $display("PASS chain %0d: pattern out after %0d cycles, the stitched length", chain, seen);
      end else begin
        failures++;
        if (seen >= 0) begin
          $display("FAIL chain %0d: pattern out after %0d cycles, stitched length %0d", chain, seen,
                   expected_length[chain]);
        end else if (inverted >= 0) begin
          $display("FAIL chain %0d: pattern out inverted after %0d cycles, stitched length %0d", chain, inverted,
                   expected_length[chain]);
        end else begin
          $display("FAIL chain %0d: pattern not seen in %0d cycles, stitched length %0d", chain, cycles,
                   expected_length[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
