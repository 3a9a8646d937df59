// The linker walks the checked line against the line above in one stream of steps. A b-step visits the next run of
// the line above (from lane 1) while its start is within one column of the next unchecked run, and an a-step checks
// that run once every lane is ready for it. Each step resolves one label, makes at most one join and follows the
// bottom spans of the line above, and each a-step writes the run record. The resolved labels of the label-table head
// and of the last visited run are corrected for every join, so the one-cycle loop needs no second lookup.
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

  // A line end carries its cut column and flags in the run fields, and an uncut line compares as column 16,385.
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

  // Token queue

  token_t [TOKENS-1:0] tokens;
  logic [2:0]          token_count;
  token_t              incoming;
  token_t              current;
  token_t              next;
  logic                token_push;
  logic                token_pop;
  logic                current_valid;
  logic                current_run;
  logic                current_eol;
  logic                next_valid;
  logic [14:0]         current_end_after;
  logic [14:0]         current_cut;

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

  assign current = tokens[0];
  assign next = tokens[1];
  assign current_valid = token_count != 3'd0;
  assign next_valid = token_count > 3'd1;
  assign current_eol = current_valid & current.eol;
  assign current_run = current_valid & ~current.eol;
  assign current_end_after = {1'b0, current.run_end} + 15'd1;
  assign current_cut = {current.run_end[0], current.run_start};

  // Line state

  logic        frame_open;
  logic        line_advance;
  logic        above_line;
  logic [9:0]  above_line_runs;
  logic [14:0] above_cut;
  logic [9:0]  last_runs;
  logic [14:0] last_cut;
  logic        last_line;
  logic [15:0] line_number;
  logic [4:0]  width_root;
  logic [4:0]  width_root_next;
  logic [3:0]  suppress;
  logic        label_side;
  logic [15:0] counter;
  logic [9:0]  run_index;
  logic        fresh;

  // shortest span l with l * l >= width_sq
  always_comb begin
    width_root_next = (width_sq == 10'd0) ? 5'd0 : 5'd1;
    for (int l = 1; l < 31; l++) begin
      if (10'(l * l) < width_sq) begin
        width_root_next = 5'(l + 1);
      end
    end
  end

  assign frame_open = state == OPEN & current.frame;
  assign line_advance = state == OPEN & ~current.frame;

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      above_line <= last_line & ~current.frame;
      above_line_runs <= current.frame ? 10'd0 : last_runs;
      above_cut <= last_cut;
      line_number <= current.line;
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
      last_cut <= current_cut;
    end
  end

  // Runs of the line above from lane 1

  above_t [ABOVE_RUNS-1:0] above_queue;
  logic [3:0]              above_write;
  logic [3:0]              above_read;
  logic [4:0]              above_queued;
  above_t                  above_run;
  above_t                  above_run_next;
  token_t                  current_next;
  logic                    above_due;
  logic                    above_run_valid;
  logic                    above_push;
  logic                    above_store;
  logic                    above_free;
  logic                    above_load;
  logic                    above_bypass;
  logic [ABOVE_RUNS-1:0]   above_clock;

  assign above_ready = above_queued != 5'(ABOVE_RUNS);
  assign above_push = above_valid & above_ready;
  assign above_store = above_push & ~above_bypass;

  for (genvar j = 0; j < ABOVE_RUNS; j++) begin : g_above
    above_t entry;
    logic   take;

    assign take = above_store & (above_write == 4'(j));

    bw_clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(test_enable),
      .gated_clk(above_clock[j])
    );

    always_ff @(posedge above_clock[j]) begin
      entry <= {above_start, above_end, above_height, above_clear};
    end

    assign above_queue[j] = entry;
  end

  // Label prefetch of the line above

  logic [LABELS-1:0][15:0] label_queue;
  logic [2:0]              label_count;
  logic [9:0]              label_fetched;
  logic [2:0]              label_pending;
  logic                    label_fetch;
  logic                    label_load;
  logic                    label_valid;
  logic [15:0]             above_resolved;
  logic [15:0]             lookup_result;

  assign label_fetch = (state == WALK) & (label_fetched != above_line_runs)
                     & (4'(label_count) + 4'(label_pending[0]) + 4'(label_pending[1]) + 4'(label_pending[2])
                        < 4'(LABELS));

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

  // Steps

  logic step_b;
  logic step_a;
  logic b_block;
  logic b_due;
  logic line_done;

  assign b_due = (state == WALK) & current_valid & above_run_valid & label_valid & above_due;
  assign b_block = above_run_valid ? above_due : (above_queued != 5'd0);
  assign step_b = b_due & result_room;
  assign step_a = (state == WALK) & current_run & next_valid & lanes_ready & ~fresh & ~b_block & result_room;
  assign line_done = (state == WALK) & current_eol & ~above_run_valid & (above_queued == 5'd0) & above_done;

  assign token_pop = step_a | (state == CLOSE & result_room);

  always_ff @(posedge clk) begin
    if (!resetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (current_valid && lanes_idle) begin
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

  // Lane readiness is predicted a cycle ahead, so it is not valid in the first cycle of a line.
  always_ff @(posedge clk) begin
    fresh <= state == OPEN;
  end

  // above queue and head register
  assign above_free = ~above_run_valid | step_b;
  assign above_load = (above_queued != 5'd0) & above_free;
  assign above_bypass = (above_queued == 5'd0) & above_free & above_push;

  always_ff @(posedge clk) begin
    if (!resetn || state == OPEN) begin
      above_write <= '0;
      above_read <= '0;
      above_queued <= '0;
      above_run_valid <= 1'b0;
    end else begin
      if (above_store) begin
        above_write <= above_write + 4'd1;
      end
      if (above_load) begin
        above_read <= above_read + 4'd1;
      end
      above_queued <= above_queued + 5'(above_store) - 5'(above_load);
      if (above_load | above_bypass) begin
        above_run_valid <= 1'b1;
      end else if (step_b) begin
        above_run_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    above_run_next = above_run;
    if (above_load) begin
      above_run_next = above_queue[above_read];
    end else if (above_bypass) begin
      above_run_next = {above_start, above_end, above_height, above_clear};
    end
  end

  always_ff @(posedge clk) begin
    above_run <= above_run_next;
  end

  // The above run is due when the checked run is the line end or when the above run starts at most one column after
  // it. The compare is made on next-cycle values, so the step decision starts from a register.
  always_comb begin
    current_next = current;
    if (token_pop) begin
      current_next = (token_push && token_count == 3'd1) ? incoming : next;
    end else if (token_push && token_count == 3'd0) begin
      current_next = incoming;
    end
  end

  always_ff @(posedge clk) begin
    above_due <= current_next.eol | ({1'b0, above_run_next.run_start} <= {1'b0, current_next.run_end} + 15'd1);
  end

  // label queue and head register
  assign label_load = (label_count != 3'd0) & (~label_valid | step_b);

  always_ff @(posedge clk) begin
    if (!resetn || state == OPEN) begin
      label_count <= '0;
      label_valid <= 1'b0;
    end else begin
      label_count <= label_count + 3'(label_pending[2]) - 3'(label_load);
      if (label_load) begin
        label_valid <= 1'b1;
      end else if (step_b) begin
        label_valid <= 1'b0;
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
  logic        above_old;
  logic        carry_old;
  logic        first_b;
  logic        further_b;
  logic        first_carry;
  logic        join_valid;
  logic [15:0] join_to;
  logic [15:0] join_to_b;
  logic        join_lost;
  logic        join_done;
  logic        commit_new;
  logic [15:0] commit_label;
  logic [15:0] above_difference;
  logic [15:0] carry_difference;

  assign b_touch = current_run & ({1'b0, above_run.run_end} + 15'd1 >= {1'b0, current.run_start});
  assign b_overlap = current_run & (above_run.run_start <= current.run_end) & (above_run.run_end >= current.run_start);
  assign b_covers = (above_run.run_start <= current.run_start) & (above_run.run_end >= current.run_end);

  assign carry_touch = carry_valid & ~next.eol & ({1'b0, carry.run_end} + 15'd1 >= {1'b0, next.run_start});
  assign carry_overlap = carry_valid & ~next.eol & (carry.run_end >= next.run_start);
  assign carry_covers = (carry.run_start <= next.run_start) & (carry.run_end >= next.run_end);

  // a label is old once 32,768 labels have been issued since
  assign above_difference = counter - above_resolved;
  assign carry_difference = counter - carry_resolved;
  assign above_old = above_difference[15];
  assign carry_old = carry_difference[15];

  assign first_b = step_b & b_touch & ~run_labeled;
  assign further_b = step_b & b_touch & run_labeled;
  assign first_carry = step_a & carry_touch;

  assign join_valid = (first_b & above_old) | (further_b & (above_resolved != run_label)) | (first_carry & carry_old);
  assign join_to_b = run_labeled ? run_label : counter;
  assign join_to = step_a ? counter : join_to_b;
  assign join_done = join_valid & ~join_lost;

  assign commit_new = step_a & ~run_labeled;
  assign commit_label = run_labeled ? run_label : counter;

  logic [ALIASES-1:0] step_to_equals_next;

  bw_alias u_alias (
    .clk(clk),
    .resetn(resetn),
    .test_enable(test_enable),
    .clear(frame_open),
    .advance(line_advance),
    .join_valid(join_valid),
    .join_carried(step_a),
    .above_resolved(above_resolved),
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
    end else if (commit_new | (first_b & above_old) | (first_carry & carry_old)) begin
      counter <= counter + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      run_labeled <= 1'b0;
    end else if (first_b) begin
      run_labeled <= 1'b1;
      run_label <= above_old ? counter : above_resolved;
    end else if (step_a) begin
      run_labeled <= carry_touch;
      run_label <= carry_old ? counter : carry_resolved;
    end
  end

  // Resolved label of the label-table head, corrected for this cycle's join. A b-step joins the head's own label
  // and an a-step the carried run's label, so both corrections are formed from registers and the step decision
  // only selects one of them.
  logic [15:0] lookup_after_b;
  logic [15:0] lookup_after_a;
  logic [15:0] resolved_after_a;

  assign lookup_after_b = (lookup_result == above_resolved) ? join_to_b : lookup_result;
  assign lookup_after_a = (lookup_result == carry_resolved) ? counter : lookup_result;
  assign resolved_after_a = (above_resolved == carry_resolved) ? counter : above_resolved;

  always_ff @(posedge clk) begin
    if (label_load) begin
      if (join_done) begin
        above_resolved <= step_a ? lookup_after_a : lookup_after_b;
      end else begin
        above_resolved <= lookup_result;
      end
    end else if (join_done && step_a) begin
      above_resolved <= resolved_after_a;
    end
  end

  // Bottom spans and vertical width of the last visited run

  logic wide_now;
  logic cut_clear;
  logic vertical;

  always_comb begin
    if (current_run && current.run_start <= carry.run_end) begin
      wide_now = {1'b0, current.run_start} >= carry_limit;
    end else begin
      wide_now = {1'b0, carry.run_end} + 15'd1 >= carry_limit;
    end
  end

  assign cut_clear = ~current_eol | ({1'b0, carry.run_end} + 15'd1 < current_cut);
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
      carry <= above_run;
      carry_resolved <= join_done ? join_to : above_resolved;
      carry_limit <= {1'b0, above_run.run_start} + 15'(width_root);
      carry_wide <= 1'b0;
    end else begin
      if (join_done) begin
        carry_resolved <= join_to;
      end
      if (step_a && carry.run_start <= current.run_end && carry.run_end >= current.run_start) begin
        carry_limit <= current_end_after + 15'(width_root);
        carry_wide <= carry_wide | ({1'b0, current.run_start} >= carry_limit);
      end
    end
  end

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
        overlap_height <= above_run.height;
        overlap_clear <= above_run.clear;
        overlap_covers <= b_covers;
      end
    end
  end

  assign covered = (overlaps == 2'd1) & overlap_covers;
  assign commit_height = !covered ? 4'd1 : (overlap_height == STACK_MAX) ? STACK_MAX : overlap_height + 4'd1;
  assign commit_clear = ((overlaps == 2'd0) | (covered & overlap_clear))
                      & ~(above_line & (current_end_after >= above_cut));

  // Suppression after an alias overflow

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
      previous_end <= current.run_end;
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
      run_write_data <= {10'd0, current.length, commit_clear, commit_height, commit_label, current.run_end, current.run_start};
    end
  end

  // label table requests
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

  // Steps toward the record stage. An open step carries the line number in its label and the limits in its run
  // fields, and a close step carries the fields of the line record in the same places.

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
        step_start <= current.run_start;
        step_end <= current.run_end;
        step_label <= commit_label;
        step_to_equals <= step_to_equals_next;
        step_suppress <= suppress != 4'd0;
        step_length <= current.length;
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
        step_label <= current.line;
        step_start <= {4'd0, gap_sq};
        step_end <= {4'd0, width_sq};
      end
      STEP_CLOSE: begin
        step_label <= line_number;
        step_start <= current_cut[14] ? 14'd0 : current_cut[13:0];
        step_end <= {run_index, current.run_end[1], current.run_end[2], suppress != 4'd0, current.run_end[3]};
      end
      default: begin
      end
    endcase
  end

  // Line control and target of the lanes

  assign line_open = state == OPEN;
  assign line_frame = current.frame;
  assign line_close = state == CLOSE & result_room;
  assign line_runs = run_index;
  assign line_cut = current_cut;

  assign target_run = (state == WALK) & current_run;
  assign target_final = (state == WALK) & current_eol;
  assign target_reach_start = current.reach_start;
  assign target_reach_end = current.reach_end;
  assign next_run = next_valid & ~next.eol;
  assign next_reach_start = next.reach_start;
  assign next_reach_end = next.reach_end;

endmodule
