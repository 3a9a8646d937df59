// Protocol and reset assertions at the ports of bowline_wgc
module bowline_wgc_port_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        s_axil_aclk,
  input logic        s_axil_aresetn,
  input logic [15:0] pix_tdata,
  input logic        pix_tvalid,
  input logic        pix_tready,
  input logic        pix_tlast,
  input logic        pix_tuser,
  input logic [63:0] dfx_tdata,
  input logic        dfx_tvalid,
  input logic        dfx_tready,
  input logic        dfx_tlast,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic        scan_en,
  input logic        test_mode
);

  // Start-up
  // The first edges are not judged, because the design's registers hold random values until a reset edge has acted.
  int clk_edges = 0;
  int axil_edges = 0;
  logic core_started;
  logic axil_started;

  always @(posedge clk) begin
    if (clk_edges < 16) begin
      clk_edges <= clk_edges + 1;
    end
  end

  always @(posedge s_axil_aclk) begin
    if (axil_edges < 16) begin
      axil_edges <= axil_edges + 1;
    end
  end

  assign core_started = clk_edges >= 4;
  assign axil_started = axil_edges >= 4;

  // Defect output stream
  property record_held;
    @(posedge clk) disable iff (!rst_n || !core_started)
      dfx_tvalid && !dfx_tready |=> dfx_tvalid && $stable(dfx_tdata) && $stable(dfx_tlast);
  endproperty
  assert property (record_held)
    else $error("dfx_tvalid fell or dfx_tdata/dfx_tlast changed before dfx_tready");

  // Pixel input stream
  property pixel_held;
    @(posedge clk) disable iff (!rst_n || !core_started)
      pix_tvalid && !pix_tready |=> pix_tvalid && $stable(pix_tdata) && $stable(pix_tlast) && $stable(pix_tuser);
  endproperty
  assert property (pixel_held)
    else $error("pixel source dropped or changed a beat before pix_tready");

  // Outputs quiet in core reset
  // A synchronous rst_n acts at the edge that samples it, and the block registers it once before use, so both outputs
  // must be low from the second edge after the first low sample through the first cycle after the last one.
  property quiet_in_reset;
    @(posedge clk) core_started && !$past(rst_n, 2) |-> !pix_tready && !dfx_tvalid;
  endproperty
  assert property (quiet_in_reset)
    else $error("pix_tready or dfx_tvalid high during rst_n or in the first cycle after it");

  // Register channels
  property write_address_held;
    @(posedge s_axil_aclk) disable iff (!s_axil_aresetn || !axil_started)
      s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr);
  endproperty
  assert property (write_address_held)
    else $error("AXI4-Lite write address dropped before awready");

  property write_data_held;
    @(posedge s_axil_aclk) disable iff (!s_axil_aresetn || !axil_started)
      s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable(s_axil_wdata) && $stable(s_axil_wstrb);
  endproperty
  assert property (write_data_held)
    else $error("AXI4-Lite write data dropped before wready");

  property read_address_held;
    @(posedge s_axil_aclk) disable iff (!s_axil_aresetn || !axil_started)
      s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr);
  endproperty
  assert property (read_address_held)
    else $error("AXI4-Lite read address dropped before arready");

  property write_response_held;
    @(posedge s_axil_aclk) disable iff (!s_axil_aresetn || !axil_started)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp);
  endproperty
  assert property (write_response_held)
    else $error("AXI4-Lite bvalid fell or bresp changed before bready");

  property read_response_held;
    @(posedge s_axil_aclk) disable iff (!s_axil_aresetn || !axil_started)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp);
  endproperty
  assert property (read_response_held)
    else $error("AXI4-Lite rvalid fell or rdata/rresp changed before rready");

  // Register channels quiet in register reset
  property channels_quiet_in_reset;
    @(posedge s_axil_aclk) axil_started && !$past(s_axil_aresetn)
      |-> !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
  endproperty
  assert property (channels_quiet_in_reset)
    else $error("an AXI4-Lite ready or valid of the block is high during s_axil_aresetn");

  // Responses follow requests
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;

  always @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      write_addresses <= 0;
      write_data <= 0;
      write_responses <= 0;
      read_addresses <= 0;
      read_responses <= 0;
    end else if (axil_started) begin
      if (s_axil_bvalid && s_axil_bready) begin
        assert (write_responses < write_addresses && write_responses < write_data)
          else $error("AXI4-Lite write response without an accepted write");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        assert (read_responses < read_addresses)
          else $error("AXI4-Lite read response without an accepted read address");
      end
      write_addresses <= write_addresses + int'(s_axil_awvalid && s_axil_awready);
      write_data <= write_data + int'(s_axil_wvalid && s_axil_wready);
      write_responses <= write_responses + int'(s_axil_bvalid && s_axil_bready);
      read_addresses <= read_addresses + int'(s_axil_arvalid && s_axil_arready);
      read_responses <= read_responses + int'(s_axil_rvalid && s_axil_rready);
    end
  end

  // Test controls
  // The flow times every path from scan_en and test_mode over three cycles of clk, so a value of either pin must
  // stay for at least three edges of clk before it changes again.
  logic [1:0] test_controls;

  assign test_controls = {scan_en, test_mode};

  property test_controls_held;
    @(posedge clk) disable iff (!core_started)
      $changed(test_controls) |-> $past(test_controls, 2) == $past(test_controls)
                                  && $past(test_controls, 3) == $past(test_controls);
  endproperty
  assert property (test_controls_held)
    else $error("scan_en or test_mode held a value for fewer than three cycles of clk");

endmodule
