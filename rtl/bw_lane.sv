// A lane compares each checked run with the runs of window line y-k. It fetches that line in run order and keeps a
// tail of the last eight runs that start at most 31 columns after the checked run, dropping from its front those
// that end more than 31 columns before it. The first four tail runs are the candidates, and the smallest squared gap
// and width among them leave the lane four cycles after the step. Lane 1 also passes every run to the linker.
module bw_lane
  import bw_pkg::*;
#(
  parameter int DISTANCE = 1,
  parameter int QUEUE = 6
) (
  input  logic                     clk,
  input  logic                     resetn,
  input  logic                     test_enable,

  // line control
  input  logic                     open,
  input  logic                     close,
  input  logic                     window_valid,
  input  logic [9:0]               window_runs,
  input  logic [14:0]              window_cut,

  // fetch through the crossbar
  output logic                     fetch,
  output logic                     read_due,
  input  logic                     fetched_valid,
  input  run_word_t                fetched,
  output logic                     busy,

  // target run
  input  logic                     target_run,
  input  logic                     target_final,
  input  logic [13:0]              target_reach_start,
  input  logic [13:0]              target_reach_end,
  input  logic                     next_run,
  input  logic [13:0]              next_reach_start,
  input  logic [13:0]              next_reach_end,
  output logic                     ready,

  // alias table
  input  logic [ALIASES-1:0]       alias_live,
  input  logic [ALIASES-1:0][15:0] alias_from,
  input  logic                     alias_allocated,
  input  logic [ALIAS_BITS-1:0]     alias_allocated_index,
  input  logic [15:0]              alias_allocated_from,

  // runs passed to the linker by lane 1
  output logic                     pass_valid,
  input  logic                     pass_ready,
  output run_word_t                pass_data,
  output logic                     done,

  // checked run
  input  logic                     step_run,
  input  logic [13:0]              step_start,
  input  logic [13:0]              step_end,
  input  logic [15:0]              step_label,
  input  logic [ALIASES-1:0]       step_to_equals,
  input  logic                     step_suppress,
  input  logic [4:0]               step_length,

  // smallest squared gap and width of this lane
  output logic [9:0]               gap_d2,
  output logic [9:0]               width_d2
);

  localparam bit ABOVE = DISTANCE == 1;
  localparam logic [9:0] GAP_BASE = 10'((DISTANCE - 1) * (DISTANCE - 1));
  localparam logic [9:0] WIDTH_BASE = 10'(DISTANCE * DISTANCE);

  typedef struct packed {
    logic [13:0] run_start;
    logic [13:0] run_end;
    logic [15:0] label;
    logic [4:0]  length;
    logic        beyond;
    logic        aliased;
    logic [ALIAS_BITS-1:0] alias_index;
  } tail_t;

  localparam logic [1:0] PAIR_NONE = 2'd0;
  localparam logic [1:0] PAIR_GAP = 2'd1;
  localparam logic [1:0] PAIR_WIDTH = 2'd2;

  // A read reaches the lane five cycles after it is issued, so six runs are held to fetch one run a cycle.

  localparam int BODY = QUEUE - 1;
  localparam int BODY_BITS = $clog2(BODY);

  logic [9:0]            remaining;
  logic [2:0]            pending;
  logic [BODY_BITS:0]    body_count;
  logic [3:0]            held;
  run_word_t             head;
  run_word_t             head_next;
  logic                  head_valid;
  logic                  head_valid_next;
  logic                  head_free;
  logic                  pop;

  assign held = 4'(body_count) + 4'(head_valid) + 4'(pending[0]) + 4'(pending[1]) + 4'(pending[2])
              + 4'(fetched_valid);
  assign fetch = (remaining != 10'd0) & (held < 4'(QUEUE));
  assign read_due = pending[2];
  assign busy = (pending != 3'd0) | fetched_valid;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      remaining <= '0;
      pending <= '0;
    end else begin
      pending <= {pending[1:0], fetch};
      if (open) begin
        remaining <= window_valid ? window_runs : 10'd0;
      end else if (close) begin
        remaining <= '0;
      end else if (fetch) begin
        remaining <= remaining - 10'd1;
      end
    end
  end

  // queue body and head register

  run_word_t [BODY-1:0]  body;
  logic [BODY_BITS-1:0]  body_write;
  logic [BODY_BITS-1:0]  body_read;
  logic [BODY-1:0]       body_clock;
  logic                  body_store;
  logic                  body_load;

  function automatic logic [BODY_BITS-1:0] body_step(input logic [BODY_BITS-1:0] position);
    return (position == BODY_BITS'(BODY - 1)) ? '0 : position + 1'b1;
  endfunction

  assign head_free = ~head_valid | pop;
  assign body_load = head_free & (body_count != '0);
  assign body_store = fetched_valid & ~(head_free & (body_count == '0));

  always_comb begin
    head_next = head;
    head_valid_next = head_valid & ~pop;
    if (body_load) begin
      head_next = body[body_read];
      head_valid_next = 1'b1;
    end else if (head_free && fetched_valid) begin
      head_next = fetched;
      head_valid_next = 1'b1;
    end
  end

  for (genvar j = 0; j < BODY; j++) begin : g_body
    run_word_t entry;
    logic      take;

    assign take = body_store & (body_write == BODY_BITS'(j));

    bw_clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(test_enable),
      .gated_clk(body_clock[j])
    );

    always_ff @(posedge body_clock[j]) begin
      entry <= fetched;
    end

    assign body[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (!resetn || open) begin
      body_write <= '0;
      body_read <= '0;
      body_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (body_store) begin
        body_write <= body_step(body_write);
      end
      if (body_load) begin
        body_read <= body_step(body_read);
      end
      body_count <= body_count + (BODY_BITS + 1)'(body_store) - (BODY_BITS + 1)'(body_load);
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  assign done = (remaining == 10'd0) & ~busy & ~head_valid & (body_count == '0);

  // Tail

  tail_t [TAIL-1:0]   tail;
  logic [3:0]         tail_count;
  logic [3:0]         tail_count_after;
  logic [2:0]         tail_slot;
  logic [TAIL-1:0]    tail_clock;
  logic [TAIL-1:0]    tail_take;
  logic [TAIL-1:0]    tail_join;
  logic [13:0]        tail_end_after;
  tail_t              entering;
  logic               absorb;
  logic               drop;
  logic               shift;
  logic               pass_only;
  logic [ALIASES-1:0] entering_match;

  assign absorb = target_run & head_valid & (head.run_start <= target_reach_end) & (~ABOVE | pass_ready);
  assign pass_only = ABOVE & target_final & head_valid & pass_ready;
  assign pop = absorb | pass_only;
  assign pass_valid = ABOVE & pop;
  assign pass_data = head;

  assign drop = target_run & (tail_count != 4'd0) & (tail[0].run_end < target_reach_start);
  assign shift = drop | (absorb & (tail_count == 4'(TAIL)));
  assign tail_slot = 3'(shift ? tail_count - 4'd1 : tail_count);
  assign tail_count_after = tail_count + 4'(absorb) - 4'(shift);
  assign tail_end_after = tail_take[0] ? head.run_end : shift ? tail[1].run_end : tail[0].run_end;

  // alias entry of the entering run
  always_comb begin
    entering.run_start = head.run_start;
    entering.run_end = head.run_end;
    entering.label = head.label;
    entering.length = head.length;
    entering.beyond = {1'b0, head.run_end} + 15'd1 >= window_cut;
    entering.alias_index = '0;
    for (int e = 0; e < ALIASES; e++) begin
      entering_match[e] = alias_live[e] & (alias_from[e] == head.label);
      entering.alias_index = entering.alias_index | (entering_match[e] ? ALIAS_BITS'(e) : '0);
    end
    entering.aliased = entering_match != '0;
  end

  // Runs already in the tail take each new alias entry a cycle after the linker makes it.
  for (genvar j = 0; j < TAIL; j++) begin : g_tail
    logic                  moved_join;
    logic                  moved_aliased;
    logic [ALIAS_BITS-1:0] moved_index;
    logic [13:0]           run_start;
    logic [13:0]           run_end;
    logic [15:0]           label;
    logic [4:0]            length;
    logic                  beyond;
    logic                  aliased;
    logic [ALIAS_BITS-1:0] alias_index;

    assign tail_join[j] = alias_allocated & (tail[j].label == alias_allocated_from);
    assign tail_take[j] = absorb & (tail_slot == 3'(j));
    assign moved_join = (shift && j + 1 < TAIL) ? tail_join[(j + 1) % TAIL] : tail_join[j];
    assign moved_aliased = (shift && j + 1 < TAIL) ? tail[(j + 1) % TAIL].aliased : tail[j].aliased;
    assign moved_index = (shift && j + 1 < TAIL) ? tail[(j + 1) % TAIL].alias_index : tail[j].alias_index;

    bw_clock_gate u_gate (
      .clk(clk),
      .enable(shift | tail_take[j]),
      .test_enable(test_enable),
      .gated_clk(tail_clock[j])
    );

    // run fields move only on a shift or an absorb
    always_ff @(posedge tail_clock[j]) begin
      if (tail_take[j]) begin
        run_start <= entering.run_start;
        run_end <= entering.run_end;
        label <= entering.label;
        length <= entering.length;
        beyond <= entering.beyond;
      end else begin
        run_start <= tail[(j + 1) % TAIL].run_start;
        run_end <= tail[(j + 1) % TAIL].run_end;
        label <= tail[(j + 1) % TAIL].label;
        length <= tail[(j + 1) % TAIL].length;
        beyond <= tail[(j + 1) % TAIL].beyond;
      end
    end

    always_ff @(posedge clk) begin
      if (tail_take[j]) begin
        aliased <= entering.aliased;
        alias_index <= entering.alias_index;
      end else if (moved_join) begin
        aliased <= 1'b1;
        alias_index <= alias_allocated_index;
      end else begin
        aliased <= moved_aliased;
        alias_index <= moved_index;
      end
    end

    assign tail[j] = {run_start, run_end, label, length, beyond, aliased, alias_index};
  end

  always_ff @(posedge clk) begin
    if (!resetn || open) begin
      tail_count <= '0;
    end else begin
      tail_count <= tail_count_after;
    end
  end

  // Readiness is predicted for the next cycle's target, which after a step is the next run.

  logic                  exhausted_after;
  logic [9:0]            remaining_after;
  logic                  ready_target;
  logic                  ready_next;

  assign remaining_after = fetch ? remaining - 10'd1 : remaining;
  assign exhausted_after = (remaining_after == 10'd0) & ({pending[1:0], fetch} == 3'd0) & ~pending[2]
                         & ~head_valid_next & (body_count + (BODY_BITS + 1)'(body_store) == (BODY_BITS + 1)'(body_load));

  always_ff @(posedge clk) begin
    ready_target <= (exhausted_after | (head_valid_next & (head_next.run_start > target_reach_end)))
                  & ((tail_count_after == 4'd0) | (tail_end_after >= target_reach_start));
    ready_next <= ~next_run
                | ((exhausted_after | (head_valid_next & (head_next.run_start > next_reach_end)))
                   & ((tail_count_after == 4'd0) | (tail_end_after >= next_reach_start)));
  end

  assign ready = step_run ? ready_next : ready_target;

  // Candidates of the checked run. With right = a.end - b.start and left = b.end - a.start, the runs overlap when
  // both are non-negative, the overlap is min(right, left) + 1, and otherwise the gap is ~right or ~left.

  logic [CANDIDATES-1:0][1:0] pair_kind;
  logic [CANDIDATES-1:0][4:0] pair_length;
  logic                       step_beyond;

  assign step_beyond = {1'b0, step_end} + 15'd1 >= window_cut;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    tail_t       run;
    logic [14:0] right;
    logic [14:0] left;
    logic [4:0]  right_length;
    logic [4:0]  left_length;
    logic [4:0]  reach_length;
    logic [4:0]  run_length;
    logic [4:0]  overlap_length;
    logic [4:0]  right_gap;
    logic [4:0]  left_gap;
    logic [4:0]  gap_length;
    logic        overlap;
    logic        corner;
    logic        same;
    logic        counted;
    logic [1:0]  kind;

    assign run = tail[c];
    assign right = {1'b0, step_end} - {1'b0, run.run_start};
    assign left = {1'b0, run.run_end} - {1'b0, step_start};
    assign overlap = ~right[14] & ~left[14];
    assign corner = ABOVE & ((&right) | (&left));
    assign same = run.aliased ? step_to_equals[run.alias_index] : (run.label == step_label);
    assign counted = step_run & (4'(c) < tail_count) & ~run.beyond & ~step_beyond;

    // overlap, saturated at 31
    assign right_length = (right[13:5] != 9'd0 || right[4:0] == 5'd31) ? 5'd30 : right[4:0];
    assign left_length = (left[13:5] != 9'd0 || left[4:0] == 5'd31) ? 5'd30 : left[4:0];
    assign reach_length = ((left_length < right_length) ? left_length : right_length) + 5'd1;
    assign run_length = (run.length < step_length) ? run.length : step_length;
    assign overlap_length = (run_length < reach_length) ? run_length : reach_length;

    // gap, saturated at 31
    assign right_gap = (~right[13:5] != 9'd0) ? 5'd31 : ~right[4:0];
    assign left_gap = (~left[13:5] != 9'd0) ? 5'd31 : ~left[4:0];
    assign gap_length = overlap ? 5'd0 : right[14] ? right_gap : left_gap;

    always_comb begin
      kind = PAIR_NONE;
      if (counted) begin
        if (same) begin
          if (overlap | corner) begin
            kind = PAIR_WIDTH;
          end
        end else if (!step_suppress) begin
          kind = PAIR_GAP;
        end
      end
    end

    // A corner contact counts as a width of overlap 0, which gives d2 = 1 in lane 1.
    always_ff @(posedge clk) begin
      pair_kind[c] <= kind;
      pair_length[c] <= !same ? gap_length : overlap ? overlap_length : 5'd0;
    end
  end

  // Smallest pair of each kind: within one lane the squared distance grows with the gap or overlap length

  logic       gap_any;
  logic [4:0] gap_best;
  logic       width_any;
  logic [4:0] width_best;
  logic       gap_found;
  logic [4:0] gap_least;
  logic       width_found;
  logic [4:0] width_least;

  always_comb begin
    gap_any = 1'b0;
    gap_best = 5'd31;
    width_any = 1'b0;
    width_best = 5'd31;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (pair_kind[c] == PAIR_GAP) begin
        gap_any = 1'b1;
        if (pair_length[c] < gap_best) begin
          gap_best = pair_length[c];
        end
      end
      if (pair_kind[c] == PAIR_WIDTH) begin
        width_any = 1'b1;
        if (pair_length[c] < width_best) begin
          width_best = pair_length[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    gap_found <= gap_any;
    gap_least <= gap_best;
    width_found <= width_any;
    width_least <= width_best;
  end

  always_ff @(posedge clk) begin
    if (!gap_found || gap_least == 5'd31) begin
      gap_d2 <= FAR;
    end else begin
      gap_d2 <= {5'd0, gap_least} * {5'd0, gap_least} + GAP_BASE;
    end
    if (!width_found || width_least == 5'd31) begin
      width_d2 <= FAR;
    end else begin
      width_d2 <= {5'd0, width_least} * {5'd0, width_least} + WIDTH_BASE;
    end
  end

endmodule
