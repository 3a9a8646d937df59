// The linker walks the checked line against the line above in one stream of steps. A b-step visits the next run of
// the line above (from lane 1) while its start is within one column of the next unchecked run, and an a-step checks
// that run once every lane is ready for it. Each step resolves one label, makes at most one join and writes the run
// record, and it also follows the bottom spans of the runs above for vertical width. The resolved labels of the
// label-table head and of the last visited run are kept corrected for each join, so the loop needs no second lookup.
module bw_link
  import bw_pkg::*;
(
  input  logic                     clk,
  input  logic                     resetn,
  input  logic                     test_enable,

  // limits and first label, from the register file
  input  logic [9:0]               gap_sq,
  input  logic [9:0]               width_sq,
  input  logic [15:0]              label_start,

  // tokens from the extractor
  input  logic                     token_valid,
  output logic                     token_ready,
  input  logic                     token_eol,
  input  logic                     token_frame,
  input  logic [13:0]              token_start,
  input  logic [13:0]              token_end,
  input  logic [15:0]              token_line,
  input  logic [14:0]              token_cut,
  input  logic                     token_overflow,
  input  logic                     token_overrun,
  input  logic                     token_error,

  // label tables lt0 and lt1
  output logic [1:0]               label_enable,
  output logic [1:0]               label_write,
  output logic [1:0][8:0]          label_address,
  output logic [15:0]              label_write_data,
  input  logic [1:0][15:0]         label_read_data,

  // line control of the lanes
  output logic                     line_open,
  output logic                     line_frame,
  output logic                     line_close,
  output logic [9:0]               line_runs,
  output logic [14:0]              line_cut,
  input  logic                     lanes_idle,

  // target run of the lanes
  output logic                     target_run,
  output logic                     target_final,
  output logic [13:0]              target_reach_start,
  output logic [13:0]              target_reach_end,
  output logic                     next_run,
  output logic [13:0]              next_reach_start,
  output logic [13:0]              next_reach_end,
  input  logic                     lanes_ready,

  // runs of the line above, passed on by lane 1
  input  logic                     above_valid,
  output logic                     above_ready,
  input  logic [13:0]              above_start,
  input  logic [13:0]              above_end,
  input  logic [3:0]               above_height,
  input  logic                     above_clear,
  input  logic                     above_done,

  // run records of the checked line
  output logic                     run_write_valid,
  output logic [8:0]               run_write_index,
  output logic [63:0]              run_write_data,

  // alias table as the lanes see it
  output logic [ALIASES-1:0]       alias_live,
  output logic [ALIASES-1:0][15:0] alias_from,
  output logic                     alias_allocated,
  output logic [ALIAS_BITS-1:0]     alias_allocated_index,
  output logic [15:0]              alias_allocated_from,

  // steps toward the record stage
  output logic [2:0]               step_kind,
  output logic [13:0]              step_start,
  output logic [13:0]              step_end,
  output logic [15:0]              step_label,
  output logic [ALIASES-1:0]       step_to_equals,
  output logic                     step_suppress,
  output logic [4:0]               step_length,
  output logic                     step_previous_valid,
  output logic [13:0]              step_previous_end,
  output logic                     step_next_valid,
  output logic [13:0]              step_next_start,
  output logic [3:0]               step_height,
  input  logic                     result_room
);

  localparam int TOKENS = 4;
  localparam int LABELS = 6;
  localparam int ABOVE_RUNS = 16;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    WALK,
    FINISH,
    CLOSE
  } state_t;

  // A line end carries its cut column and flags in the run fields.
  typedef struct packed {
    logic        eol;
    logic        frame;
    logic [13:0] run_start;
    logic [13:0] run_end;
    logic [4:0]  length;
    logic [15:0] line;
    logic [13:0] reach_start;
    logic [13:0] reach_end;
  } token_t;

  typedef struct packed {
    logic [13:0] run_start;
    logic [13:0] run_end;
    logic [3:0]  height;
    logic        clear;
  } above_t;

  state_t state;

  // ---------------------------------------------------------------------------------------------------------------
  // Token queue

  token_t [TOKENS-1:0] tokens;
  logic [2:0]          token_count;
  token_t              incoming;
  token_t              cur;
  token_t              next;
  logic                token_push;
  logic                token_pop;
  logic                cur_valid;
  logic                cur_run;
  logic                cur_eol;
  logic                next_valid;
  logic [14:0]         cur_end_after;
  logic [14:0]         cur_cut;

  assign token_ready = token_count != 3'(TOKENS);
  assign token_push = token_valid & token_ready;

  always_comb begin
    incoming.eol = token_eol;
    incoming.frame = token_frame;
    incoming.line = token_line;
    if (token_eol) begin
      incoming.run_start = {token_cut[13:1], token_cut[0] | token_cut[14]};
      incoming.run_end = {10'd0, token_error, token_overrun, token_overflow, token_cut[14]};
    end else begin
      incoming.run_start = token_start;
      incoming.run_end = token_end;
    end
    incoming.length = (token_end - token_start >= 14'd30) ? 5'd31 : 5'(token_end - token_start + 14'd1);
    incoming.reach_start = (token_start > 14'(REACH)) ? token_start - 14'(REACH) : 14'd0;
    incoming.reach_end = (token_end > 14'(16383 - REACH)) ? 14'd16383 : token_end + 14'(REACH);
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      token_count <= '0;
    end else begin
      token_count <= token_count + 3'(token_push) - 3'(token_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TOKENS; j++) begin
      if (token_pop) begin
        if (token_push && 3'(j + 1) == token_count) begin
          tokens[j] <= incoming;
        end else if (j + 1 < TOKENS) begin
          tokens[j] <= tokens[j + 1];
        end
      end else if (token_push && 3'(j) == token_count) begin
        tokens[j] <= incoming;
      end
    end
  end

  assign cur = tokens[0];
  assign next = tokens[1];
  assign cur_valid = token_count != 3'd0;
  assign next_valid = token_count > 3'd1;
  assign cur_eol = cur_valid & cur.eol;
  assign cur_run = cur_valid & ~cur.eol;
  assign cur_end_after = {1'b0, cur.run_end} + 15'd1;
  assign cur_cut = {cur.run_end[0], cur.run_start};

  // ---------------------------------------------------------------------------------------------------------------
  // Line state

  logic        frame_open;
  logic        above_line;
  logic [9:0]  above_runs;
  logic [14:0] above_cut;
  logic [9:0]  last_runs;
  logic [14:0] last_cut;
  logic        last_line;
  logic [15:0] line_number;
  logic [9:0]  gap_limit;
  logic [9:0]  width_limit;
  logic [4:0]  width_root;
  logic [4:0]  width_root_next;
  logic [3:0]  suppress;
  logic        label_side;
  logic [15:0] counter;
  logic [9:0]  run_index;
  logic        fresh;

  // smallest span length l with l * l >= width_sq
  always_comb begin
    width_root_next = (width_sq == 10'd0) ? 5'd0 : 5'd1;
    for (int l = 1; l < 31; l++) begin
      if (10'(l * l) < width_sq) begin
        width_root_next = 5'(l + 1);
      end
    end
  end

  assign frame_open = state == OPEN & cur.frame;

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      above_line <= last_line & ~cur.frame;
      above_runs <= cur.frame ? 10'd0 : last_runs;
      above_cut <= last_cut;
      line_number <= cur.line;
      gap_limit <= gap_sq;
      width_limit <= width_sq;
      width_root <= width_root_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      last_line <= 1'b0;
      label_side <= 1'b0;
    end else if (state == OPEN) begin
      label_side <= ~label_side;
    end else if (state == CLOSE && result_room) begin
      last_line <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLOSE && result_room) begin
      last_runs <= run_index;
      last_cut <= cur_cut;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Runs of the line above: lane 1 pushes into a queue whose head is a register

  above_t [ABOVE_RUNS-1:0] above_queue;
  logic [3:0]              above_write;
  logic [3:0]              above_read;
  logic [4:0]              above_count;
  above_t                  lag;
  logic                    lag_valid;
  logic                    above_push;
  logic                    above_store;
  logic                    lag_free;
  logic                    lag_load;
  logic                    lag_bypass;
  logic [ABOVE_RUNS-1:0]   above_clock;

  assign above_ready = above_count != 5'(ABOVE_RUNS);
  assign above_push = above_valid & above_ready;
  assign above_store = above_push & ~lag_bypass;

  for (genvar j = 0; j < ABOVE_RUNS; j++) begin : g_above
    bw_clock_gate u_gate (
      .clk(clk),
      .enable(above_store & above_write == 4'(j)),
      .test_enable(test_enable),
      .gated_clk(above_clock[j])
    );

    above_t entry;

    always_ff @(posedge above_clock[j]) begin
      entry <= {above_start, above_end, above_height, above_clear};
    end

    assign above_queue[j] = entry;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Labels of the line above, read from the label table in run order

  logic [LABELS-1:0][15:0] label_queue;
  logic [2:0]              label_count;
  logic [9:0]              label_fetched;
  logic [2:0]              label_pending;
  logic                    label_fetch;
  logic                    label_load;
  logic                    head_valid;
  logic [15:0]             head_resolved;
  logic [15:0]             lookup_result;

  assign label_fetch = (state == WALK) & (label_fetched != above_runs)
                     & (3'(label_count) + 3'(label_pending[0]) + 3'(label_pending[1]) + 3'(label_pending[2])
                        < 3'(LABELS));

  always_ff @(posedge clk) begin
    if (!resetn) begin
      label_pending <= '0;
    end else begin
      label_pending <= {label_pending[1:0], label_fetch};
    end
  end

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      label_fetched <= '0;
    end else if (label_fetch) begin
      label_fetched <= label_fetched + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Steps

  logic step_b;
  logic step_a;
  logic b_block;
  logic b_due;
  logic line_done;

  assign b_due = (state == WALK) & cur_valid & lag_valid & head_valid
               & (cur.eol | ({1'b0, lag.run_start} <= cur_end_after));
  assign b_block = lag_valid ? (cur.eol | ({1'b0, lag.run_start} <= cur_end_after)) : (above_count != 5'd0);
  assign step_b = b_due & result_room;
  assign step_a = (state == WALK) & cur_run & next_valid & lanes_ready & ~fresh & ~b_block & result_room;
  assign line_done = (state == WALK) & cur_eol & ~lag_valid & (above_count == 5'd0) & above_done;

  assign token_pop = step_a | (state == CLOSE & result_room);

  always_ff @(posedge clk) begin
    if (!resetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cur_valid && lanes_idle) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          state <= WALK;
        end
        WALK: begin
          if (line_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (result_room) begin
            state <= CLOSE;
          end
        end
        default: begin
          if (result_room) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // lane readiness is predicted a cycle ahead, so it is not valid in the first cycle of a line
  always_ff @(posedge clk) begin
    fresh <= state == OPEN;
  end

  // above queue and its head register, which a run from lane 1 enters directly when the queue is empty
  assign lag_free = ~lag_valid | step_b;
  assign lag_load = (above_count != 5'd0) & lag_free;
  assign lag_bypass = (above_count == 5'd0) & lag_free & above_push;

  always_ff @(posedge clk) begin
    if (!resetn || state == OPEN) begin
      above_write <= '0;
      above_read <= '0;
      above_count <= '0;
      lag_valid <= 1'b0;
    end else begin
      if (above_store) begin
        above_write <= above_write + 4'd1;
      end
      if (lag_load) begin
        above_read <= above_read + 4'd1;
      end
      above_count <= above_count + 5'(above_store) - 5'(lag_load);
      if (lag_load | lag_bypass) begin
        lag_valid <= 1'b1;
      end else if (step_b) begin
        lag_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lag_load) begin
      lag <= above_queue[above_read];
    end else if (lag_bypass) begin
      lag <= {above_start, above_end, above_height, above_clear};
    end
  end

  // label queue and its head register with the resolved label
  assign label_load = (label_count != 3'd0) & (~head_valid | step_b);

  always_ff @(posedge clk) begin
    if (!resetn || state == OPEN) begin
      label_count <= '0;
      head_valid <= 1'b0;
    end else begin
      label_count <= label_count + 3'(label_pending[2]) - 3'(label_load);
      if (label_load) begin
        head_valid <= 1'b1;
      end else if (step_b) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LABELS; j++) begin
      if (label_load) begin
        if (label_pending[2] && 3'(j + 1) == label_count) begin
          label_queue[j] <= label_read_data[~label_side];
        end else if (j + 1 < LABELS) begin
          label_queue[j] <= label_queue[j + 1];
        end
      end else if (label_pending[2] && 3'(j) == label_count) begin
        label_queue[j] <= label_read_data[~label_side];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Labels and joins

  logic        run_labeled;
  logic [15:0] run_label;
  logic        carry_valid;
  above_t      carry;
  logic [15:0] carry_resolved;
  logic [14:0] carry_limit;
  logic        carry_wide;

  logic        b_touch;
  logic        b_overlap;
  logic        b_covers;
  logic        carry_touch;
  logic        carry_overlap;
  logic        carry_covers;
  logic        head_old;
  logic        carry_old;
  logic        first_b;
  logic        further_b;
  logic        first_carry;
  logic        join_valid;
  logic [15:0] join_to;
  logic        join_lost;
  logic        join_done;
  logic        commit_new;
  logic [15:0] commit_label;
  logic [15:0] head_difference;
  logic [15:0] carry_difference;

  assign b_touch = cur_run & ({1'b0, lag.run_end} + 15'd1 >= {1'b0, cur.run_start});
  assign b_overlap = cur_run & (lag.run_start <= cur.run_end) & (lag.run_end >= cur.run_start);
  assign b_covers = (lag.run_start <= cur.run_start) & (lag.run_end >= cur.run_end);

  assign carry_touch = carry_valid & ~next.eol & ({1'b0, carry.run_end} + 15'd1 >= {1'b0, next.run_start});
  assign carry_overlap = carry_valid & ~next.eol & (carry.run_end >= next.run_start);
  assign carry_covers = (carry.run_start <= next.run_start) & (carry.run_end >= next.run_end);

  // a label is old when 32,768 or more labels have been issued since
  assign head_difference = counter - head_resolved;
  assign carry_difference = counter - carry_resolved;
  assign head_old = head_difference[15];
  assign carry_old = carry_difference[15];

  assign first_b = step_b & b_touch & ~run_labeled;
  assign further_b = step_b & b_touch & run_labeled;
  assign first_carry = step_a & carry_touch;

  assign join_valid = (first_b & head_old) | (further_b & (head_resolved != run_label)) | (first_carry & carry_old);
  assign join_to = (first_b | first_carry) ? counter : run_label;
  assign join_done = join_valid & ~join_lost;

  assign commit_new = step_a & ~run_labeled;
  assign commit_label = run_labeled ? run_label : counter;

  logic [ALIASES-1:0] step_to_equals_next;

  bw_alias u_alias (
    .clk(clk),
    .resetn(resetn),
    .test_enable(test_enable),
    .clear(frame_open),
    .advance(state == OPEN & ~cur.frame),
    .join_valid(join_valid),
    .join_carried(step_a),
    .head_resolved(head_resolved),
    .carry_resolved(carry_resolved),
    .join_to(join_to),
    .join_lost(join_lost),
    .lookup_label(label_queue[0]),
    .lookup_result(lookup_result),
    .compare_label(commit_label),
    .to_equals(step_to_equals_next),
    .live(alias_live),
    .from_labels(alias_from),
    .allocated_valid(alias_allocated),
    .allocated_index(alias_allocated_index),
    .allocated_from(alias_allocated_from)
  );

  always_ff @(posedge clk) begin
    if (frame_open) begin
      counter <= label_start;
    end else if (commit_new | (first_b & head_old) | (first_carry & carry_old)) begin
      counter <= counter + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      run_labeled <= 1'b0;
    end else if (first_b) begin
      run_labeled <= 1'b1;
      run_label <= head_old ? counter : head_resolved;
    end else if (step_a) begin
      run_labeled <= carry_touch;
      run_label <= carry_old ? counter : carry_resolved;
    end
  end

  // Resolved label of the label-table head, corrected for this cycle's join. A join of a b-step has the head's own
  // label as its from label, and one of an a-step the carried run's, so every compare starts at registers.
  logic lookup_joined;
  logic head_joined;

  assign lookup_joined = join_done & (step_a ? (lookup_result == carry_resolved) : (lookup_result == head_resolved));
  assign head_joined = join_done & step_a & (head_resolved == carry_resolved);

  always_ff @(posedge clk) begin
    if (label_load) begin
      head_resolved <= lookup_joined ? join_to : lookup_result;
    end else if (head_joined) begin
      head_resolved <= join_to;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Last visited run of the line above, its bottom spans and its vertical width

  logic wide_now;
  logic cut_clear;
  logic vertical;

  always_comb begin
    if (cur_run && cur.run_start <= carry.run_end) begin
      wide_now = {1'b0, cur.run_start} >= carry_limit;
    end else begin
      wide_now = {1'b0, carry.run_end} + 15'd1 >= carry_limit;
    end
  end

  assign cut_clear = ~cur_eol | ({1'b0, carry.run_end} + 15'd1 < cur_cut);
  assign vertical = carry_valid & carry.clear & (carry.height != STACK_MAX) & (5'(carry.height) < width_root)
                  & (carry_wide | wide_now) & cut_clear;

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      carry_valid <= 1'b0;
    end else if (step_b) begin
      carry_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_b) begin
      carry <= lag;
      carry_resolved <= join_done ? join_to : head_resolved;
      carry_limit <= {1'b0, lag.run_start} + 15'(width_root);
      carry_wide <= 1'b0;
    end else begin
      if (join_done) begin
        carry_resolved <= join_to;
      end
      if (step_a && carry.run_start <= cur.run_end && carry.run_end >= cur.run_start) begin
        carry_limit <= cur_end_after + 15'(width_root);
        carry_wide <= carry_wide | ({1'b0, cur.run_start} >= carry_limit);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Stack height and clear of the checked run

  logic [1:0] overlaps;
  logic [3:0] overlap_height;
  logic       overlap_clear;
  logic       overlap_covers;
  logic       covered;
  logic [3:0] commit_height;
  logic       commit_clear;

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      overlaps <= '0;
    end else if (step_a) begin
      overlaps <= {1'b0, carry_overlap};
      overlap_height <= carry.height;
      overlap_clear <= carry.clear;
      overlap_covers <= carry_covers;
    end else if (step_b && b_overlap) begin
      overlaps <= (overlaps == 2'd0) ? 2'd1 : 2'd2;
      if (overlaps == 2'd0) begin
        overlap_height <= lag.height;
        overlap_clear <= lag.clear;
        overlap_covers <= b_covers;
      end
    end
  end

  assign covered = (overlaps == 2'd1) & overlap_covers;
  assign commit_height = !covered ? 4'd1 : (overlap_height == STACK_MAX) ? STACK_MAX : overlap_height + 4'd1;
  assign commit_clear = ((overlaps == 2'd0) | (covered & overlap_clear))
                      & ~(above_line & (cur_end_after >= above_cut));

  // ---------------------------------------------------------------------------------------------------------------
  // Suppression after an alias overflow: the rest of this line and the next DEPTH lines

  always_ff @(posedge clk) begin
    if (!resetn) begin
      suppress <= '0;
    end else if (join_lost) begin
      suppress <= SUPPRESS_LINES;
    end else if (frame_open) begin
      suppress <= '0;
    end else if (state == OPEN && suppress != 4'd0) begin
      suppress <= suppress - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Run records and labels of the checked line

  logic [13:0] previous_end;
  logic        previous_valid;

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      run_index <= '0;
      previous_valid <= 1'b0;
    end else if (step_a) begin
      run_index <= run_index + 10'd1;
      previous_valid <= 1'b1;
      previous_end <= cur.run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      run_write_valid <= 1'b0;
    end else begin
      run_write_valid <= step_a;
    end
  end

  always_ff @(posedge clk) begin
    if (step_a) begin
      run_write_index <= run_index[8:0];
      run_write_data <= {10'd0, cur.length, commit_clear, commit_height, commit_label, cur.run_end, cur.run_start};
    end
  end

  // label table requests: reads on the side of the line above, writes on the side of the checked line
  always_ff @(posedge clk) begin
    if (!resetn) begin
      label_enable <= '0;
      label_write <= '0;
    end else begin
      label_enable[label_side] <= step_a;
      label_write[label_side] <= step_a;
      label_enable[~label_side] <= label_fetch;
      label_write[~label_side] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_a) begin
      label_address[label_side] <= run_index[8:0];
      label_write_data <= commit_label;
    end
    if (label_fetch) begin
      label_address[~label_side] <= label_fetched[8:0];
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Steps toward the record stage. An open step carries the line number in its label and the limits in its run
  // fields, and a close step carries the line record fields in the same way.

  logic [2:0] step_kind_next;

  always_comb begin
    step_kind_next = STEP_NONE;
    if (step_a) begin
      step_kind_next = STEP_RUN;
    end else if ((step_b || (state == FINISH && result_room)) && vertical) begin
      step_kind_next = STEP_VERTICAL;
    end else if (state == OPEN) begin
      step_kind_next = STEP_OPEN;
    end else if (state == CLOSE && result_room) begin
      step_kind_next = STEP_CLOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      step_kind <= STEP_NONE;
    end else begin
      step_kind <= step_kind_next;
    end
  end

  always_ff @(posedge clk) begin
    case (step_kind_next)
      STEP_RUN: begin
        step_start <= cur.run_start;
        step_end <= cur.run_end;
        step_label <= commit_label;
        step_to_equals <= step_to_equals_next;
        step_suppress <= suppress != 4'd0;
        step_length <= cur.length;
        step_previous_valid <= previous_valid;
        step_previous_end <= previous_end;
        step_next_valid <= ~next.eol;
        step_next_start <= next.run_start;
      end
      STEP_VERTICAL: begin
        step_start <= carry.run_start;
        step_end <= carry.run_end;
        step_height <= carry.height;
      end
      STEP_OPEN: begin
        step_label <= cur.line;
        step_start <= {4'd0, gap_sq};
        step_end <= {4'd0, width_sq};
      end
      STEP_CLOSE: begin
        step_label <= line_number;
        step_start <= cur_cut[14] ? 14'd0 : cur_cut[13:0];
        step_end <= {run_index, cur.run_end[1], cur.run_end[2], suppress != 4'd0, cur.run_end[3]};
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Line control and target of the lanes

  assign line_open = state == OPEN;
  assign line_frame = cur.frame;
  assign line_close = state == CLOSE & result_room;
  assign line_runs = run_index;
  assign line_cut = cur_cut;

  assign target_run = (state == WALK) & cur_run;
  assign target_final = (state == WALK) & cur_eol;
  assign target_reach_start = cur.reach_start;
  assign target_reach_end = cur.reach_end;
  assign next_run = next_valid & ~next.eol;
  assign next_reach_start = next.reach_start;
  assign next_reach_end = next.reach_end;

endmodule
