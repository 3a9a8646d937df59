// Bowline-WGC top level: the datapath units, the register file, memory BIST and the memory wrappers
module bowline_wgc
  import bw_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  // pixel input
  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  // defect output
  output logic [63:0] dfx_tdata,
  output logic        dfx_tvalid,
  output logic        dfx_tlast,
  input  logic        dfx_tready,

  // register interface
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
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

  // test and control
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // resets and test enable
  logic rst_n_q;
  logic resetn;
  logic test_enable;
  logic bist_active;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign resetn = rst_n_q & ~bist_active;
  assign test_enable = test_mode | scan_en;

  // Scan insertion rewires these outputs to the chain ends.
  assign scan_out = 8'd0;

  // register file
  logic [9:0]  gap_sq;
  logic [9:0]  width_sq;
  logic [15:0] label_start;
  logic        mbist_invert;
  logic        mbist_start_toggle;
  logic        clear_toggle;
  logic [31:0] lines;
  logic [31:0] overflow_lines;
  logic [31:0] overrun_lines;
  logic [31:0] alias_overflow_lines;
  logic [31:0] discarded_records;
  logic [31:0] frame_errors;
  logic        mbist_busy;
  logic [MEMORIES-1:0] mbist_fail_bits;
  logic        frame_active;

  bw_regs u_regs (
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .gap_sq(gap_sq),
    .width_sq(width_sq),
    .label_start(label_start),
    .mbist_invert(mbist_invert),
    .mbist_start_toggle(mbist_start_toggle),
    .clear_toggle(clear_toggle),
    .lines(lines),
    .overflow_lines(overflow_lines),
    .overrun_lines(overrun_lines),
    .alias_overflow_lines(alias_overflow_lines),
    .discarded_records(discarded_records),
    .frame_errors(frame_errors),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_failed(mbist_fail),
    .mbist_fail_bits(mbist_fail_bits),
    .frame_active(frame_active),
    .clk_in_reset(~rst_n_q)
  );

  // memory BIST
  logic        bist_request;
  logic        input_quiet;
  logic        idle_output;
  logic        bist_mode;
  logic        bist_valid;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_value;
  logic        bist_checker;
  logic        bist_invert;
  logic        bist_clear;
  logic [MEMORIES-1:0] memory_fail;

  bw_mbist u_mbist (
    .clk(clk),
    .rst_n_q(rst_n_q),
    .start_pin(mbist_start),
    .start_toggle(mbist_start_toggle),
    .invert(mbist_invert),
    .request(bist_request),
    .quiet(input_quiet & idle_output),
    .bist_active(bist_active),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .fail(memory_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .failed(mbist_fail),
    .fail_bits(mbist_fail_bits)
  );

  // input stage
  logic             lb_write_valid;
  logic             lb_write_buffer;
  logic [8:0]       lb_write_address;
  logic [31:0]      lb_write_data;
  logic [1:0]       line_taken;
  logic [1:0]       line_toggle;
  logic [1:0][15:0] line_number;
  logic [1:0]       line_frame;
  logic [1:0][9:0]  line_words;
  logic [1:0]       line_ended;
  logic [1:0]       line_error;
  logic [1:0]       line_crowded;
  logic [1:0][31:0] group_uniform;
  logic [1:0][31:0] group_value;

  bw_input u_input (
    .clk(clk),
    .resetn(resetn),
    .pin_resetn(rst_n),
    .counter_resetn(rst_n_q),
    .clear_toggle(clear_toggle),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .bist_request(bist_request),
    .quiet(input_quiet),
    .write_valid(lb_write_valid),
    .write_buffer(lb_write_buffer),
    .write_address(lb_write_address),
    .write_data(lb_write_data),
    .line_taken(line_taken),
    .line_toggle(line_toggle),
    .line_number(line_number),
    .line_frame(line_frame),
    .line_words(line_words),
    .line_ended(line_ended),
    .line_error(line_error),
    .line_crowded(line_crowded),
    .group_uniform(group_uniform),
    .group_value(group_value),
    .frame_active(frame_active),
    .frame_errors(frame_errors)
  );

  // line buffer port
  // The input stage writes at most every second cycle and always wins. A read that meets a write to the same buffer
  // is refused, and the extractor repeats it.
  logic             lb_read_valid;
  logic             lb_read_buffer;
  logic [8:0]       lb_read_address;
  logic             lb_read_granted;
  logic [1:0][31:0] lb_read_data;
  logic [1:0]       lb_enable;
  logic [1:0]       lb_write;
  logic [1:0][8:0]  lb_address;

  assign lb_read_granted = lb_read_valid & ~(lb_write_valid & (lb_write_buffer == lb_read_buffer));

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_lb_port
    assign lb_write[buffer] = lb_write_valid & (lb_write_buffer == buffer);
    assign lb_enable[buffer] = lb_write[buffer] | (lb_read_valid & (lb_read_buffer == buffer));
    assign lb_address[buffer] = lb_write[buffer] ? lb_write_address : lb_read_address;
  end

  // run extractor
  logic        token_valid;
  logic        token_ready;
  logic        token_eol;
  logic        token_frame;
  logic [13:0] token_start;
  logic [13:0] token_end;
  logic [15:0] token_line;
  logic [14:0] token_cut;
  logic        token_overflow;
  logic        token_overrun;
  logic        token_error;

  bw_extract u_extract (
    .clk(clk),
    .resetn(resetn),
    .line_taken(line_taken),
    .line_toggle(line_toggle),
    .line_number(line_number),
    .line_frame(line_frame),
    .line_words(line_words),
    .line_ended(line_ended),
    .line_error(line_error),
    .line_crowded(line_crowded),
    .group_uniform(group_uniform),
    .group_value(group_value),
    .read_valid(lb_read_valid),
    .read_buffer(lb_read_buffer),
    .read_address(lb_read_address),
    .read_granted(lb_read_granted),
    .lb0_read_data(lb_read_data[0]),
    .lb1_read_data(lb_read_data[1]),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_eol(token_eol),
    .token_frame(token_frame),
    .token_start(token_start),
    .token_end(token_end),
    .token_line(token_line),
    .token_cut(token_cut),
    .token_overflow(token_overflow),
    .token_overrun(token_overrun),
    .token_error(token_error)
  );

  // walk: linker and lanes
  logic [1:0]               label_enable;
  logic [1:0]               label_write;
  logic [1:0][8:0]          label_address;
  logic [15:0]              label_write_data;
  logic [1:0][15:0]         label_read_data;
  logic                     line_open;
  logic                     line_frame_start;
  logic                     line_close;
  logic [9:0]               line_runs;
  logic [14:0]              line_cut;
  logic                     lanes_idle;
  logic                     target_run;
  logic                     target_final;
  logic [13:0]              target_reach_start;
  logic [13:0]              target_reach_end;
  logic                     next_run;
  logic [13:0]              next_reach_start;
  logic [13:0]              next_reach_end;
  logic                     lanes_ready;
  logic                     above_valid;
  logic                     above_ready;
  logic [13:0]              above_start;
  logic [13:0]              above_end;
  logic [3:0]               above_height;
  logic                     above_clear;
  logic                     above_done;
  logic                     run_write_valid;
  logic [8:0]               run_write_index;
  logic [63:0]              run_write_data;
  logic [ALIASES-1:0]       alias_live;
  logic [ALIASES-1:0][15:0] alias_from;
  logic                     alias_allocated;
  logic [ALIAS_BITS-1:0]    alias_allocated_index;
  logic [15:0]              alias_allocated_from;
  logic [2:0]               step_kind;
  logic [13:0]              step_start;
  logic [13:0]              step_end;
  logic [15:0]              step_label;
  logic [ALIASES-1:0]       step_to_equals;
  logic                     step_suppress;
  logic [4:0]               step_length;
  logic                     step_previous_valid;
  logic [13:0]              step_previous_end;
  logic                     step_next_valid;
  logic [13:0]              step_next_start;
  logic [3:0]               step_height;
  logic                     result_room;
  logic [BUFFERS-1:0]       buffer_enable;
  logic [BUFFERS-1:0]       buffer_write;
  logic [BUFFERS-1:0][8:0]  buffer_address;
  logic [63:0]              buffer_write_data;
  logic [BUFFERS-1:0][63:0] buffer_read_data;
  logic                     record_valid;
  logic                     record_ready;
  logic [63:0]              record_data;

  bw_link u_link (
    .clk(clk),
    .resetn(resetn),
    .test_enable(test_enable),
    .gap_sq(gap_sq),
    .width_sq(width_sq),
    .label_start(label_start),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_eol(token_eol),
    .token_frame(token_frame),
    .token_start(token_start),
    .token_end(token_end),
    .token_line(token_line),
    .token_cut(token_cut),
    .token_overflow(token_overflow),
    .token_overrun(token_overrun),
    .token_error(token_error),
    .label_enable(label_enable),
    .label_write(label_write),
    .label_address(label_address),
    .label_write_data(label_write_data),
    .label_read_data(label_read_data),
    .line_open(line_open),
    .line_frame(line_frame_start),
    .line_close(line_close),
    .line_runs(line_runs),
    .line_cut(line_cut),
    .lanes_idle(lanes_idle),
    .target_run(target_run),
    .target_final(target_final),
    .target_reach_start(target_reach_start),
    .target_reach_end(target_reach_end),
    .next_run(next_run),
    .next_reach_start(next_reach_start),
    .next_reach_end(next_reach_end),
    .lanes_ready(lanes_ready),
    .above_valid(above_valid),
    .above_ready(above_ready),
    .above_start(above_start),
    .above_end(above_end),
    .above_height(above_height),
    .above_clear(above_clear),
    .above_done(above_done),
    .run_write_valid(run_write_valid),
    .run_write_index(run_write_index),
    .run_write_data(run_write_data),
    .alias_live(alias_live),
    .alias_from(alias_from),
    .alias_allocated(alias_allocated),
    .alias_allocated_index(alias_allocated_index),
    .alias_allocated_from(alias_allocated_from),
    .step_kind(step_kind),
    .step_start(step_start),
    .step_end(step_end),
    .step_label(step_label),
    .step_to_equals(step_to_equals),
    .step_suppress(step_suppress),
    .step_length(step_length),
    .step_previous_valid(step_previous_valid),
    .step_previous_end(step_previous_end),
    .step_next_valid(step_next_valid),
    .step_next_start(step_next_start),
    .step_height(step_height),
    .result_room(result_room)
  );

  bw_lanes u_lanes (
    .clk(clk),
    .resetn(resetn),
    .test_enable(test_enable),
    .buffer_enable(buffer_enable),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .buffer_write_data(buffer_write_data),
    .buffer_read_data(buffer_read_data),
    .line_open(line_open),
    .line_frame(line_frame_start),
    .line_close(line_close),
    .line_runs(line_runs),
    .line_cut(line_cut),
    .lanes_idle(lanes_idle),
    .target_run(target_run),
    .target_final(target_final),
    .target_reach_start(target_reach_start),
    .target_reach_end(target_reach_end),
    .next_run(next_run),
    .next_reach_start(next_reach_start),
    .next_reach_end(next_reach_end),
    .lanes_ready(lanes_ready),
    .above_valid(above_valid),
    .above_ready(above_ready),
    .above_start(above_start),
    .above_end(above_end),
    .above_height(above_height),
    .above_clear(above_clear),
    .above_done(above_done),
    .run_write_valid(run_write_valid),
    .run_write_index(run_write_index),
    .run_write_data(run_write_data),
    .alias_live(alias_live),
    .alias_from(alias_from),
    .alias_allocated(alias_allocated),
    .alias_allocated_index(alias_allocated_index),
    .alias_allocated_from(alias_allocated_from),
    .step_kind(step_kind),
    .step_start(step_start),
    .step_end(step_end),
    .step_label(step_label),
    .step_to_equals(step_to_equals),
    .step_suppress(step_suppress),
    .step_length(step_length),
    .step_previous_valid(step_previous_valid),
    .step_previous_end(step_previous_end),
    .step_next_valid(step_next_valid),
    .step_next_start(step_next_start),
    .step_height(step_height),
    .result_room(result_room),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .record_last()
  );

  // reporter
  logic        fifo_write_enable;
  logic [7:0]  fifo_write_address;
  logic [63:0] fifo_write_data;
  logic        fifo_read_enable;
  logic [7:0]  fifo_read_address;
  logic [63:0] fifo_read_data;

  bw_report u_report (
    .clk(clk),
    .resetn(resetn),
    .pin_resetn(rst_n),
    .counter_resetn(rst_n_q),
    .clear_toggle(clear_toggle),
    .test_enable(test_enable),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .fifo_write_enable(fifo_write_enable),
    .fifo_write_address(fifo_write_address),
    .fifo_write_data(fifo_write_data),
    .fifo_read_enable(fifo_read_enable),
    .fifo_read_address(fifo_read_address),
    .fifo_read_data(fifo_read_data),
    .dfx_tdata(dfx_tdata),
    .dfx_tvalid(dfx_tvalid),
    .dfx_tlast(dfx_tlast),
    .dfx_tready(dfx_tready),
    .bist_request(bist_request),
    .bist_active(bist_active),
    .idle_output(idle_output),
    .lines(lines),
    .overflow_lines(overflow_lines),
    .overrun_lines(overrun_lines),
    .alias_overflow_lines(alias_overflow_lines),
    .discarded_records(discarded_records)
  );

  // line buffers
  bw_mem_lb u_lb0 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(lb_enable[0]),
    .write(lb_write[0]),
    .address(lb_address[0]),
    .write_data(lb_write_data),
    .read_data(lb_read_data[0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[0])
  );

  bw_mem_lb u_lb1 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(lb_enable[1]),
    .write(lb_write[1]),
    .address(lb_address[1]),
    .write_data(lb_write_data),
    .read_data(lb_read_data[1]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[1])
  );

  // run buffers
  // One instance per buffer, named as the floorplan finds them. A change of DEPTH changes this list and the fail
  // bits of the label tables and the FIFO.
  bw_mem_rb u_rb0 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[0]),
    .write(buffer_write[0]),
    .address(buffer_address[0]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[2])
  );

  bw_mem_rb u_rb1 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[1]),
    .write(buffer_write[1]),
    .address(buffer_address[1]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[1]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[3])
  );

  bw_mem_rb u_rb2 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[2]),
    .write(buffer_write[2]),
    .address(buffer_address[2]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[2]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[4])
  );

  bw_mem_rb u_rb3 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[3]),
    .write(buffer_write[3]),
    .address(buffer_address[3]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[3]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[5])
  );

  bw_mem_rb u_rb4 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[4]),
    .write(buffer_write[4]),
    .address(buffer_address[4]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[4]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[6])
  );

  bw_mem_rb u_rb5 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[5]),
    .write(buffer_write[5]),
    .address(buffer_address[5]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[5]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[7])
  );

  bw_mem_rb u_rb6 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(buffer_enable[6]),
    .write(buffer_write[6]),
    .address(buffer_address[6]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[6]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[8])
  );

  // label tables
  bw_mem_lt u_lt0 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(label_enable[0]),
    .write(label_write[0]),
    .address(label_address[0]),
    .write_data(label_write_data),
    .read_data(label_read_data[0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[9])
  );

  bw_mem_lt u_lt1 (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .enable(label_enable[1]),
    .write(label_write[1]),
    .address(label_address[1]),
    .write_data(label_write_data),
    .read_data(label_read_data[1]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[10])
  );

  // record FIFO
  bw_mem_rf u_rf_lo (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .write_enable(fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data(fifo_write_data[31:0]),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .read_data(fifo_read_data[31:0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[11])
  );

  bw_mem_rf u_rf_hi (
    .clk(clk),
    .resetn(rst_n_q),
    .test_enable(test_enable),
    .write_enable(fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data(fifo_write_data[63:32]),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .read_data(fifo_read_data[63:32]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[12])
  );

endmodule
