// The lane array holds one lane per window line, the run buffer requests and the crossbar that brings buffer
// (y-k) mod (DEPTH + 1) to lane k, and the record stage. Each step from the linker travels down a fixed pipeline: the lanes
// compare a checked run with their candidates, the smallest gap and width over the lanes and the checked line's own
// neighbours are found with ties to the smaller k, and the records are formatted into a small queue. Every step is
// admitted only while the queue has room for all the records that the steps in flight can still make.
module bw_lanes
  import bw_pkg::*;
(
  input  logic                     clk,
  input  logic                     resetn,
  input  logic                     test_enable,

  // run buffers rb0 to rb8
  output logic [BUFFERS-1:0]       buffer_enable,
  output logic [BUFFERS-1:0]       buffer_write,
  output logic [BUFFERS-1:0][8:0]  buffer_address,
  output logic [63:0]              buffer_write_data,
  input  logic [BUFFERS-1:0][63:0] buffer_read_data,

  // line control
  input  logic                     line_open,
  input  logic                     line_frame,
  input  logic                     line_close,
  input  logic [9:0]               line_runs,
  input  logic [14:0]              line_cut,
  output logic                     lanes_idle,

  // target run
  input  logic                     target_run,
  input  logic                     target_final,
  input  logic [13:0]              target_reach_start,
  input  logic [13:0]              target_reach_end,
  input  logic                     next_run,
  input  logic [13:0]              next_reach_start,
  input  logic [13:0]              next_reach_end,
  output logic                     lanes_ready,

  // runs of the line above toward the linker
  output logic                     above_valid,
  input  logic                     above_ready,
  output logic [13:0]              above_start,
  output logic [13:0]              above_end,
  output logic [3:0]               above_height,
  output logic                     above_clear,
  output logic                     above_done,

  // run records of the checked line
  input  logic                     run_write_valid,
  input  logic [8:0]               run_write_index,
  input  logic [63:0]              run_write_data,

  // alias table
  input  logic [ALIASES-1:0]       alias_live,
  input  logic [ALIASES-1:0][15:0] alias_from,
  input  logic                     alias_allocated,
  input  logic [ALIAS_BITS-1:0]     alias_allocated_index,
  input  logic [15:0]              alias_allocated_from,

  // steps from the linker
  input  logic [2:0]               step_kind,
  input  logic [13:0]              step_start,
  input  logic [13:0]              step_end,
  input  logic [15:0]              step_label,
  input  logic [ALIASES-1:0]       step_to_equals,
  input  logic                     step_suppress,
  input  logic [4:0]               step_length,
  input  logic                     step_previous_valid,
  input  logic [13:0]              step_previous_end,
  input  logic                     step_next_valid,
  input  logic [13:0]              step_next_start,
  input  logic [3:0]               step_height,
  output logic                     result_room,

  // records toward the reporter
  output logic                     record_valid,
  input  logic                     record_ready,
  output logic [63:0]              record_data,
  output logic                     record_last
);

  localparam int RESULTS = 16;
  localparam int SOURCES = 16;

  typedef struct packed {
    logic [2:0]  kind;
    logic [13:0] run_start;
    logic [13:0] run_end;
    logic [15:0] tag;
  } slot_t;

  // Window lines, with the smallest cut over lines y-1 to y-k for lane k

  logic [DEPTH:1]       window_valid;
  logic [DEPTH:1][9:0]  window_runs;
  logic [DEPTH:1][14:0] window_cut;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      window_valid <= '0;
    end else if (line_open && line_frame) begin
      window_valid <= '0;
    end else if (line_close) begin
      window_valid <= {window_valid[DEPTH-1:1], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (line_close) begin
      window_runs[1] <= line_runs;
      window_cut[1] <= line_cut;
      for (int k = 2; k <= DEPTH; k++) begin
        window_runs[k] <= window_runs[k - 1];
        window_cut[k] <= (window_cut[k - 1] < line_cut) ? window_cut[k - 1] : line_cut;
      end
    end
  end

  // Buffer rotation

  logic [BUFFERS-1:0]            written;
  logic [DEPTH:1][BUFFERS-1:0]   source;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      written <= BUFFERS'(1);
    end else if (line_close) begin
      written <= {written[BUFFERS-2:0], written[BUFFERS-1]};
    end
  end

  for (genvar k = 1; k <= DEPTH; k++) begin : g_source
    for (genvar j = 0; j < BUFFERS; j++) begin : g_buffer
      assign source[k][j] = written[(j + k) % BUFFERS];
    end
  end

  // Buffer requests

  logic [DEPTH:1]      fetch;
  logic [DEPTH:1]      read_due;
  logic [DEPTH:1]      busy;
  logic [BUFFERS-1:0]  read_request;
  logic [BUFFERS-1:0]  write_request;

  for (genvar j = 0; j < BUFFERS; j++) begin : g_request
    logic [DEPTH:1] reading;

    for (genvar k = 1; k <= DEPTH; k++) begin : g_lane
      assign reading[k] = fetch[k] & source[k][j];
    end

    assign read_request[j] = |reading;
    assign write_request[j] = run_write_valid & written[j];
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      buffer_enable <= '0;
      buffer_write <= '0;
    end else begin
      buffer_enable <= read_request | write_request;
      buffer_write <= write_request;
    end
  end

  // Read addresses count up from 0 on each line, so they start one below it.
  always_ff @(posedge clk) begin
    for (int j = 0; j < BUFFERS; j++) begin
      if (line_open) begin
        buffer_address[j] <= '1;
      end else if (write_request[j]) begin
        buffer_address[j] <= run_write_index;
      end else if (read_request[j]) begin
        buffer_address[j] <= buffer_address[j] + 9'd1;
      end
    end
    if (run_write_valid) begin
      buffer_write_data <= run_write_data;
    end
  end

  // Crossbar register in front of each lane

  logic [DEPTH:1]             crossed_valid;
  run_word_t [DEPTH:1]        crossed;
  logic [DEPTH:1][63:0]       selected;
  logic [DEPTH:1]             crossed_clock;

  for (genvar k = 1; k <= DEPTH; k++) begin : g_select
    logic [BUFFERS-1:0][63:0] masked;
    logic [63:0]              merged;

    for (genvar j = 0; j < BUFFERS; j++) begin : g_buffer
      assign masked[j] = buffer_read_data[j] & {64{source[k][j]}};
    end

    always_comb begin
      merged = '0;
      for (int j = 0; j < BUFFERS; j++) begin
        merged = merged | masked[j];
      end
    end

    assign selected[k] = merged;
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      crossed_valid <= '0;
    end else begin
      crossed_valid <= read_due;
    end
  end

  for (genvar k = 1; k <= DEPTH; k++) begin : g_crossbar
    bw_clock_gate u_gate (
      .clk(clk),
      .enable(read_due[k]),
      .test_enable(test_enable),
      .gated_clk(crossed_clock[k])
    );

    run_word_t entry;

    always_ff @(posedge crossed_clock[k]) begin
      entry <= selected[k];
    end

    assign crossed[k] = entry;
  end

  // Lanes

  logic [DEPTH:1]         lane_valid;
  logic                   step_run;
  logic [DEPTH:1]         ready;
  logic [DEPTH:1]         pass_valid;
  logic [DEPTH:1]         done;
  run_word_t [DEPTH:1]    pass_data;
  logic [DEPTH:1][9:0]    lane_gap;
  logic [DEPTH:1][9:0]    lane_width;

  assign lane_valid = window_valid & ~{DEPTH{line_frame}};
  assign step_run = step_kind == STEP_RUN;

  for (genvar k = 1; k <= DEPTH; k++) begin : g_lane
    bw_lane #(
      .DISTANCE(k)
    ) u_lane (
      .clk(clk),
      .resetn(resetn),
      .test_enable(test_enable),
      .open(line_open),
      .close(line_close),
      .window_valid(lane_valid[k]),
      .window_runs(window_runs[k]),
      .window_cut(window_cut[k]),
      .fetch(fetch[k]),
      .read_due(read_due[k]),
      .fetched_valid(crossed_valid[k]),
      .fetched(crossed[k]),
      .busy(busy[k]),
      .target_run(target_run),
      .target_final(target_final),
      .target_reach_start(target_reach_start),
      .target_reach_end(target_reach_end),
      .next_run(next_run),
      .next_reach_start(next_reach_start),
      .next_reach_end(next_reach_end),
      .ready(ready[k]),
      .alias_live(alias_live),
      .alias_from(alias_from),
      .alias_allocated(alias_allocated),
      .alias_allocated_index(alias_allocated_index),
      .alias_allocated_from(alias_allocated_from),
      .pass_valid(pass_valid[k]),
      .pass_ready(above_ready),
      .pass_data(pass_data[k]),
      .done(done[k]),
      .step_run(step_run),
      .step_start(step_start),
      .step_end(step_end),
      .step_label(step_label),
      .step_to_equals(step_to_equals),
      .step_suppress(step_suppress),
      .step_length(step_length),
      .gap_d2(lane_gap[k]),
      .width_d2(lane_width[k])
    );
  end

  assign lanes_ready = &ready;
  assign lanes_idle = ~|busy;
  assign above_valid = pass_valid[1];
  assign above_start = pass_data[1].run_start;
  assign above_end = pass_data[1].run_end;
  assign above_height = pass_data[1].height;
  assign above_clear = pass_data[1].clear;
  assign above_done = done[1];

  // Step pipeline and the checked line's own gap and width (k = 0)

  slot_t       slot_1;
  slot_t       slot_2;
  slot_t       slot_3;
  slot_t       slot_4;
  slot_t       slot_5;
  logic [14:0] previous_gap;
  logic [14:0] next_gap;
  logic [4:0]  previous_length;
  logic [4:0]  next_length;
  logic        own_gap_found;
  logic [4:0]  own_gap_length;
  logic [4:0]  own_width_length;
  logic [9:0]  own_gap_d2;
  logic [9:0]  own_width_d2;
  logic [9:0]  own_gap_d2_held;
  logic [9:0]  own_width_d2_held;

  assign slot_1.kind = step_kind;
  assign slot_1.run_start = step_start;
  assign slot_1.run_end = step_end;
  assign slot_1.tag = (step_kind == STEP_VERTICAL) ? {12'd0, step_height} : step_label;

  // gaps to the neighbours
  assign previous_gap = {1'b0, step_start} - {1'b0, step_previous_end} - 15'd1;
  assign next_gap = {1'b0, step_next_start} - {1'b0, step_end} - 15'd1;
  assign previous_length = (previous_gap > 15'd31) ? 5'd31 : previous_gap[4:0];
  assign next_length = (next_gap > 15'd31) ? 5'd31 : next_gap[4:0];

  always_ff @(posedge clk) begin
    if (!resetn) begin
      slot_2.kind <= STEP_NONE;
      slot_3.kind <= STEP_NONE;
      slot_4.kind <= STEP_NONE;
      slot_5.kind <= STEP_NONE;
    end else begin
      slot_2.kind <= slot_1.kind;
      slot_3.kind <= slot_2.kind;
      slot_4.kind <= slot_3.kind;
      slot_5.kind <= slot_4.kind;
    end
  end

  always_ff @(posedge clk) begin
    slot_2.run_start <= slot_1.run_start;
    slot_2.run_end <= slot_1.run_end;
    slot_2.tag <= slot_1.tag;
    slot_3.run_start <= slot_2.run_start;
    slot_3.run_end <= slot_2.run_end;
    slot_3.tag <= slot_2.tag;
    slot_4.run_start <= slot_3.run_start;
    slot_4.run_end <= slot_3.run_end;
    slot_4.tag <= slot_3.tag;
    slot_5.run_start <= slot_4.run_start;
    slot_5.run_end <= slot_4.run_end;
    slot_5.tag <= slot_4.tag;
  end

  always_ff @(posedge clk) begin
    own_gap_found <= step_previous_valid | step_next_valid;
    if (step_previous_valid && (!step_next_valid || previous_length <= next_length)) begin
      own_gap_length <= previous_length;
    end else begin
      own_gap_length <= next_length;
    end
    own_width_length <= step_length;
  end

  always_ff @(posedge clk) begin
    if (!own_gap_found || own_gap_length == 5'd31) begin
      own_gap_d2 <= FAR;
    end else begin
      own_gap_d2 <= {5'd0, own_gap_length} * {5'd0, own_gap_length};
    end
    if (own_width_length == 5'd31) begin
      own_width_d2 <= FAR;
    end else begin
      own_width_d2 <= {5'd0, own_width_length} * {5'd0, own_width_length};
    end
    own_gap_d2_held <= own_gap_d2;
    own_width_d2_held <= own_width_d2;
  end

  // Smallest over k in two stages. Sources are in order of k and a later one wins only when strictly smaller.

  logic [SOURCES-1:0][9:0] gap_source;
  logic [SOURCES-1:0][9:0] width_source;
  logic [3:0][9:0]         gap_group;
  logic [3:0][3:0]         gap_group_k;
  logic [3:0][9:0]         width_group;
  logic [3:0][3:0]         width_group_k;
  logic [3:0][9:0]         gap_group_held;
  logic [3:0][3:0]         gap_group_k_held;
  logic [3:0][9:0]         width_group_held;
  logic [3:0][3:0]         width_group_k_held;
  logic [9:0]              gap_best;
  logic [3:0]              gap_best_k;
  logic [9:0]              width_best;
  logic [3:0]              width_best_k;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      gap_source[s] = FAR;
      width_source[s] = FAR;
    end
    gap_source[0] = own_gap_d2_held;
    width_source[0] = own_width_d2_held;
    for (int k = 1; k <= DEPTH; k++) begin
      gap_source[k] = lane_gap[k];
      width_source[k] = lane_width[k];
    end
  end

  function automatic logic [13:0] least_of_four(input logic [3:0][9:0] value, input logic [3:0][3:0] index);
    logic [9:0] low_value;
    logic [3:0] low_index;
    logic [9:0] high_value;
    logic [3:0] high_index;
    low_value = (value[1] < value[0]) ? value[1] : value[0];
    low_index = (value[1] < value[0]) ? index[1] : index[0];
    high_value = (value[3] < value[2]) ? value[3] : value[2];
    high_index = (value[3] < value[2]) ? index[3] : index[2];
    return (high_value < low_value) ? {high_index, high_value} : {low_index, low_value};
  endfunction

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0][9:0] gap_four;
      logic [3:0][9:0] width_four;
      logic [3:0][3:0] index_four;
      for (int s = 0; s < 4; s++) begin
        gap_four[s] = gap_source[4 * g + s];
        width_four[s] = width_source[4 * g + s];
        index_four[s] = 4'(4 * g + s);
      end
      {gap_group_k[g], gap_group[g]} = least_of_four(gap_four, index_four);
      {width_group_k[g], width_group[g]} = least_of_four(width_four, index_four);
    end
  end

  always_ff @(posedge clk) begin
    gap_group_held <= gap_group;
    gap_group_k_held <= gap_group_k;
    width_group_held <= width_group;
    width_group_k_held <= width_group_k;
  end

  assign {gap_best_k, gap_best} = least_of_four(gap_group_held, gap_group_k_held);
  assign {width_best_k, width_best} = least_of_four(width_group_held, width_group_k_held);

  // Records

  logic [15:0] line;
  logic [9:0]  gap_limit;
  logic [9:0]  width_limit;
  logic [10:0] defects;
  logic        gap_below;
  logic        width_below;
  logic        gap_record;
  logic        width_record;
  logic [63:0] first_record;
  logic [63:0] second_record;
  logic        first_valid;
  logic        second_valid;
  logic [15:0] line_above;
  logic [3:0]  height;
  logic [9:0]  height_d2;

  // The smallest value is below a limit when any group's is, so the limits are compared beside the last selection.
  always_comb begin
    gap_below = 1'b0;
    width_below = 1'b0;
    for (int g = 0; g < 4; g++) begin
      gap_below = gap_below | (gap_group_held[g] < gap_limit);
      width_below = width_below | (width_group_held[g] < width_limit);
    end
  end

  assign gap_record = (slot_5.kind == STEP_RUN) & gap_below;
  assign width_record = (slot_5.kind == STEP_RUN) & width_below;
  assign line_above = line - 16'd1;
  assign height = slot_5.tag[3:0];
  assign height_d2 = {6'd0, height} * {6'd0, height};

  always_comb begin
    first_valid = 1'b0;
    second_valid = 1'b0;
    first_record = {KIND_GAP, line, slot_5.run_start, slot_5.run_end, gap_best_k, 4'd0, gap_best};
    second_record = {KIND_WIDTH, line, slot_5.run_start, slot_5.run_end, width_best_k, 4'd0, width_best};
    case (slot_5.kind)
      STEP_RUN: begin
        first_valid = gap_record | width_record;
        second_valid = gap_record & width_record;
        if (!gap_record) begin
          first_record = second_record;
        end
      end
      STEP_VERTICAL: begin
        first_valid = 1'b1;
        first_record = {KIND_VERTICAL, line_above, slot_5.run_start, slot_5.run_end, height, 4'd0, height_d2};
      end
      STEP_CLOSE: begin
        first_valid = 1'b1;
        first_record = {KIND_LINE, slot_5.tag, slot_5.run_start, slot_5.run_end, 7'd0, defects};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (slot_5.kind == STEP_OPEN) begin
      line <= slot_5.tag;
      gap_limit <= slot_5.run_start[9:0];
      width_limit <= slot_5.run_end[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn || slot_5.kind == STEP_CLOSE) begin
      defects <= '0;
    end else begin
      defects <= defects + 11'(first_valid) + 11'(second_valid);
    end
  end

  // Record queue

  logic [RESULTS-1:0][63:0] results;
  logic [3:0]               result_write;
  logic [3:0]               result_write_second;
  logic [3:0]               result_read;
  logic [4:0]               result_count;
  logic [4:0]               result_count_next;
  logic [RESULTS-1:0]       result_clock;
  logic [RESULTS-1:0]       result_take_first;
  logic [RESULTS-1:0]       result_take_second;
  logic                     result_pop;

  function automatic logic [2:0] reserve(input logic [2:0] kind);
    case (kind)
      STEP_RUN: return 3'd2;
      STEP_VERTICAL: return 3'd1;
      STEP_CLOSE: return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  assign result_write_second = result_write + 4'd1;
  assign result_pop = record_valid & record_ready;
  assign result_count_next = result_count + 5'(first_valid) + 5'(second_valid) - 5'(result_pop);

  for (genvar j = 0; j < RESULTS; j++) begin : g_result
    assign result_take_first[j] = first_valid & (result_write == 4'(j));
    assign result_take_second[j] = second_valid & (result_write_second == 4'(j));

    bw_clock_gate u_gate (
      .clk(clk),
      .enable(result_take_first[j] | result_take_second[j]),
      .test_enable(test_enable),
      .gated_clk(result_clock[j])
    );

    logic [63:0] entry;

    always_ff @(posedge result_clock[j]) begin
      entry <= result_take_first[j] ? first_record : second_record;
    end

    assign results[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
      result_room <= 1'b0;
    end else begin
      result_write <= result_write + 4'(first_valid) + 4'(second_valid);
      if (result_pop) begin
        result_read <= result_read + 4'd1;
      end
      result_count <= result_count_next;
      // Room for every step in the pipeline, for the step being decided and for the next one. The records written
      // this cycle are counted through the last stage's reservation, so the path starts at registers only.
      result_room <= 6'(result_count) + 6'(reserve(step_kind)) + 6'(reserve(slot_2.kind)) + 6'(reserve(slot_3.kind))
                   + 6'(reserve(slot_4.kind)) + 6'(reserve(slot_5.kind)) + 6'd4 <= 6'(RESULTS);
    end
  end

  assign record_valid = result_count != 5'd0;
  assign record_data = results[result_read];
  assign record_last = record_data[63:62] == KIND_LINE;

endmodule
