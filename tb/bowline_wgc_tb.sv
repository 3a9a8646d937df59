// Self-checking testbench of bowline_wgc against the reference model's case files
module bowline_wgc_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GAP_SQ = 12'h00C;
  localparam logic [11:0] ADDR_WIDTH_SQ = 12'h010;
  localparam logic [11:0] ADDR_LABEL_START = 12'h014;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h018;
  localparam logic [11:0] ADDR_LINES = 12'h020;
  localparam logic [11:0] ADDR_OVERFLOW_LINES = 12'h024;
  localparam logic [11:0] ADDR_OVERRUN_LINES = 12'h028;
  localparam logic [11:0] ADDR_ALIAS_OVERFLOW_LINES = 12'h02C;
  localparam logic [11:0] ADDR_DISCARDED_RECORDS = 12'h030;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4257_0100;
  localparam logic [31:0] CTRL_MBIST_START = 32'h1;
  localparam logic [31:0] CTRL_MBIST_INVERT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [12:0] ALL_MEMORIES = 13'h1FFF;

  // Case file sizes
  localparam int CASE_WORDS = 1 << 19;
  localparam int MAX_LINES = 1024;
  localparam int DEPTH = 6;
  localparam int BEATS = 1024;
  localparam logic [31:0] CASE_MAGIC = 32'hB017_1E01;
  localparam int PRINTED_ERRORS = 40;
  localparam int PRINTED_DIFFERENCES = 4;

  // Whole lines and report latency
  localparam int MAX_RUNS = 512;
  localparam longint REPORT_LATENCY_LIMIT = 2400;

  // Kinds that a zero limit drops
  localparam logic [2:0] DROP_NONE = 3'b000;
  localparam logic [2:0] DROP_GAP = 3'b001;
  localparam logic [2:0] DROP_ALL = 3'b111;

  // Awaited line
  typedef struct packed {
    logic [15:0] line;
    logic [2:0]  drop_old;
    logic [2:0]  drop_new;
    logic        flag_error;
  } expectation_t;

  // Clocks
  real period_ns = 8.695;
  realtime high_time = 4.347;
  realtime low_time = 4.348;
  realtime clk_rise = -1.0;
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
      clk_rise = $realtime;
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
  logic [15:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  wire         pix_tready;
  wire  [63:0] dfx_tdata;
  wire         dfx_tvalid;
  wire         dfx_tlast;
  logic        dfx_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  // Inputs at the pins
  // Under Verilator a bench process's nonblocking writes are committed before the design's flops take the same
  // rising edge, so every input reaches the pins at the falling edge of clk after the bench sets it.
  logic        pin_rst_n = 1'b0;
  logic        pin_s_axil_aresetn = 1'b0;
  logic [15:0] pin_pix_tdata = '0;
  logic        pin_pix_tvalid = 1'b0;
  logic        pin_pix_tlast = 1'b0;
  logic        pin_pix_tuser = 1'b0;
  logic        pin_dfx_tready = 1'b1;
  logic [11:0] pin_s_axil_awaddr = '0;
  logic        pin_s_axil_awvalid = 1'b0;
  logic [31:0] pin_s_axil_wdata = '0;
  logic [3:0]  pin_s_axil_wstrb = '0;
  logic        pin_s_axil_wvalid = 1'b0;
  logic        pin_s_axil_bready = 1'b1;
  logic [11:0] pin_s_axil_araddr = '0;
  logic        pin_s_axil_arvalid = 1'b0;
  logic        pin_s_axil_rready = 1'b1;
  logic        pin_scan_en = 1'b0;
  logic        pin_test_mode = 1'b0;
  logic [7:0]  pin_scan_in = '0;
  logic        pin_mbist_start = 1'b0;

  always @(negedge clk) begin
    pin_rst_n <= rst_n;
    pin_s_axil_aresetn <= s_axil_aresetn;
    pin_pix_tdata <= pix_tdata;
    pin_pix_tvalid <= pix_tvalid;
    pin_pix_tlast <= pix_tlast;
    pin_pix_tuser <= pix_tuser;
    pin_dfx_tready <= dfx_tready;
    pin_s_axil_awaddr <= s_axil_awaddr;
    pin_s_axil_awvalid <= s_axil_awvalid;
    pin_s_axil_wdata <= s_axil_wdata;
    pin_s_axil_wstrb <= s_axil_wstrb;
    pin_s_axil_wvalid <= s_axil_wvalid;
    pin_s_axil_bready <= s_axil_bready;
    pin_s_axil_araddr <= s_axil_araddr;
    pin_s_axil_arvalid <= s_axil_arvalid;
    pin_s_axil_rready <= s_axil_rready;
    pin_scan_en <= scan_en;
    pin_test_mode <= test_mode;
    pin_scan_in <= scan_in;
    pin_mbist_start <= mbist_start;
  end

  bowline_wgc dut (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (pin_s_axil_aresetn),
    .pix_tdata      (pin_pix_tdata),
    .pix_tvalid     (pin_pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tlast      (pin_pix_tlast),
    .pix_tuser      (pin_pix_tuser),
    .dfx_tdata      (dfx_tdata),
    .dfx_tvalid     (dfx_tvalid),
    .dfx_tready     (pin_dfx_tready),
    .dfx_tlast      (dfx_tlast),
    .s_axil_awaddr  (pin_s_axil_awaddr),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (pin_s_axil_wdata),
    .s_axil_wstrb   (pin_s_axil_wstrb),
    .s_axil_wvalid  (pin_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (pin_s_axil_bready),
    .s_axil_araddr  (pin_s_axil_araddr),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (pin_s_axil_rready),
    .scan_en        (pin_scan_en),
    .test_mode      (pin_test_mode),
    .scan_in        (pin_scan_in),
    .scan_out       (scan_out),
    .mbist_start    (pin_mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  bowline_wgc_port_checks port_checks (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (pin_s_axil_aresetn),
    .pix_tdata      (pin_pix_tdata),
    .pix_tvalid     (pin_pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tlast      (pin_pix_tlast),
    .pix_tuser      (pin_pix_tuser),
    .dfx_tdata      (dfx_tdata),
    .dfx_tvalid     (dfx_tvalid),
    .dfx_tready     (pin_dfx_tready),
    .dfx_tlast      (dfx_tlast),
    .s_axil_awaddr  (pin_s_axil_awaddr),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (pin_s_axil_wdata),
    .s_axil_wstrb   (pin_s_axil_wstrb),
    .s_axil_wvalid  (pin_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (pin_s_axil_bready),
    .s_axil_araddr  (pin_s_axil_araddr),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (pin_s_axil_rready),
    .scan_en        (pin_scan_en),
    .test_mode      (pin_test_mode)
  );

  // Error accounting
  // Printing is limited per case, so that a case that fails everywhere does not hide the next one.
  int errors = 0;
  int case_errors = 0;

  function automatic void error_note(string text);
    errors++;
    case_errors++;
    if (case_errors <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end else if (case_errors == PRINTED_ERRORS + 1) begin
      $display("ERROR cycle %0d: further errors of this case are counted but not printed", cycle);
    end
  endfunction

  function automatic void error_summary(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (expected_lines.size() != 0) begin
      error_note($sformatf("the records of %0d lines never came, the first being case line %0d",
                           expected_lines.size(), expected_lines[0].line));
    end
    if (group_records.size() != 0) begin
      error_note($sformatf("%0d defect records came without a line record", group_records.size()));
    end
    if (print_line_cycles) begin
      $display("FIGURE line_cycles %0d", line_cycles_max);
    end
    if (latency_measured && latency_count > 0) begin
      $display("FIGURE report_latency_cycles %0d", latency_max);
    end
    $display("test %s: %0d line groups checked, %0d records taken, %0d cycles", test_name, groups_checked,
             records_taken, cycle);
    $display("line records since the last counter clear: %0d, with overflow %0d, overrun %0d, alias %0d, error %0d",
             seen_lines, seen_overflow, seen_overrun, seen_alias, seen_errors);
    if (known_misses > 0) begin
      $display("known limits missed as listed in the specification: %0d", known_misses);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("%0d errors", errors);
      $finish;
    end
  endtask

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      error_note($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // Case file
  string test_name = "";
  string case_name = "";
  logic [31:0] case_words [CASE_WORDS];
  int case_gap_sq = 0;
  int case_width_sq = 0;
  int case_label_start = 0;
  int line_count = 0;
  int pitch = 0;
  int record_at = 0;
  int record_count = 0;
  int header_at [MAX_LINES];
  int group_first [MAX_LINES];
  int group_size [MAX_LINES];
  int frame_count = 0;
  int frame_first [MAX_LINES];
  int frame_last [MAX_LINES];
  int error_line = -1;
  bit overrun_run = 1'b0;

  // Known limits of the case
  // Each entry is a record that the right outcome has or lacks on one case line, where the specification's rules
  // differ from it. The block is still held to the model's records, and a right outcome that is not met is printed
  // as a known miss.
  localparam int MAX_RIGHT = 64;
  int right_count = 0;
  int right_review [MAX_RIGHT];
  string right_series [MAX_RIGHT];
  int right_line [MAX_RIGHT];
  bit right_has [MAX_RIGHT];
  logic [63:0] right_record [MAX_RIGHT];
  bit right_judged [MAX_RIGHT];
  bit right_seen [MAX_RIGHT];
  int known_misses = 0;

  function automatic logic [63:0] expected_record(int index);
    return {case_words[record_at + 2 * index], case_words[record_at + 2 * index + 1]};
  endfunction

  function automatic int line_runs(int line);
    return int'(case_words[header_at[line]][15:0]);
  endfunction

  task automatic load_case();
    int at;
    int record;
    logic [1:0] kind;
    string path;

    path = {"tests/cases/", case_name, ".hex"};
    case_errors = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC) begin
      error_note($sformatf("%s is missing or is not a case file", path));
      finish_run();
    end

    case_gap_sq = int'(case_words[1][9:0]);
    case_width_sq = int'(case_words[1][19:10]);
    case_label_start = int'(case_words[2][15:0]);
    line_count = int'(case_words[3]);
    pitch = int'(case_words[4]);
    if (line_count < 1 || line_count > MAX_LINES) begin
      error_note($sformatf("%s holds %0d lines", path, line_count));
      finish_run();
    end

    // Lines
    at = 5;
    frame_count = 0;
    error_line = -1;
    for (int line = 0; line < line_count; line++) begin
      header_at[line] = at;
      group_first[line] = -1;
      group_size[line] = 0;
      if (case_words[at][31]) begin
        if (frame_count > 0) begin
          frame_last[frame_count - 1] = line - 1;
        end
        frame_first[frame_count] = line;
        frame_count++;
      end
      if (case_words[at][30] && error_line < 0) begin
        error_line = line;
      end
      at += 1 + int'(case_words[at][15:0]);
      if (at >= CASE_WORDS) begin
        error_note($sformatf("%s is longer than the bench can hold", path));
        finish_run();
      end
    end
    if (frame_count == 0) begin
      error_note($sformatf("%s has no line with tuser", path));
      finish_run();
    end
    frame_last[frame_count - 1] = line_count - 1;

    // Expected records by line
    record_count = int'(case_words[at]);
    record_at = at + 1;
    if (record_at + 2 * record_count > CASE_WORDS) begin
      error_note($sformatf("%s is longer than the bench can hold", path));
      finish_run();
    end
    record = 0;
    for (int line = frame_first[0]; line < line_count; line++) begin
      group_first[line] = record;
      kind = 2'd0;
      while (record < record_count) begin
        kind = case_words[record_at + 2 * record][31:30];
        if (kind == 2'd3) begin
          break;
        end
        record++;
      end
      if (record >= record_count) begin
        error_note($sformatf("%s ends its records before line %0d", path, line));
        finish_run();
      end
      record++;
      group_size[line] = record - group_first[line];
    end
    if (record != record_count) begin
      error_note($sformatf("%s has %0d records after the last line", path, record_count - record));
      finish_run();
    end

    // Right outcomes of known limits
    at = record_at + 2 * record_count;
    right_count = int'(case_words[at]);
    if (right_count > MAX_RIGHT || at + 1 + 3 * right_count > CASE_WORDS) begin
      error_note($sformatf("%s lists %0d known-limit records, more than the bench can hold", path, right_count));
      finish_run();
    end
    for (int n = 0; n < right_count; n++) begin
      right_has[n] = case_words[at + 1 + 3 * n][31];
      right_review[n] = int'(case_words[at + 1 + 3 * n][23:16]);
      right_series[n] = case_words[at + 1 + 3 * n][30] ? "R" : "S";
      right_line[n] = int'(case_words[at + 1 + 3 * n][15:0]);
      right_record[n] = {case_words[at + 2 + 3 * n], case_words[at + 3 + 3 * n]};
      right_judged[n] = 1'b0;
      right_seen[n] = 1'b0;
      if (right_line[n] >= line_count || group_first[right_line[n]] < 0) begin
        error_note($sformatf("%s lists a known-limit record on line %0d, which makes no records", path,
                             right_line[n]));
        finish_run();
      end
    end
    $display("case %s: %0d lines, %0d frames, %0d records in the model's answer, GAP_SQ %0d, WIDTH_SQ %0d, LABEL_START %0d, pitch %0d",
             case_name, line_count, frame_count, record_count, case_gap_sq, case_width_sq, case_label_start, pitch);
    if (right_count > 0) begin
      $display("case %s: %0d records of the right outcome of known limits", case_name, right_count);
    end
  endtask

  // Record text
  function automatic string describe(logic [63:0] record);
    string kinds [4] = '{"gap", "width", "vertical width", "line"};
    if (record[63:62] == 2'd3) begin
      return $sformatf("line record (line %0d, cut %0d, runs %0d, overflow %0d, overrun %0d, alias %0d, error %0d, defects %0d)",
                       record[61:46], record[45:32], record[31:22], record[21], record[20], record[19], record[18],
                       record[10:0]);
    end
    return $sformatf("%s record (line %0d, run %0d to %0d, dy %0d, d2 %0d)", kinds[record[63:62]], record[61:46],
                     record[45:32], record[31:18], record[17:14], record[9:0]);
  endfunction

  // Expected groups
  // Lines whose records are awaited, in output order. A limit change that meets a line in flight leaves that line
  // with two acceptable outcomes, its records under the old limits or under the new ones.
  expectation_t expected_lines [$];
  logic [63:0] expected_defects [$];
  logic [2:0] drop_now = DROP_NONE;
  logic [2:0] drop_next = DROP_NONE;
  bit limits_changing = 1'b0;
  bit limits_switched = 1'b0;

  function automatic logic [63:0] build_expected(int line, logic [2:0] drop, logic flag_error);
    logic [63:0] record;
    logic [63:0] line_record;
    expected_defects.delete();
    line_record = '0;
    for (int index = group_first[line]; index < group_first[line] + group_size[line]; index++) begin
      record = expected_record(index);
      if (record[63:62] == 2'd3) begin
        line_record = record;
      end else if (!drop[record[63:62]]) begin
        expected_defects.push_back(record);
      end
    end
    if (drop != DROP_NONE) begin
      line_record[10:0] = 11'(expected_defects.size());
    end
    if (flag_error) begin
      line_record[18] = 1'b1;
    end
    expected_defects.sort();
    return line_record;
  endfunction

  function automatic void begin_limit_change(logic [2:0] drop);
    drop_next = drop;
    limits_changing = 1'b1;
    limits_switched = 1'b0;
    foreach (expected_lines[i]) begin
      expected_lines[i].drop_new = drop;
    end
  endfunction

  function automatic void end_limit_change();
    drop_now = drop_next;
    limits_changing = 1'b0;
  endfunction

  // Received records
  logic [63:0] group_records [$];
  longint group_since [$];
  longint record_since = -1;
  longint idle_after = -1;
  bit idle_reported = 1'b0;
  bit monitor_on = 1'b0;
  int groups_checked = 0;
  int records_taken = 0;
  bit latency_measured = 1'b0;
  // Records of a line's left part can leave before its last beat, so a latency may be negative.
  longint latency_max = 0;
  int latency_count = 0;
  longint first_beat_cycle [MAX_LINES];
  longint last_beat_cycle [MAX_LINES];

  // Counter mirrors
  int seen_lines = 0;
  int seen_overflow = 0;
  int seen_overrun = 0;
  int seen_alias = 0;
  int seen_errors = 0;
  int discarded_expected = 0;
  int ignored_error_lines = 0;

  function automatic void clear_mirrors();
    seen_lines = 0;
    seen_overflow = 0;
    seen_overrun = 0;
    seen_alias = 0;
    seen_errors = 0;
    discarded_expected = 0;
    ignored_error_lines = 0;
  endfunction

  // Group comparison
  function automatic int compare_group(int line, logic [2:0] drop, logic flag_error, logic [63:0] line_record,
                                       bit report);
    logic [63:0] got [$];
    logic [63:0] expected_line;
    logic [63:0] mask;
    int differences;
    int i;
    int j;
    bit relaxed;
    bit after_cut;
    string exception;

    expected_line = build_expected(line, drop, flag_error);
    got = group_records;
    got.sort();
    relaxed = overrun_allowed(line, line_record);
    after_cut = after_known_cut(line);
    differences = 0;

    // Defect records as multisets
    i = 0;
    j = 0;
    while (i < expected_defects.size() || j < got.size()) begin
      if (j >= got.size() || (i < expected_defects.size() && expected_defects[i] < got[j])) begin
        if (!relaxed && !after_cut) begin
          differences++;
          if (report && differences <= PRINTED_DIFFERENCES) begin
            error_note($sformatf("line %0d (case line %0d): missing %s", expected_line[61:46], line,
                                 describe(expected_defects[i])));
          end
        end
        i++;
      end else if (i >= expected_defects.size() || got[j] < expected_defects[i]) begin
        differences++;
        if (report && differences <= PRINTED_DIFFERENCES) begin
          error_note($sformatf("line %0d (case line %0d): unexpected %s", expected_line[61:46], line, describe(got[j])));
        end
        j++;
      end else begin
        i++;
        j++;
      end
    end
    if (report && differences > PRINTED_DIFFERENCES) begin
      error_note($sformatf("line %0d (case line %0d): %0d more defect records missing or unexpected",
                           expected_line[61:46], line, differences - PRINTED_DIFFERENCES));
    end

    // Line record, where an overflowed line cut early by the walk may differ in its overrun flag, cut column, run
    // count and defect count, but not in its overflow flag
    mask = '1;
    exception = "";
    if (relaxed) begin
      exception = ", apart from the cut, runs, overrun and defects of a line cut by the walk";
      mask[45:32] = '0;
      mask[31:22] = '0;
      mask[20] = 1'b0;
      mask[10:0] = '0;
    end else if (after_cut) begin
      exception = ", apart from the defects of a line in the window of a cut line";
      mask[10:0] = '0;
    end
    if (relaxed && !overrun_cut_fits(line, line_record)) begin
      differences++;
      if (report) begin
        error_note($sformatf("case line %0d: overrun %s does not fit the line's runs", line, describe(line_record)));
      end
    end
    if (((line_record ^ expected_line) & mask) != '0) begin
      differences++;
      if (report) begin
        error_note($sformatf("case line %0d: got %s", line, describe(line_record)));
        error_note($sformatf("case line %0d: expected %s%s", line, describe(expected_line), exception));
      end
    end
    return differences;
  endfunction

  // Only run overrun_r8 lets the walk cut a line, and only a line of more than 512 runs, whose records may outrun the
  // output. Every line of at most 512 runs must come out whole.
  function automatic bit overrun_allowed(int line, logic [63:0] line_record);
    return line_record[20] && ((overrun_run && line_runs(line) > MAX_RUNS) || known_cut(line));
  endfunction

  // A line that the specification lists as cut by the walk (known limit of review case R8) is judged like an
  // overrun line, and its right outcome, the whole line, is reported as a known miss
  function automatic bit known_cut(int line);
    for (int n = 0; n < right_count; n++) begin
      if (right_series[n] == "R" && right_line[n] == line && right_has[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The lanes skip pairs that span a cut line, so the lines of the window after a listed cut may lack records of
  // the model, but never send one that the model lacks
  function automatic bit after_known_cut(int line);
    for (int k = 1; k <= DEPTH && line - k >= 0; k++) begin
      if (case_words[header_at[line - k + 1]][31]) begin
        return 1'b0;
      end
      if (known_cut(line - k)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A line whose records the specification lists as leaving late (known limit of review case R8)
  function automatic bit known_late(int line);
    for (int n = 0; n < right_count; n++) begin
      if (right_series[n] == "R" && right_line[n] == line && !right_has[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An overrun line keeps its first runs and is cut after the last of them, at or before the first one dropped
  function automatic bit overrun_cut_fits(int line, logic [63:0] line_record);
    int at;
    int runs;
    int kept;
    int cut;
    at = header_at[line];
    runs = int'(case_words[at][15:0]);
    kept = int'(line_record[31:22]);
    cut = int'(line_record[45:32]);
    if (kept > runs || cut == 0) begin
      return 1'b0;
    end
    if (kept > 0 && cut <= int'(case_words[at + kept][13:0])) begin
      return 1'b0;
    end
    if (kept < runs && cut > int'(case_words[at + 1 + kept][29:16])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Partial group check
  function automatic int extra_records(int line, logic [2:0] drop, bit report);
    logic [63:0] got [$];
    int extras;
    int i;
    int j;

    void'(build_expected(line, drop, 1'b0));
    got = group_records;
    got.sort();
    extras = 0;
    i = 0;
    j = 0;
    while (j < got.size()) begin
      if (i < expected_defects.size() && expected_defects[i] < got[j]) begin
        i++;
      end else if (i < expected_defects.size() && expected_defects[i] == got[j]) begin
        i++;
        j++;
      end else begin
        extras++;
        if (report) begin
          error_note($sformatf("case line %0d: unexpected %s before the flush", line, describe(got[j])));
        end
        j++;
      end
    end
    return extras;
  endfunction

  function automatic void judge_group(expectation_t entry, logic [63:0] line_record);
    int old_differences;
    int new_differences;

    if (entry.drop_old == entry.drop_new) begin
      void'(compare_group(int'(entry.line), entry.drop_new, entry.flag_error, line_record, 1'b1));
      return;
    end
    old_differences = compare_group(int'(entry.line), entry.drop_old, entry.flag_error, line_record, 1'b0);
    new_differences = compare_group(int'(entry.line), entry.drop_new, entry.flag_error, line_record, 1'b0);
    if (new_differences == 0 && old_differences != 0) begin
      if (!limits_switched) begin
        $display("cycle %0d: case line %0d is the first to follow the new limits", cycle, entry.line);
      end
      limits_switched = 1'b1;
    end else if (old_differences == 0 && new_differences != 0 && limits_switched) begin
      error_note($sformatf("case line %0d follows the old limits although an earlier line took the new ones",
                           entry.line));
    end else if (old_differences != 0 && new_differences != 0) begin
      error_note($sformatf("case line %0d matches neither the old limits (%0d differences) nor the new ones",
                           entry.line, old_differences));
      void'(compare_group(int'(entry.line), entry.drop_new, entry.flag_error, line_record, 1'b1));
    end
  endfunction

  // Known-limit records of the group
  function automatic void note_right_outcome(int line, logic [63:0] line_record);
    for (int n = 0; n < right_count; n++) begin
      if (right_line[n] == line) begin
        right_judged[n] = 1'b1;
        right_seen[n] = right_record[n] == line_record;
        foreach (group_records[i]) begin
          if (group_records[i] == right_record[n]) begin
            right_seen[n] = 1'b1;
          end
        end
      end
    end
  endfunction

  // A known limit whose right outcome is met means that the block no longer follows the model there, so it fails
  // the run and the list of known limits must be updated.
  task automatic report_known_limits();
    int review;
    int missed;
    for (int n = 0; n < right_count; n++) begin
      review = right_review[n];
      if (n > 0 && right_review[n - 1] == review) begin
        continue;
      end
      missed = 0;
      for (int m = n; m < right_count && right_review[m] == review; m++) begin
        if (!right_judged[m]) begin
          error_note($sformatf("%s%0d: case line %0d never came, so its known limit was not judged",
                               right_series[m], review, right_line[m]));
        end else if (right_series[m] == "R" && !right_has[m]) begin
          missed += int'(known_late_seen > 0);
        end else if (right_series[m] == "R" && right_seen[m]) begin
          error_note($sformatf("R%0d: case line %0d comes whole, which the specification lists as cut by the walk",
                               review, right_line[m]));
        end else if (right_has[m] && !right_seen[m]) begin
          missed++;
          $display("KNOWN MISS %s%0d: case %s line %0d, the right outcome has a %s, which the block does not send",
                   right_series[m], review, case_name, right_line[m], describe(right_record[m]));
        end else if (!right_has[m] && right_seen[m]) begin
          missed++;
          $display("KNOWN MISS %s%0d: case %s line %0d, the block sends a %s, which the right outcome lacks",
                   right_series[m], review, case_name, right_line[m], describe(right_record[m]));
        end
      end
      if (missed > 0) begin
        known_misses++;
        $display("KNOWN MISS %s%0d: %0d records differ from the right outcome, as listed in the specification",
                 right_series[n], review, missed);
      end else begin
        error_note($sformatf("%s%0d: the block meets the right outcome of this known limit", right_series[n], review));
      end
    end
  endtask

  // Per-case tallies of whole lines and latency
  int case_lines_cut = 0;
  int case_late_lines = 0;
  int case_late_records = 0;
  longint case_latency_worst = 0;
  int case_latency_line = -1;
  int known_late_seen = 0;

  function automatic void clear_case_tallies();
    case_lines_cut = 0;
    case_late_lines = 0;
    case_late_records = 0;
    case_latency_worst = 0;
    case_latency_line = -1;
    known_late_seen = 0;
  endfunction

  // Every record of a line, its line record included, must leave within the limit of the line's last beat
  function automatic void check_latency(int line, logic [63:0] line_record, longint line_since);
    longint latency;
    longint worst;
    int late;
    worst = line_since - last_beat_cycle[line];
    late = int'(worst > REPORT_LATENCY_LIMIT);
    foreach (group_since[i]) begin
      latency = group_since[i] - last_beat_cycle[line];
      late += int'(latency > REPORT_LATENCY_LIMIT);
      if (latency > worst) begin
        worst = latency;
      end
    end
    if (worst > case_latency_worst || case_latency_line < 0) begin
      case_latency_worst = worst;
      case_latency_line = line;
    end
    if (known_late(line)) begin
      if (late > 0) begin
        known_late_seen++;
        $display("KNOWN MISS R8: case %s line %0d, %0d of its %0d records leave more than %0d cycles after its last beat, the latest %0d, as listed in the specification",
                 case_name, line, late, group_records.size() + 1, REPORT_LATENCY_LIMIT, worst);
      end else begin
        error_note($sformatf("R8: case line %0d leaves within %0d cycles, which the specification lists as late", line,
                             REPORT_LATENCY_LIMIT));
      end
    end else if (late > 0) begin
      case_late_lines++;
      case_late_records += late;
      error_note($sformatf("case line %0d: expected its records within %0d cycles of its last beat, got %0d of %0d later, the %s %0d cycles after it",
                           line, REPORT_LATENCY_LIMIT, late, group_records.size() + 1, describe(line_record),
                           line_since - last_beat_cycle[line]));
    end
  endfunction

  function automatic void close_group(logic [63:0] line_record, longint since);
    expectation_t entry;

    seen_lines++;
    seen_overflow += int'(line_record[21]);
    seen_overrun += int'(line_record[20]);
    seen_alias += int'(line_record[19]);
    seen_errors += int'(line_record[18]);
    if (int'(line_record[10:0]) != group_records.size()) begin
      error_note($sformatf("%s came after %0d defect records", describe(line_record), group_records.size()));
    end

    if (expected_lines.size() == 0) begin
      error_note($sformatf("no line was due, but came %s", describe(line_record)));
    end else begin
      entry = expected_lines.pop_front();
      if (line_record[20] && !overrun_allowed(int'(entry.line), line_record)) begin
        case_lines_cut++;
        error_note($sformatf("case line %0d of %0d runs overran: expected the whole line with no overrun", entry.line,
                             line_runs(int'(entry.line))));
      end
      judge_group(entry, line_record);
      note_right_outcome(int'(entry.line), line_record);
      groups_checked++;
      if (latency_measured) begin
        foreach (group_since[i]) begin
          if (latency_count == 0 || group_since[i] - last_beat_cycle[entry.line] > latency_max) begin
            latency_max = group_since[i] - last_beat_cycle[entry.line];
          end
          latency_count++;
        end
        check_latency(int'(entry.line), line_record, since);
      end
    end
    group_records.delete();
    group_since.delete();
  endfunction

  // Short lines
  // Their records are judged here, because no case file holds them. Each beat of a short line is SHORT_BEAT, which
  // puts eight one-pixel runs at odd columns. A line that overruns must keep its first runs and be cut after the last
  // of them, at or before the first one dropped.
  localparam logic [15:0] SHORT_BEAT = 16'hAAAA;
  bit short_burst = 1'b0;
  int short_runs = 8;
  int short_taken = 0;

  function automatic void take_short_line(logic [63:0] record, logic last);
    logic [63:0] expected;
    logic [63:0] mask;
    int kept;
    int cut;
    bit fits;
    if (record[63:62] != 2'd3 || !last) begin
      error_note($sformatf("short line %0d: got %s with dfx_tlast %0d", short_taken, describe(record), last));
      return;
    end
    expected = '0;
    expected[63:62] = 2'd3;
    expected[61:46] = 16'(short_taken);
    expected[31:22] = 10'(short_runs);
    expected[18] = 1'b1;
    mask = '1;
    fits = 1'b1;
    if (record[20]) begin
      kept = int'(record[31:22]);
      cut = int'(record[45:32]);
      expected[20] = 1'b1;
      mask[45:32] = '0;
      mask[31:22] = '0;
      fits = kept <= short_runs && cut != 0 && (kept == 0 || cut > 2 * kept - 1)
             && (kept == short_runs || cut <= 2 * kept + 1);
    end
    if (((record ^ expected) & mask) != '0 || !fits) begin
      error_note($sformatf("short line %0d: got %s", short_taken, describe(record)));
      error_note($sformatf("short line %0d: expected %s", short_taken, describe(expected)));
    end
    short_taken++;
    seen_lines++;
    seen_overflow += int'(record[21]);
    seen_overrun += int'(record[20]);
    seen_alias += int'(record[19]);
    seen_errors += int'(record[18]);
  endfunction

  function automatic void take_record(logic [63:0] record, logic last, longint since);
    bit is_line;
    is_line = record[63:62] == 2'd3;
    records_taken++;
    if (short_burst) begin
      take_short_line(record, last);
      return;
    end
    if (last != is_line) begin
      error_note($sformatf("dfx_tlast is %0d on %s", last, describe(record)));
    end
    if (is_line) begin
      close_group(record, since);
    end else begin
      if (expected_lines.size() == 0 && group_records.size() == 0) begin
        error_note($sformatf("no line was due, but came %s", describe(record)));
      end
      group_records.push_back(record);
      group_since.push_back(since);
    end
  endfunction

  // Flush after a reset or a BIST run
  function automatic int flush_records(string reason);
    int missing;
    expectation_t entry;

    if (group_records.size() != 0) begin
      if (expected_lines.size() == 0) begin
        error_note($sformatf("%0d defect records came with no line due before %s", group_records.size(), reason));
      end else begin
        entry = expected_lines[0];
        if (extra_records(int'(entry.line), entry.drop_old, 1'b0) != 0
            && extra_records(int'(entry.line), entry.drop_new, 1'b0) != 0) begin
          void'(extra_records(int'(entry.line), entry.drop_new, 1'b1));
        end
      end
    end
    missing = 0;
    foreach (expected_lines[i]) begin
      void'(build_expected(int'(expected_lines[i].line), expected_lines[i].drop_new, 1'b0));
      missing += expected_defects.size() + 1;
    end
    missing -= group_records.size();
    $display("cycle %0d: %s drops %0d awaited lines and %0d awaited records", cycle, reason, expected_lines.size(),
             missing);
    expected_lines.delete();
    group_records.delete();
    group_since.delete();
    return missing;
  endfunction

  // Output monitor
  always @(posedge clk) begin
    if (monitor_on) begin
      if (dfx_tvalid && record_since < 0) begin
        record_since = cycle;
      end
      if (idle_after >= 0 && cycle > idle_after && dfx_tvalid && !idle_reported) begin
        error_note($sformatf("dfx_tvalid rose while the output must stay idle, with %s", describe(dfx_tdata)));
        idle_reported = 1'b1;
      end
      if (dfx_tvalid && pin_dfx_tready) begin
        take_record(dfx_tdata, dfx_tlast, record_since);
        record_since = -1;
      end else if (!dfx_tvalid) begin
        record_since = -1;
      end
    end
  end

  // Alignment to clock edges
  task automatic clk_align();
    if (!(clk && $realtime == clk_rise)) begin
      @(posedge clk);
    end
  endtask

  task automatic axil_align();
    if (!(s_axil_aclk && $realtime == axil_rise)) begin
      @(posedge s_axil_aclk);
    end
  endtask

  task automatic wait_cycles(int count);
    clk_align();
    repeat (count) @(posedge clk);
  endtask

  // Pixel source
  logic [15:0] line_beats [BEATS];
  int source_line = -1;
  int source_beats = 0;
  bit frame_open = 1'b0;
  bit stall_check = 1'b0;
  int stalled_line = -1;
  longint line_cycles_max = 0;
  bit print_line_cycles = 1'b0;
  int late_tuser_line = -1;
  int late_tlast_line = -1;

  function automatic void build_line(int line);
    int at;
    int runs;
    int first;
    int last;
    at = header_at[line];
    runs = int'(case_words[at][15:0]);
    for (int beat = 0; beat < BEATS; beat++) begin
      line_beats[beat] = '0;
    end
    for (int run = 0; run < runs; run++) begin
      first = int'(case_words[at + 1 + run][29:16]);
      last = int'(case_words[at + 1 + run][13:0]);
      for (int x = first; x <= last; x++) begin
        line_beats[x >> 4][x & 15] = 1'b1;
      end
    end
  endfunction

  function automatic void line_started(int line);
    logic [31:0] header;
    expectation_t entry;
    header = case_words[header_at[line]];
    first_beat_cycle[line] = cycle;
    last_beat_cycle[line] = -1;
    if (header[31]) begin
      frame_open = 1'b1;
    end
    if (frame_open) begin
      if (group_first[line] < 0) begin
        error_note($sformatf("case line %0d is sent in a frame but has no expected records", line));
      end else begin
        entry.line = 16'(line);
        entry.drop_old = drop_now;
        entry.drop_new = limits_changing ? drop_next : drop_now;
        entry.flag_error = line == late_tuser_line || line == late_tlast_line;
        expected_lines.push_back(entry);
      end
    end else if (header[30]) begin
      ignored_error_lines++;
    end
  endfunction

  task automatic send_line(int line);
    logic [31:0] header;
    int last_beat;
    int beat;

    header = case_words[header_at[line]];
    build_line(line);
    last_beat = header[30] ? BEATS - 2 : BEATS - 1;
    source_line = line;
    source_beats = 0;
    clk_align();
    beat = 0;
    while (beat <= last_beat) begin
      pix_tvalid = 1'b1;
      pix_tdata = line_beats[beat];
      pix_tlast = beat == last_beat && line != late_tlast_line;
      pix_tuser = (header[31] && beat == 0) || (line == late_tuser_line && beat == 100);
      @(posedge clk);
      if (pix_tready) begin
        if (beat == 0) begin
          line_started(line);
        end
        if (beat == last_beat) begin
          last_beat_cycle[line] = cycle;
        end
        beat++;
        source_beats = beat;
      end else if (stall_check && stalled_line != line) begin
        error_note($sformatf("pix_tready low at beat %0d of case line %0d with the source at its pitch", beat, line));
        stalled_line = line;
      end
    end

    // Beats after a missing tlast, dropped up to the next tlast
    if (line == late_tlast_line) begin
      beat = 0;
      while (beat < 6) begin
        pix_tvalid = 1'b1;
        pix_tdata = 16'hFFFF;
        pix_tlast = beat == 5;
        pix_tuser = 1'b0;
        @(posedge clk);
        if (pix_tready) begin
          beat++;
        end
      end
    end
    pix_tvalid = 1'b0;
    pix_tdata = 16'hFFFF;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
  endtask

  // Lines at the case's pitch
  task automatic stream_lines(int first, int last);
    longint start_at;
    start_at = -1;
    clk_align();
    for (int line = first; line <= last; line++) begin
      while (start_at >= 0 && cycle < start_at - 1) begin
        @(posedge clk);
      end
      send_line(line);
      if (line > first && first_beat_cycle[line] - first_beat_cycle[line - 1] > line_cycles_max) begin
        line_cycles_max = first_beat_cycle[line] - first_beat_cycle[line - 1];
      end
      start_at = first_beat_cycle[line] + pitch;
    end
  endtask

  task automatic wait_source(int line, int beats);
    clk_align();
    while (!(source_line == line && source_beats >= beats)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    clk_align();
    waited = 0;
    while ((expected_lines.size() != 0 || group_records.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected_lines.size() != 0) begin
      error_note($sformatf("%s: the records of %0d lines did not come within %0d cycles, the first being case line %0d",
                           what, expected_lines.size(), limit, expected_lines[0].line));
    end
  endtask

  task automatic wait_pixel_ready(int limit);
    int waited;
    clk_align();
    waited = 0;
    while (!pix_tready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!pix_tready) begin
      error_note($sformatf("pix_tready still low %0d cycles after the block should take pixels", limit));
    end
  endtask

  // Register master
  // Every task starts and ends at a rising edge of s_axil_aclk, so a caller can offer a transfer in the first
  // cycle after a reset by releasing it at such an edge. Address and data lines are inverted once taken, so that a
  // slave which samples them outside a handshake shows it.
  localparam int AXIL_TIMEOUT = 64;
  int response_hold = 0;

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit address_taken;
    bit data_taken;
    int waited;

    axil_align();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < AXIL_TIMEOUT) begin
      @(posedge s_axil_aclk);
      waited++;
      if (!address_taken && s_axil_awready) begin
        address_taken = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = ~address;
      end
      if (!data_taken && s_axil_wready) begin
        data_taken = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = ~data;
      end
    end
    if (!(address_taken && data_taken)) begin
      error_note($sformatf("write to 0x%03h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      return;
    end
    s_axil_bready = response_hold == 0;
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!s_axil_bvalid && waited < AXIL_TIMEOUT);
    if (!s_axil_bvalid) begin
      error_note($sformatf("no write response for 0x%03h", address));
    end else begin
      if (response_hold > 0) begin
        repeat (response_hold) @(posedge s_axil_aclk);
        s_axil_bready = 1'b1;
        @(posedge s_axil_aclk);
      end
      if (s_axil_bresp != 2'b00) begin
        error_note($sformatf("write to 0x%03h answered with bresp %0d", address, s_axil_bresp));
      end
    end
    s_axil_bready = 1'b1;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    int waited;

    data = '0;
    axil_align();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!s_axil_arready && waited < AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = ~address;
    if (!s_axil_arready) begin
      error_note($sformatf("read of 0x%03h not accepted", address));
      return;
    end
    s_axil_rready = response_hold == 0;
    waited = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!s_axil_rvalid && waited < AXIL_TIMEOUT);
    if (!s_axil_rvalid) begin
      error_note($sformatf("no read data for 0x%03h", address));
      s_axil_rready = 1'b1;
      return;
    end
    if (response_hold > 0) begin
      repeat (response_hold) @(posedge s_axil_aclk);
      s_axil_rready = 1'b1;
      @(posedge s_axil_aclk);
    end
    if (s_axil_rresp != 2'b00) begin
      error_note($sformatf("read of 0x%03h answered with rresp %0d", address, s_axil_rresp));
    end
    data = s_axil_rdata;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      error_note($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                           expected, mask));
    end
  endtask

  // Write and read together
  // The read is offered skew edges after the write, or before it when skew is negative.
  task automatic axil_write_and_read(logic [11:0] address, logic [31:0] data, int skew, output logic [31:0] read_data,
                                     output longint write_edge, output longint read_edge);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit response_taken;
    bit read_done;
    int edge_count;

    axil_align();
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = 1'b0;
    response_taken = 1'b0;
    read_done = 1'b0;
    write_edge = -1;
    read_edge = -1;
    read_data = '0;
    edge_count = 0;
    if (skew <= 0) begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end
    if (skew >= 0) begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end
    while (!(response_taken && read_done) && edge_count < AXIL_TIMEOUT) begin
      @(posedge s_axil_aclk);
      edge_count++;
      if (s_axil_awvalid && !address_taken && s_axil_awready) begin
        address_taken = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = ~address;
      end
      if (s_axil_wvalid && !data_taken && s_axil_wready) begin
        data_taken = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = ~data;
      end
      if (address_taken && data_taken && write_edge < 0) begin
        write_edge = edge_count;
      end
      if (s_axil_arvalid && !read_taken && s_axil_arready) begin
        read_taken = 1'b1;
        read_edge = edge_count;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = ~address;
      end
      if (s_axil_bvalid && write_edge >= 0 && write_edge < edge_count) begin
        response_taken = 1'b1;
        if (s_axil_bresp != 2'b00) begin
          error_note($sformatf("write to 0x%03h answered with bresp %0d", address, s_axil_bresp));
        end
      end
      if (s_axil_rvalid && read_taken && read_edge < edge_count) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
      end
      if (skew < 0 && edge_count == -skew) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
      end
      if (skew > 0 && edge_count == skew) begin
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
      end
    end
    if (!(response_taken && read_done)) begin
      error_note($sformatf("write and read of 0x%03h did not both finish", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
    end
  endtask

  task automatic configure_from_case();
    axil_write(ADDR_GAP_SQ, 32'(case_gap_sq));
    axil_write(ADDR_WIDTH_SQ, 32'(case_width_sq));
    axil_write(ADDR_LABEL_START, 32'(case_label_start));
    expect_register(ADDR_GAP_SQ, 32'(case_gap_sq), "GAP_SQ of the case");
    expect_register(ADDR_WIDTH_SQ, 32'(case_width_sq), "WIDTH_SQ of the case");
    expect_register(ADDR_LABEL_START, 32'(case_label_start), "LABEL_START of the case");
    drop_now = DROP_NONE;
    drop_next = DROP_NONE;
  endtask

  task automatic check_counters(string what);
    expect_register(ADDR_LINES, 32'(seen_lines), {what, ": LINES"});
    expect_register(ADDR_OVERFLOW_LINES, 32'(seen_overflow), {what, ": OVERFLOW_LINES"});
    expect_register(ADDR_OVERRUN_LINES, 32'(seen_overrun), {what, ": OVERRUN_LINES"});
    expect_register(ADDR_ALIAS_OVERFLOW_LINES, 32'(seen_alias), {what, ": ALIAS_OVERFLOW_LINES"});
    expect_register(ADDR_DISCARDED_RECORDS, 32'(discarded_expected), {what, ": DISCARDED_RECORDS"});
    if (ignored_error_lines == 0) begin
      expect_register(ADDR_FRAME_ERRORS, 32'(seen_errors), {what, ": FRAME_ERRORS"});
    end
    expect_register(12'h01C, 32'h0, {what, ": unmapped 0x01C"});
    expect_register(12'h038, 32'h0, {what, ": unmapped 0x038"});
    expect_register(12'h03C, 32'h0, {what, ": unmapped 0x03C"});
  endtask

  // Both resets from time zero
  task automatic start_block();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    frame_open = 1'b0;
    clear_mirrors();
    repeat (4) @(posedge clk);
    monitor_on = 1'b1;
    repeat (12) @(posedge clk);
    axil_align();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_pixel_ready(16);
  endtask

  // rst_n alone
  task automatic pulse_core_reset(string what, logic [31:0] ctrl_value, logic [31:0] label_start_value);
    bit saved_stall_check;
    logic [31:0] data;

    saved_stall_check = stall_check;
    stall_check = 1'b0;
    clk_align();
    rst_n = 1'b0;
    frame_open = 1'b0;
    repeat (4) @(posedge clk);

    // Reads in reset
    expect_register(ADDR_GAP_SQ, 32'(case_gap_sq), {what, ": GAP_SQ in rst_n"});
    expect_register(ADDR_WIDTH_SQ, 32'(case_width_sq), {what, ": WIDTH_SQ in rst_n"});
    expect_register(ADDR_LABEL_START, label_start_value, {what, ": LABEL_START in rst_n"});
    expect_register(ADDR_CTRL, ctrl_value, {what, ": CTRL in rst_n"});
    expect_register(ADDR_LINES, 32'h0, {what, ": LINES in rst_n"});
    expect_register(ADDR_DISCARDED_RECORDS, 32'h0, {what, ": DISCARDED_RECORDS in rst_n"});
    expect_register(ADDR_FRAME_ERRORS, 32'h0, {what, ": FRAME_ERRORS in rst_n"});
    expect_register(ADDR_STATUS, 32'h0, {what, ": BIST status in rst_n"}, 32'h7);
    expect_register(ADDR_MBIST_FAIL, 32'h0, {what, ": MBIST_FAIL in rst_n"});

    // Release with a read
    axil_align();
    rst_n = 1'b1;
    void'(flush_records(what));
    clear_mirrors();
    axil_read(ADDR_LINES, data);
    if (data != 32'h0) begin
      error_note($sformatf("%s: LINES reads %0d just after rst_n", what, data));
    end
    wait_pixel_ready(64);
    stall_check = saved_stall_check;
  endtask

  // s_axil_aresetn alone
  task automatic pulse_register_reset(string what);
    axil_align();
    s_axil_aresetn = 1'b0;
    begin_limit_change(DROP_ALL);
    repeat (8) @(posedge s_axil_aclk);

    // Reset values
    s_axil_aresetn = 1'b1;
    expect_register(ADDR_GAP_SQ, 32'h0, {what, ": GAP_SQ after s_axil_aresetn"});
    expect_register(ADDR_WIDTH_SQ, 32'h0, {what, ": WIDTH_SQ after s_axil_aresetn"});
    expect_register(ADDR_LABEL_START, 32'h0, {what, ": LABEL_START after s_axil_aresetn"});
    expect_register(ADDR_CTRL, 32'h0, {what, ": CTRL after s_axil_aresetn"});
    end_limit_change();
  endtask

  // Lines that the model flags as overflowed
  function automatic int model_overflow_lines();
    logic [63:0] line_record;
    int count;
    count = 0;
    for (int line = frame_first[0]; line < line_count; line++) begin
      line_record = expected_record(group_first[line] + group_size[line] - 1);
      count += int'(line_record[21]);
    end
    return count;
  endfunction

  // Case runs
  task automatic run_case();
    bit stalling;
    logic [31:0] data;
    start_block();
    clear_case_tallies();
    configure_from_case();
    expect_register(ADDR_STATUS, 32'h0, "STATUS before the first frame");
    stall_check = pitch >= 1150;
    stalling = test_name == "backpressure";
    latency_measured = !stalling;
    print_line_cycles = test_name == "peak" || test_name == "dense";

    if (stalling) begin
      fork
        random_stalls();
      join_none
    end
    stream_lines(0, line_count - 1);
    wait_drained(20000, "end of the case");
    stop_stalls = 1'b1;
    stall_check = 1'b0;
    dfx_tready = 1'b1;
    wait_cycles(64);
    check_counters("after the case");
    report_known_limits();

    // Whole lines, latency and overflow count
    if (latency_measured && case_latency_line >= 0) begin
      $display("case %s: latest record %0d cycles after the last beat of its line (case line %0d)", case_name,
               case_latency_worst, case_latency_line);
    end
    if (case_lines_cut > 0) begin
      error_summary($sformatf("case %s: expected every line of at most %0d runs whole, got lines cut by the walk: %0d",
                              case_name, MAX_RUNS, case_lines_cut));
    end
    if (case_late_lines > 0) begin
      error_summary($sformatf("case %s: expected every record within %0d cycles of its line's last beat, got later records: %0d on %0d lines, the latest %0d cycles after (case line %0d)",
                              case_name, REPORT_LATENCY_LIMIT, case_late_records, case_late_lines, case_latency_worst,
                              case_latency_line));
    end
    axil_read(ADDR_OVERFLOW_LINES, data);
    if (int'(data) != model_overflow_lines()) begin
      error_summary($sformatf("case %s: expected OVERFLOW_LINES %0d, the lines of more than %0d runs, got %0d",
                              case_name, model_overflow_lines(), MAX_RUNS, data));
    end

    // What the case must show
    if (test_name == "overflow" && seen_overflow == 0) begin
      error_note("no line overflowed");
    end
    if (test_name == "alias" && seen_alias == 0) begin
      error_note("no line carries the alias flag");
    end
    if (test_name == "backpressure" && stall_cycles == 0) begin
      error_note("dfx_tready was never held low");
    end
  endtask

  // Seeded output stalls
  bit stop_stalls = 1'b0;
  int stall_cycles = 0;

  task automatic random_stalls();
    int hold;
    int draw;
    void'($urandom(32'd20240611));
    clk_align();
    hold = 0;
    while (!stop_stalls) begin
      draw = int'($urandom % 1024);
      if (hold > 0) begin
        hold--;
        dfx_tready = 1'b0;
      end else if (draw < 3) begin
        hold = 40 + int'($urandom % 400);
        dfx_tready = 1'b0;
      end else begin
        dfx_tready = draw >= 256;
      end
      @(posedge clk);
      if (!dfx_tready) begin
        stall_cycles++;
      end
    end
    dfx_tready = 1'b1;
  endtask

  // Resets alone
  task automatic run_resets();
    int first;
    int second;
    int reset_line;

    if (frame_count < 2) begin
      error_note("the resets test needs a case with two frames");
      finish_run();
    end
    first = frame_first[0];
    second = frame_first[1];
    reset_line = first + 3;
    while (reset_line == error_line || reset_line + 1 == error_line || reset_line + 2 == error_line) begin
      reset_line++;
    end
    if (reset_line + 2 > frame_last[0]) begin
      error_note("the first frame of the case is too short for the resets test");
      finish_run();
    end
    start_block();
    configure_from_case();
    stall_check = 1'b1;

    // rst_n in mid-line
    fork
      stream_lines(first, reset_line + 2);
      begin
        wait_source(reset_line, 500);
        pulse_core_reset("rst_n in mid-line", 32'h0, 32'(case_label_start));
      end
    join
    if (seen_lines != 0) begin
      error_note("line records came after rst_n before a new frame");
    end
    wait_drained(3000, "after rst_n in mid-line");

    // s_axil_aresetn in mid-line
    fork
      stream_lines(second, frame_last[1]);
      begin
        wait_source(second + 4, 300);
        pulse_register_reset("s_axil_aresetn in mid-line");
      end
    join
    wait_drained(4000, "frame after s_axil_aresetn");
    check_counters("after the frame with s_axil_aresetn");

    // rst_n with records waiting at the output
    configure_from_case();
    fork
      stream_lines(first, reset_line + 2);
      begin
        wait_source(first + 2, 1);
        dfx_tready = 1'b0;
        latency_measured = 1'b0;
        wait_source(reset_line, 200);
        clk_align();
        while (!dfx_tvalid) begin
          @(posedge clk);
        end
        pulse_core_reset("rst_n with records waiting", 32'h0, 32'(case_label_start));
        dfx_tready = 1'b1;
      end
    join
    wait_drained(3000, "after rst_n with records waiting");

    // The next frame exactly
    stream_lines(second, frame_last[1]);
    wait_drained(4000, "frame after the resets");
    check_counters("after the resets");
  endtask

  // Register file
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    longint write_edge;
    longint read_edge;
    bit met;
    int limits [8] = '{0, 1, 341, 682, 960, 961, 962, 1023};
    logic [11:0] mapped [13] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_GAP_SQ, ADDR_WIDTH_SQ, ADDR_LABEL_START,
                                 ADDR_MBIST_FAIL, ADDR_LINES, ADDR_OVERFLOW_LINES, ADDR_OVERRUN_LINES,
                                 ADDR_ALIAS_OVERFLOW_LINES, ADDR_DISCARDED_RECORDS, ADDR_FRAME_ERRORS};
    logic [11:0] unmapped [7] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h800, 12'hFFC};
    int last_line;
    int limit_line;
    int error_lines_sent;

    start_block();

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    for (int i = 1; i < 13; i++) begin
      expect_register(mapped[i], 32'h0, "reset value");
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end

    // Limits, capped at 961
    foreach (limits[i]) begin
      axil_write(ADDR_GAP_SQ, 32'(limits[i]));
      axil_write(ADDR_WIDTH_SQ, 32'(1023 - limits[i]));
      expect_register(ADDR_GAP_SQ, 32'(limits[i] > 961 ? 961 : limits[i]), "GAP_SQ write");
      expect_register(ADDR_WIDTH_SQ, 32'(1023 - limits[i] > 961 ? 961 : 1023 - limits[i]), "WIDTH_SQ write");
    end
    foreach (limits[i]) begin
      axil_write(ADDR_LABEL_START, 32'(limits[i] * 64 + i));
      expect_register(ADDR_LABEL_START, 32'(limits[i] * 64 + i), "LABEL_START write");
    end
    axil_write(ADDR_LABEL_START, 32'h0000_FFFF);
    expect_register(ADDR_LABEL_START, 32'h0000_FFFF, "LABEL_START write");
    axil_write(ADDR_CTRL, CTRL_MBIST_INVERT);
    expect_register(ADDR_CTRL, CTRL_MBIST_INVERT, "CTRL.MBIST_INVERT set");
    axil_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL.MBIST_INVERT cleared");

    // Responses held by the master
    response_hold = 3;
    axil_write(ADDR_GAP_SQ, 32'h0000_0155);
    axil_write(ADDR_WIDTH_SQ, 32'h0000_02AA);
    expect_register(ADDR_GAP_SQ, 32'h0000_0155, "GAP_SQ with held responses");
    expect_register(ADDR_WIDTH_SQ, 32'h0000_02AA, "WIDTH_SQ with held responses");
    expect_register(ADDR_ID, ID_VALUE, "ID with held responses");
    response_hold = 0;

    // Byte strobes are ignored
    axil_write(ADDR_GAP_SQ, 32'h0000_0123, 4'b0000);
    expect_register(ADDR_GAP_SQ, 32'h0000_0123, "GAP_SQ written with no strobe");
    axil_write(ADDR_WIDTH_SQ, 32'h0000_0321, 4'b0001);
    expect_register(ADDR_WIDTH_SQ, 32'h0000_0321, "WIDTH_SQ written with one strobe");

    // Read-only and unmapped writes change nothing
    axil_write(ADDR_ID, 32'hFFFF_FFFF);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axil_write(ADDR_MBIST_FAIL, 32'hFFFF_FFFF);
    for (int i = 7; i < 13; i++) begin
      axil_write(mapped[i], 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hFFFF_FFF8);
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after writes");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after writes elsewhere");
    expect_register(ADDR_GAP_SQ, 32'h0000_0123, "GAP_SQ after writes elsewhere");
    expect_register(ADDR_WIDTH_SQ, 32'h0000_0321, "WIDTH_SQ after writes elsewhere");
    expect_register(ADDR_LABEL_START, 32'h0000_FFFF, "LABEL_START after writes elsewhere");
    for (int i = 2; i < 13; i++) begin
      if (i != 3 && i != 4 && i != 5) begin
        expect_register(mapped[i], 32'h0, "read-only register after a write");
      end
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address after a write");
    end

    // A write and a read of one register accepted in one cycle
    met = 1'b0;
    old_value = 32'h0000_0123;
    for (int skew = -1; skew <= 1; skew++) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        logic [31:0] new_value;
        new_value = 32'(100 + 200 * (skew + 1) + attempt);
        axil_write_and_read(ADDR_GAP_SQ, new_value, skew, data, write_edge, read_edge);
        if (write_edge == read_edge) begin
          met = 1'b1;
          if (data != old_value) begin
            error_note($sformatf("write and read of GAP_SQ in one cycle: read 0x%08h, expected the old 0x%08h", data,
                                 old_value));
          end
        end else if (read_edge < write_edge && data != old_value) begin
          error_note($sformatf("read of GAP_SQ before its write returned 0x%08h, expected 0x%08h", data, old_value));
        end else if (read_edge > write_edge && data != new_value) begin
          error_note($sformatf("read of GAP_SQ after its write returned 0x%08h, expected 0x%08h", data, new_value));
        end
        old_value = new_value;
      end
    end
    if (!met) begin
      error_note("a write and a read of one register were never accepted in one cycle");
    end
    expect_register(ADDR_GAP_SQ, old_value, "GAP_SQ after the write and read");

    // Length errors and a limit change
    // The case's line ends early. The next line carries a late tuser, and the one after it a late tlast, so both make
    // the records of the case with the error flag set.
    if (error_line < 0) begin
      error_note("the traffic case has no line with a length error");
      finish_run();
    end
    configure_from_case();
    stall_check = 1'b1;
    latency_measured = 1'b0;
    for (int f = 0; f < frame_count; f++) begin
      if (error_line >= frame_first[f] && error_line <= frame_last[f]) begin
        last_line = error_line + 3 > frame_last[f] ? frame_last[f] : error_line + 3;
        late_tuser_line = error_line + 2;
        late_tlast_line = error_line + 3;
        error_lines_sent = 1 + int'(late_tuser_line <= last_line) + int'(late_tlast_line <= last_line);
        limit_line = error_line - 3 > frame_first[f] ? error_line - 3 : frame_first[f];
        fork
          stream_lines(frame_first[f], last_line);
          begin
            wait_source(limit_line, 700);
            begin_limit_change(DROP_GAP);
            axil_write(ADDR_GAP_SQ, 32'h0);
            wait_cycles(4);
            end_limit_change();
          end
        join
      end
    end
    wait_drained(4000, "traffic with length errors");
    late_tuser_line = -1;
    late_tlast_line = -1;
    stall_check = 1'b0;
    check_counters("after the length errors");
    if (seen_errors != error_lines_sent) begin
      error_note($sformatf("%0d line records carry the error flag, expected %0d", seen_errors, error_lines_sent));
    end
    expect_register(ADDR_STATUS, 32'h8, "STATUS.frame_active in a frame");

    // CTRL.CLEAR
    axil_write(ADDR_CTRL, CTRL_CLEAR);
    clear_mirrors();
    expect_register(ADDR_CTRL, 32'h0, "CTRL after CLEAR");
    check_counters("after CTRL.CLEAR");
    expect_register(ADDR_WIDTH_SQ, 32'(case_width_sq), "WIDTH_SQ after CTRL.CLEAR");
    expect_register(ADDR_ID, ID_VALUE, "ID at the end");

    // Counters past 16,383
    // Both limits are 0, so the lines make no defect records and only their line records leave.
    axil_write(ADDR_GAP_SQ, 32'h0);
    axil_write(ADDR_WIDTH_SQ, 32'h0);
    send_short_lines(ONE_BEAT_LINES, 1);
    check_counters("after the one-beat lines");
    if (seen_lines != ONE_BEAT_LINES || seen_errors != ONE_BEAT_LINES) begin
      error_note($sformatf("%0d line records with %0d error flags for %0d one-beat lines", seen_lines, seen_errors,
                           ONE_BEAT_LINES));
    end

    // OVERRUN_LINES past 1,023
    send_short_lines(SHORT_LINES, OVERRUN_BEATS);
    check_counters("after the six-beat lines");
    if (seen_overrun < 1024) begin
      error_note($sformatf("only %0d lines overran, so OVERRUN_LINES never passed 1,023", seen_overrun));
    end
  endtask

  // A line that ends at its first beat is completed with background, so a burst of them takes LINES and
  // FRAME_ERRORS past bit 14 in about 740,000 cycles, where a count's first 8-bit block above its low block carries
  // into its top bit (bw_counter). The lines come back to back, and the input stage may hold pix_tready low between
  // them.
  localparam int ONE_BEAT_LINES = 16500;

  // Lines in the burst of six-beat lines
  localparam int SHORT_LINES = 1100;

  // Six-beat lines back to back overwrite nearly every line two lines later, before the extractor has delivered its
  // first run, so a burst of them takes OVERRUN_LINES past bit 10 in about 8,000 cycles. Lines of four beats or
  // fewer did not overrun in this burst.
  localparam int OVERRUN_BEATS = 6;

  task automatic send_short_lines(int count, int beats);
    int sent;
    int beat;
    int waited;
    int overrun_before;
    short_burst = 1'b1;
    short_runs = 8 * beats;
    short_taken = 0;
    overrun_before = seen_overrun;
    clk_align();
    sent = 0;
    beat = 0;
    while (sent < count) begin
      pix_tvalid = 1'b1;
      pix_tdata = SHORT_BEAT;
      pix_tlast = beat == beats - 1;
      pix_tuser = sent == 0 && beat == 0;
      @(posedge clk);
      if (pix_tready && beat == beats - 1) begin
        sent++;
        beat = 0;
      end else if (pix_tready) begin
        beat++;
      end
    end
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    waited = 0;
    while (short_taken < count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (short_taken != count) begin
      error_note($sformatf("%0d line records came for %0d lines of %0d pixels", short_taken, count, 16 * beats));
    end
    wait_cycles(64);
    short_burst = 1'b0;
    $display("cycle %0d: burst of %0d lines of %0d pixels, %0d of them overrun", cycle, short_taken, 16 * beats,
             seen_overrun - overrun_before);
  endtask

  // Memory BIST
  longint bist_request_cycle = 0;

  // BIST completion
  task automatic wait_bist_done(string what, int quiet_from);
    int waited;
    bit reported;
    clk_align();
    waited = 0;
    reported = 1'b0;
    while (!mbist_done && waited < 60000) begin
      @(posedge clk);
      waited++;
      if (waited >= quiet_from && (pix_tready || dfx_tvalid) && !reported) begin
        error_note($sformatf("%s: pix_tready %0d and dfx_tvalid %0d while BIST runs", what, pix_tready, dfx_tvalid));
        reported = 1'b1;
      end
    end
    if (!mbist_done) begin
      error_note($sformatf("%s: mbist_done did not rise", what));
    end else begin
      $display("cycle %0d: %s ends %0d cycles after its request", cycle, what, cycle - bist_request_cycle);
    end
  endtask

  // One access per cycle, March C- of ten operations a word over 512 words and two backgrounds
  localparam int BIST_ACCESSES = 10 * 512 * 2;
  localparam int BIST_OVERHEAD = 256;

  task automatic expect_bist_length(string what);
    if (cycle - bist_request_cycle < BIST_ACCESSES || cycle - bist_request_cycle > BIST_ACCESSES + BIST_OVERHEAD) begin
      error_note($sformatf("%s took %0d cycles, outside %0d to %0d", what, cycle - bist_request_cycle, BIST_ACCESSES,
                           BIST_ACCESSES + BIST_OVERHEAD));
    end
  endtask

  task automatic expect_bist_result(string what, logic [12:0] fail_bits);
    if (mbist_fail != (fail_bits != '0)) begin
      error_note($sformatf("%s: mbist_fail is %0d", what, mbist_fail));
    end
    expect_register(ADDR_STATUS, {29'h0, fail_bits != '0, 1'b1, 1'b0}, {what, ": STATUS after BIST"}, 32'h7);
    expect_register(ADDR_MBIST_FAIL, {19'h0, fail_bits}, {what, ": MBIST_FAIL"});
  endtask

  task automatic run_bist();
    longint first_run;
    int first;
    int second;

    if (frame_count < 2 || frame_last[0] - frame_first[0] < 5) begin
      error_note("the BIST test needs a case with two frames of six lines or more");
      finish_run();
    end
    first = frame_first[0];
    second = frame_first[1];
    start_block();
    configure_from_case();
    if (mbist_done || mbist_fail) begin
      error_note("mbist_done or mbist_fail high before any BIST run");
    end

    // By register on an idle block
    bist_request_cycle = cycle;
    axil_write(ADDR_CTRL, CTRL_MBIST_START);
    expect_register(ADDR_CTRL, 32'h0, "CTRL.MBIST_START reads 0");
    expect_register(ADDR_STATUS, 32'h1, "STATUS while BIST runs", 32'h7);
    wait_cycles(2000);
    mbist_start = 1'b1;
    wait_cycles(4);
    mbist_start = 1'b0;
    wait_cycles(1000);
    axil_align();
    s_axil_aresetn = 1'b0;
    repeat (8) @(posedge s_axil_aclk);
    s_axil_aresetn = 1'b1;
    wait_bist_done("BIST by register", 16);
    expect_bist_length("BIST by register");
    first_run = cycle - bist_request_cycle;
    expect_bist_result("BIST by register", '0);
    wait_cycles(300);
    if (!mbist_done) begin
      error_note("mbist_done fell after a run with a merged request");
    end
    expect_register(ADDR_STATUS, 32'h2, "STATUS after the merged run", 32'h7);
    configure_from_case();

    // By pin in mid-traffic
    stall_check = 1'b1;
    fork
      stream_lines(first, first + 3);
      begin
        wait_source(first + 2, 1);
        dfx_tready = 1'b0;
        wait_source(first + 3, 400);
        clk_align();
        while (!dfx_tvalid) begin
          @(posedge clk);
        end
        bist_request_cycle = cycle;
        mbist_start = 1'b1;
        wait_cycles(3);
        mbist_start = 1'b0;
        axil_write(ADDR_CTRL, CTRL_MBIST_START);
      end
    join
    stall_check = 1'b0;

    // Held record at the line end
    wait_cycles(4);
    frame_open = 1'b0;
    repeat (3000) begin
      @(posedge clk);
      if (pix_tready) begin
        error_note("pix_tready high after the line end with BIST pending");
        break;
      end
    end
    if (!dfx_tvalid) begin
      error_note("dfx_tvalid fell while dfx_tready held the record");
    end
    dfx_tready = 1'b1;
    do begin
      @(posedge clk);
    end while (!(dfx_tvalid && dfx_tready));
    idle_after = cycle;
    idle_reported = 1'b0;
    wait_bist_done("BIST by pin in mid-traffic", 1);
    discarded_expected += flush_records("BIST by pin");
    idle_after = -1;
    expect_bist_result("BIST by pin in mid-traffic", '0);
    expect_register(ADDR_DISCARDED_RECORDS, 32'(discarded_expected), "DISCARDED_RECORDS after BIST in mid-traffic");
    wait_cycles(300);
    if (!mbist_done) begin
      error_note("a register request while the pin request was pending started a second run");
    end

    // Ignored line, then a frame
    wait_pixel_ready(64);
    stall_check = 1'b1;
    stream_lines(first + 4, first + 4);
    wait_cycles(2000);
    if (group_records.size() != 0 || expected_lines.size() != 0) begin
      error_note("records came for a line sent before tuser after BIST");
    end
    stream_lines(second, second + 5 > frame_last[1] ? frame_last[1] : second + 5);
    wait_drained(4000, "frame after BIST");
    stall_check = 1'b0;
    check_counters("after BIST in mid-traffic");

    // Pin and register together
    axil_align();
    bist_request_cycle = cycle;
    mbist_start = 1'b1;
    axil_write(ADDR_CTRL, CTRL_MBIST_START);
    mbist_start = 1'b0;
    if (mbist_done) begin
      error_note("mbist_done still high after a new request");
    end
    wait_bist_done("BIST by pin and register together", 16);
    expect_bist_length("BIST by pin and register together");
    if (cycle - bist_request_cycle > first_run + first_run / 4) begin
      error_note($sformatf("pin and register together took %0d cycles against %0d for one run",
                           cycle - bist_request_cycle, first_run));
    end
    wait_cycles(300);
    if (!mbist_done) begin
      error_note("a second BIST run followed the pin and register request");
    end
    expect_bist_result("BIST by pin and register together", '0);

    // Inverted compares
    axil_write(ADDR_CTRL, CTRL_MBIST_INVERT);
    bist_request_cycle = cycle;
    axil_write(ADDR_CTRL, CTRL_MBIST_INVERT | CTRL_MBIST_START);
    expect_register(ADDR_CTRL, CTRL_MBIST_INVERT, "CTRL with MBIST_INVERT");
    wait_bist_done("BIST with MBIST_INVERT", 16);
    expect_bist_length("BIST with MBIST_INVERT");
    expect_bist_result("BIST with MBIST_INVERT", ALL_MEMORIES);

    // rst_n after BIST
    pulse_core_reset("rst_n after BIST", CTRL_MBIST_INVERT, 32'(case_label_start));
    wait_cycles(4);
    if (mbist_done || mbist_fail) begin
      error_note("mbist_done or mbist_fail still high after rst_n");
    end
    expect_register(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after rst_n");
    axil_write(ADDR_CTRL, 32'h0);

    // A new frame
    wait_pixel_ready(64);
    stall_check = 1'b1;
    stream_lines(first, first + 5);
    wait_drained(4000, "frame after rst_n");
    stall_check = 1'b0;
    check_counters("after the frame");

    // Requests around the end of rst_n
    for (int offer = -3; offer <= 1; offer++) begin
      bist_write_around_reset(offer);
    end
    bist_pin_after_reset(1);
    bist_pin_after_reset(2);
    check_counters("at the end");
  endtask

  // Reset edges and register handshakes at the pins, in clk cycles
  logic rst_n_sampled = 1'b0;
  logic mbist_start_sampled = 1'b0;
  longint core_release_cycle = -1;
  longint pin_rise_cycle = -1;
  longint address_taken_cycle = -1;
  longint data_taken_cycle = -1;

  always @(posedge clk) begin
    rst_n_sampled <= pin_rst_n;
    mbist_start_sampled <= pin_mbist_start;
    if (pin_rst_n && !rst_n_sampled) begin
      core_release_cycle <= cycle;
    end
    if (pin_mbist_start && !mbist_start_sampled) begin
      pin_rise_cycle <= cycle;
    end
  end

  always @(posedge s_axil_aclk) begin
    if (pin_s_axil_awvalid && s_axil_awready) begin
      address_taken_cycle <= cycle;
    end
    if (pin_s_axil_wvalid && s_axil_wready) begin
      data_taken_cycle <= cycle;
    end
  end

  // Edges are named from h, the clk edge that first samples rst_n high
  function automatic string edge_name(longint at);
    if (at < 0) begin
      return "never";
    end
    if (at == core_release_cycle) begin
      return "h";
    end
    if (at > core_release_cycle) begin
      return $sformatf("h+%0d", at - core_release_cycle);
    end
    return $sformatf("h-%0d", core_release_cycle - at);
  endfunction

  // A run must follow a request that the block took
  task automatic expect_bist_run(string what);
    logic [31:0] data;
    int waited;
    axil_read(ADDR_STATUS, data);
    if (data[1:0] == 2'b00) begin
      error_note($sformatf("%s: STATUS reads 0x%08h, expected mbist_busy or mbist_done set", what, data));
    end
    clk_align();
    waited = 0;
    while (!mbist_done && waited < BIST_ACCESSES + 2 * BIST_OVERHEAD) begin
      @(posedge clk);
      waited++;
    end
    if (!mbist_done) begin
      error_note($sformatf("%s: expected a BIST run, got none (mbist_done low %0d cycles after the request)", what,
                           waited));
      return;
    end
    $display("cycle %0d: %s ends %0d cycles after its request", cycle, what, waited);
    expect_bist_result(what, '0);
  endtask

  // rst_n low with no traffic, left at an s_axil_aclk edge
  task automatic hold_core_reset();
    clk_align();
    rst_n = 1'b0;
    frame_open = 1'b0;
    repeat (10) @(posedge clk);
    if (mbist_done) begin
      error_note("mbist_done high in rst_n");
    end
    clear_mirrors();
    axil_align();
  endtask

  // BIST by register around the end of rst_n
  // The block first sees the write offer edges of s_axil_aclk from the edge that first samples rst_n high. It may take
  // the write in reset or hold it off until the clk domain is out of reset, and either way a run must follow.
  task automatic bist_write_around_reset(int offer);
    longint taken;
    string what;
    hold_core_reset();
    address_taken_cycle = -1;
    data_taken_cycle = -1;
    fork
      begin
        repeat (4) @(posedge s_axil_aclk);
        @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4 + offer) @(posedge s_axil_aclk);
        axil_write(ADDR_CTRL, CTRL_MBIST_START);
      end
    join
    repeat (2) @(posedge clk);
    taken = address_taken_cycle > data_taken_cycle ? address_taken_cycle : data_taken_cycle;
    what = $sformatf("BIST write to CTRL first seen at edge %s and taken at edge %s", edge_name(core_release_cycle
                     + 2 * offer), edge_name(taken));
    $display("cycle %0d: %s, where h first samples rst_n high", cycle, what);
    if (taken >= 0) begin
      expect_bist_run(what);
    end
  endtask

  // BIST by pin after rst_n
  // The pin is first sampled high delay edges after the edge that first samples rst_n high, and held three cycles.
  task automatic bist_pin_after_reset(int delay);
    string what;
    hold_core_reset();
    @(posedge clk);
    rst_n = 1'b1;
    repeat (delay) @(posedge clk);
    mbist_start = 1'b1;
    repeat (3) @(posedge clk);
    mbist_start = 1'b0;
    @(posedge clk);
    what = $sformatf("BIST by mbist_start first sampled high at edge %s and held three cycles",
                     edge_name(pin_rise_cycle));
    $display("cycle %0d: %s, where h first samples rst_n high", cycle, what);
    if (pin_rise_cycle - core_release_cycle != delay) begin
      error_note($sformatf("%s, not at h+%0d as the bench intended", what, delay));
    end
    expect_bist_run(what);
  endtask

  // Test selection
  string shape_cases [2] = '{"window", "limits"};
  string walk_cases [4] = '{"walk_capped", "walk_zero", "walk_overflow", "walk_latency"};

  function automatic longint case_cycles();
    return longint'(line_count) * (pitch > 1150 ? pitch : 1150) * 3 / 2 + 40000;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "peak";
    end
    for (int line = 0; line < MAX_LINES; line++) begin
      first_beat_cycle[line] = -1;
      last_beat_cycle[line] = -1;
      header_at[line] = 0;
      group_first[line] = -1;
      group_size[line] = 0;
      frame_first[line] = 0;
      frame_last[line] = 0;
    end
    case (test_name)
      "resets", "registers", "bist": case_name = "traffic";
      default: case_name = test_name;
    endcase
    overrun_run = test_name == "overrun_r8";
    load_case();

    case (test_name)
      "peak", "random", "dense", "overflow", "alias", "backpressure": begin
        watchdog_cycles = case_cycles();
        run_case();
      end
      "overrun_r8": begin
        watchdog_cycles = case_cycles();
        run_case();
        foreach (walk_cases[i]) begin
          case_name = walk_cases[i];
          load_case();
          watchdog_cycles = cycle + case_cycles();
          run_case();
        end
      end
      "labels": begin
        watchdog_cycles = case_cycles();
        run_case();
        case_name = "renewals";
        load_case();
        watchdog_cycles = cycle + case_cycles();
        run_case();
      end
      "shapes": begin
        watchdog_cycles = case_cycles();
        run_case();
        foreach (shape_cases[i]) begin
          case_name = shape_cases[i];
          load_case();
          watchdog_cycles = cycle + case_cycles();
          run_case();
        end
      end
      "resets": begin
        watchdog_cycles = 150000;
        run_resets();
      end
      "registers": begin
        watchdog_cycles = 900000;
        run_registers();
      end
      "bist": begin
        watchdog_cycles = 250000;
        run_bist();
      end
      default: begin
        error_note($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
